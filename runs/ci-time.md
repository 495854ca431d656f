# CI run time

Once every unit and the top-level testbench were in, `make ci` ran its checks one after another and
took 3,973 s (66 min) on a clean build folder, against an aim of twenty minutes. Whole-design placement
was most of it: 23 min for the pack check (synthesis about 7.5 min, placement about 15) and 29 min for
the constraint faults, two of which placed the whole design again. Everything else took about 14 min.

Two changes followed. The checks now run side by side (eight at a time), each with its own log and
status file under `build/ci/logs`, a time-out, and a "not run" failure when a check it depends on
failed. And the I/O legality checks, which need a placed design because nextpnr checks bank voltages
only when it writes a configuration, moved to a pin shell (`flow/vio_pin_shell.sv`) that has the same
101 ports, PLL, reset synchronizers and I/O cells as the top level but no core, so it places in
seconds. The whole design is still synthesized and packed, with `--pack-only`, and its I/O cells are
compared with the shell's.

| run, clean build folder in a fresh copy of the tree | wall time | result |
|---|---|---|
| before, checks in sequence | 3,973 s | 16 passed, 0 failed |
| after, `make ci` | 496 s | 19 passed, 0 failed |
| after, `env -i HOME=$(mktemp -d) PATH=/usr/bin:/bin CI=true bash .ci/run` | 448 s | 19 passed, 0 failed |

The machine was shared with four place-and-route runs during all of these, so the times are high.
Whole-design synthesis (7 to 8 min) now sets the wall time. The pin shell has one more SIOLOGIC than
the design, because the IMU inputs are not registered while the IMU front end is not built, so the
I/O cell comparison requires equal counts of TRELLIS_IO and EHXPLLL and at least as many IOLOGIC,
SIOLOGIC and DCCA in the shell. Forcing synthesis to fail made the dependent checks report "not
run", and a three-second time-out killed a check and marked it "timed out".

## The 104-slot build in CI

`make ci` now also synthesizes and packs the 104-slot build (`synth-104`, in `build/slots104`), side
by side with the 96-slot synthesis. With both synthesis folders removed and four checks at a time
(`make ci CI_JOBS=4 JOBS=4`) on a shared machine, the run took 601 s and passed 20 checks.
`synth-104` took 551 s, against 514 s for `synth` and 20 s for its pack check, so it now sets the
wall time, about 20 s above the 96-slot path, and adds one core's worth of synthesis to the load.
In the same run `top-test` took 376 s, of which about 90 s build the second model with the planted
engine fault.


## With every unit

A fresh clone of 261335c run as CI runs it (`env -i HOME=$(mktemp -d) PATH=/usr/bin:/bin CI=true
bash .ci/run`) passed 24 checks in 876 s, with a coverage run, a 300-frame run, a netlist synthesis
and four place-and-route runs sharing the machine (load average about 27 on 15 cores). The two
syntheses set the wall time (821 s and 876 s), the top-level set took 530 s and the planted faults
323 s.

```
=== top-test: passed, 530 s
=== planted-faults: passed, 323 s
=== synth-104: passed, 876 s
ci wall time: 876 s
ci: 24 passed, 0 failed
```

The same check at e3a2116, which differs from the commit that adds this paragraph only in documents, with the machine quieter
(no place and route running), passed 24 checks in 569 s:

```
=== synth: passed, 529 s
=== synth-104: passed, 569 s
=== top-test: passed, 367 s
=== planted-faults: passed, 329 s
ci wall time: 569 s
ci: 24 passed, 0 failed
```

## Release 1.0

A fresh clone of 3318844 with an empty HOME (`env -i HOME=$(mktemp -d) PATH=/usr/bin:/bin CI=true
bash .ci/run`) passed all 26 checks in 1,051 s, with a coverage run and other simulations sharing
the machine. The two new checks are `asic-synth` (352 s) and `floorplan-fit` (5 s, after both
syntheses), and synthesis (801 s) and the 104-slot synthesis (852 s) set the wall time.

```
planted faults: 11 caught, 0 not caught, 0 broken, 1 equivalent
ci wall time: 1051 s
ci: 26 passed, 0 failed
```

The first fresh clone, of c6936c8, failed only in `planted-faults`, where M11 was counted as not
building (`runs/planted-faults.md`); 3318844 changes that row's expected text alone.

## 104 slots as the default build

With 104 slots the default of `vio_top`, `vio_core` and `vio_asic_top`, `synth` and `pack-check`
build the 208-feature design and `synth-96` synthesizes and packs the 96-slot build in
`build/slots96`. The top-level set runs on the 104-slot model in `build/tbtop104`. On the tree of
a8a92c7 with that change, three checks at a time and three top-level tests at a time (`make ci
CI_JOBS=3 JOBS=3`), with both synthesis folders and the ASIC and crossing folders removed but the
testbench models already built, and other simulations sharing the machine:

```
=== synth: passed, 357 s
=== synth-96: passed, 359 s
=== asic-synth: passed, 111 s
=== top-test: passed, 607 s
=== planted-faults: passed, 235 s
ci wall time: 1005 s
ci: 26 passed, 0 failed
```

The top-level set started only after the syntheses and most unit checks, so it set the wall time.
An earlier run of the same change, which also built the top-level models, took 1,619 s and failed
`top-test` on `registers` and `planted_registers`, because the expected VALID[3] assumed 96 slots
per engine. The expectation is now taken from the slots the test uses.

## The 104-slot tree with every check of the review

A fresh clone of 7288cc1 with an empty HOME (`env -i HOME=$(mktemp -d) PATH=/usr/bin:/bin CI=true
bash .ci/run`), on a machine that also ran two place-and-route seeds and the coverage run:

```
=== synth: passed, 684 s
=== synth-96: passed, 675 s
=== asic-synth: passed, 373 s
=== top-test: passed, 606 s
=== planted-faults: passed, 270 s
=== flow-checks: passed, 3 s
ci wall time: 959 s
ci: 27 passed, 0 failed
```

The 27th check is `flow-checks`, the routed-report checks on planted reports. `asic-synth` now
also writes the generic netlist and has OpenSTA read the constraints, and `top-test` runs 54 tests
on the 104-slot model.

## Release 1.1

A fresh clone of aeb0bc0, the release 1.1 commit, with an empty HOME, on a machine with no other
run:

```
=== synth: passed, 326 s
=== synth-96: passed, 339 s
=== asic-synth: passed, 160 s
=== top-test: passed, 372 s
=== planted-faults: passed, 245 s
=== flow-checks: passed, 0 s
ci wall time: 542 s
ci: 27 passed, 0 failed
```

## Release 1.2

A fresh clone of 7edadca, whose code is that of the release 1.2 commit (the commits after it
change the README and the records), with an empty HOME, beside no other run:

```
=== asic-test: passed, 52 s
=== synth: passed, 273 s
=== synth-96: passed, 277 s
=== asic-synth: passed, 205 s
=== top-test: passed, 315 s
=== planted-faults: passed, 202 s
ci wall time: 454 s
ci: 28 passed, 0 failed
```

The 28th check is `asic-test`, the bridge bench of the ASIC top. `asic-synth` now also checks the
port constraints and has OpenSTA report every timed port, and `top-test` runs 55 tests.
