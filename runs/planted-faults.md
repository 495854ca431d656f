# Planted faults caught by name

The planted-fault runner (`tools/mutate.py`) and the store bench's plants used to count any failing
exit as a catch, so a fault that crashed the bench, hung it or failed to link passed as caught. The
constraint fault M4 was checked by `make pin-check`, a plain diff of the LPF that any edit fails.
Every row of `tests/cases/mutants.tsv` now carries the failure text its fault must produce, written
before the row is first run. A run counts as a catch only when the check exits with a failure and
prints that text. A time-out, a crash or a failure with another message is "not caught", and a
fault that does not build is "broken" and leaves the table. The same rule now holds for the plants
of the store, engine, video and SDRAM testbenches and for the constraint and crossing faults.

M4 now runs `make io-check`. Its first run under the new rule, expecting nextpnr's bank voltage
error, was not caught: nextpnr places an input whose IOBUF line is gone, with its default LVCMOS33,
in the 1.8 V bank 6 without an error. The I/O check now reads the placed pin shell (`--write`) and
compares every I/O cell's site and I/O standard with the pin plan:

```
M4 caught: by 'make io-check' (8 s), camera1_data[8]: I/O standard LVCMOS33, the pin plan has LVCMOS18
```

The I/O check was then widened to compare pin, standard, pull-up and slew of every port of the
LPF, the interface document's pin table and the placed pin shell with the plan, and its message for
the same mismatch changed wording. M4's expected text follows the new wording, and the fault is
caught as before:

```
camera1_data[8]: IO_TYPE=LVCMOS33 in build/pin_shell/placed.json, LVCMOS18 in the plan
```

Three faults were drawn for the top-level testbench from `engine_lanes.sv` and `engine_update.sv`
(seed 6), checked by the `tracking` test and expected to show as a record that differs from the
model. M8 was shown equivalent: the extra template read it issues at phase 2 returns its data at
phase 3, which the row window never loads. It stays listed, and M9 was drawn in its place (seed 10)
after a first M9 deleted a declaration and did not build.

| row | fault | check | old runner | now |
|---|---|---|---|---|
| M2 | builder reply bit 50 set | `tb/builder` | caught | caught, reply differs from the model |
| M3 | store format state leaves on the wrong condition | `tb/store` | caught | not caught, the bench times out waiting for holds |
| M4 | IO_TYPE of camera1_data[8] deleted | `make io-check` | caught by the LPF diff | caught, I/O standard against the pin plan |
| M5 | determinant test inverted | `tb/builder` | caught | caught, reply differs from the model |
| M6 | engine lane tag stage deleted | `tb/top tracking` | | not caught, no frame arrives |
| M7 | update magnitude register deleted | `tb/top tracking` | | caught, record x differs |
| M8 | template read enable at phase 2 | `tb/top tracking` | | equivalent |
| M9 | update sum register deleted | `tb/top tracking` | | caught, record x differs |

The SDRAM plant `lookahead-bank` is not caught either: the controller stalls and the macro test
reports requests still outstanding after draining, not the bank conflict that was expected. M3, M6
and `lookahead-bank` are faults that stop a pipeline, and the benches report only a time-out, so
the planted-fault check and the SDRAM testbench fail in CI until a bench names the stalled unit.
