# First place and route of the whole design

The whole design at commit c383fe3 (96 slots per engine, no IMU front end and no trace capture)
was synthesized with `synth_ecp5 -nowidelut` and placed and routed by `make pnr-seeds
BUILD=build/timing SEEDS="1 2 3 4"`, which runs `nextpnr-ecp5 --85k --package CABGA554 --speed 7
--placer static` with every clock constrained and no allow-fail or allow-unconstrained option. The
four seeds ran side by side. Each then went through ecppack, the utilization and Fmax report and the
clock-crossing check.

## Before: the first run

An earlier run on the working tree before the register slices went in (seed 1, not a commit) gave a
placement estimate of 44.9 MHz for core and 57.4 MHz after routing. Its worst path started in a
template builder, ran through the builder's clock request into an engine's clock enable, through
the engine's memory read enable into its record valid, and ended in the result queue's write-address
carry chain. The engines' record and tile-request outputs depend combinationally on their clock
enables, which fan out to about 4,600 flip-flops each, and the queue and the store arbitrate over
them in the same cycle. With every unit wired in and still without slices, seed 1 placed at an
estimated 41.2 MHz, and its routing had not finished after 1 h 48 min, when it was stopped.

## Fix

A register slice with a skid entry now sits on every tile request port (four engines and two
builders) and on every engine's record port, so neither direction of those handshakes crosses
between units in one cycle. The top-level testbench passed all 20 CI tests on the changed design.

## After

| seed | core (50 MHz) | sdram (100 MHz) | usb (60 MHz) | pix0 (27 MHz) | pix1 (27 MHz) | result |
|---|---|---|---|---|---|---|
| 1 | 61.82 | 116.05 | 137.29 | 174.49 | 186.88 | all met |
| 2 | | | | | | routing had not finished when this record was written |
| 3 | 63.82 | 117.40 | 141.26 | 173.61 | 164.12 | all met |
| 4 | 64.82 | 120.06 | 150.33 | 167.93 | 169.35 | all met |

Figures are nextpnr's routed Fmax in MHz. Placement took about 9 minutes and routing 20 to 35
minutes per seed with four seeds and other jobs sharing the machine.

| resource (seed 4) | used | available | share |
|---|---:|---:|---:|
| TRELLIS_COMB (LUT4) | 54,469 | 83,640 | 65.1% |
| TRELLIS_FF | 33,163 | 83,640 | 39.6% |
| DP16KD | 125 | 208 | 60.1% |
| MULT18X18D | 102 | 156 | 65.4% |
| TRELLIS_IO | 101 | 365 | 27.7% |
| IOLOGIC | 83 | 224 | 37.1% |
| SIOLOGIC | 7 | 141 | 5.0% |

The worst core path of seed 4 (15.42 ns, 4.91 ns logic and 10.51 ns routing) now runs from a
template builder's reply logic into the result queue's write record, and that of seed 1 (16.17 ns,
3.53 ns logic and 12.64 ns routing) from a builder's row-write control. Both are mostly routing
across the device. The builder reply port has no slice yet.

```
Info: Max frequency for clock                        '$glbnet$core_clock': 64.82 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock              '$glbnet$sdram_clock_internal': 120.06 MHz (PASS at 100.00 MHz)
crossings: 102 nets, 0 problems
```

The crossing check found 102 nets between clock domains, every one ending at a synchronizer or a
reset synchronizer. The worst synchronizer path was 1.57 ns (pix0 to core, bound 10 ns), and the
core-to-sdram controller reset path 7.98 ns.

## Not checked

nextpnr printed no hold or min-time violation line. It prints one only when a violation exists, and
whether its ECP5 timing model computes hold was not checked, so no hold slack is given. The clock
margins are below the third that out-of-context timing aims at (23.6% and 29.6% on core), as the full
device was expected to take back part of it. The 104-slot build was packed but not routed.
`runs/pnr-full-seed4.png` is the placement of seed 4.
