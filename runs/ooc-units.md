# Units out of context

Each unit was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context` (`make ooc UNIT=... FREQUENCY=...`
or the unit's own timing target), against a clock about a third above its own, since the full
device takes part of the margin back. The runs were made on each unit as it was committed, before
integration.

| unit | clock | target MHz | achieved MHz | seeds | logic cells | FF | EBR | multipliers |
|---|---|---:|---:|---|---:|---:|---:|---:|
| tracking engine, 96 slots | core | 67 | 87.83, 90.18, 90.43, 89.09 | 1 to 4 | 8,367 | 4,591 | 23 | 24 |
| tracking engine, 104 slots | core | 67 | 80.50 | 1 | 8,588 | 4,694 | 32 | 24 |
| tracking control, 104 slots | core | 67 | 113.68 | 1 | 981 | 1,273 | 3 | 0 |
| template builder | core | 67 | 117.2, 112.6, 107.1, 109.1 | 1 to 4 | 1,878 | 851 | 0 | 3 |
| SDRAM controller alone | sdram | 133 | 140.1, 147.7, 142.0 | 1 to 3 | | | | |
| pyramid macro, sdram side | sdram | 133 | 142.2, 149.4, 150.7 | 1 to 3 | 584 LUT4 | 663 | 3 | 0 |
| pyramid macro, core side | core | 67 | 165.5, 165.5, 163.7 | 1 to 3 | | | | |
| pyramid store | core | 67 | 87.78, 87.19, 86.56, 81.95 | 1 to 4 | 3,891 LUT4 | 2,462 | 6 | 0 |
| pyramid builder | core | 67 | 104.7 | 1 | 3,429 | 2,463 | 4 | 0 |
| sensor capture, core side | core | 67 | 78.9 | 1 | 807 | 483 | 3 | 0 |
| sensor capture, pixel side | pix | 36 | 169.6 | 1 | | | | |
| bridge core | usb | 80 | 209.0 | 1 | 140 LUT4 | 48 | 0 | 0 |
| host interface, core side | core | 80 | 97.5 | 1 | 938 LUT4 | 398 | 2 | 0 |
| host interface, usb side | usb | 80 | 162.8 | 1 | | | | |
| global control | core | 67 | 151.3 | 1 | 654 LUT4 | 333 | 0 | 0 |
| result queue | core | 67 | 83.9 | 1 | 1,461 LUT4 | 647 | 2 | 0 |
| async FIFO, largest used | both | 133 | 143 / 168 | 1 | | | | |

Every unit met its target. Three needed work first. The template builder reached 72.9 MHz with
2,794 LUT4 until every normalizing shift was made to run one bit per cycle. Capture was at 67.15 MHz
until a register was added after the FIFO's block-RAM output. The SDRAM controller closed 133 MHz
only after a request was allowed to move up into an empty slot alone, which costs one idle cycle per
request and took the controller's tile reads from 180 to 175 MB/s. The engine's critical path is
the level start (inverse read and q = base - r), not the iteration loop.

Out of context the pin registers are ordinary flip-flops, so the paths from the controller and
bridge registers to their I/O cells are timed only in the whole-device runs.

## After the host link changes

The units changed by commit b4f8ba0 were timed again on that commit, seed 1, with
`make ooc UNIT=... FREQUENCY=... BUILD=build/ooc-b4f8ba0`.

| unit | clock | target MHz | before | after | logic cells | FF | EBR | multipliers |
|---|---|---:|---:|---:|---:|---:|---:|---:|
| bridge core | usb | 80 | 209.0 | 222.22 | 126 LUT4 | 40 | 0 | 0 |
| host interface, core side | core | 67 | 97.5 (at 80) | 91.48 | 972 LUT4 | 386 | 2 | 0 |
| host interface, usb side | usb | 67 | 162.8 (at 80) | 161.60 | | | | |
| global control | core | 67 | 151.3 | 153.63 | 646 LUT4 | 333 | 0 | 0 |
| result queue | core | 67 | 83.9 | 79.10 | 1,628 LUT4 | 763 | 2 | 0 |
| tracking engine, 96 slots | core | 67 | 87.83 | 91.76 | 8,491 LUT4 | 4,591 | 23 | 24 |

All still meet their targets. The result queue lost about 5 MHz to the marker grant, which adds a
level ahead of its write enable, and now clears its 67 MHz target by 18%. The host
interface was timed at 67 MHz this time and at 80 MHz before, so its two figures are not from the
same constraint.

## IMU front end

The IMU front end was timed on its own with `make ooc UNIT=imu_front_end FREQUENCY=67`, seed 1,
with the FPGA cells, so the SPI master runs on `clock` with the divider's enable.

| unit | clock | target MHz | achieved MHz | seeds | logic cells | FF | EBR | multipliers |
|---|---|---:|---:|---|---:|---:|---:|---:|
| IMU front end | core | 67 | 167.81 | 1 | 1,251 (979 LUT4, 103 CCU2C) | 913 | 3 | 0 |

```
Info: Max frequency for clock 'clock': 167.81 MHz (PASS at 67.00 MHz)
crossings: 0 nets, 0 problems
```

It meets its target with a wide margin. The longest path runs from the SPI master's tick counter
to the enable of its receive shift register. An earlier version without the CS# hold and with a one-tick minimum
data half-period gave 165.92 MHz. The ring's three DP16KD carry the old-data bypass of the FPGA
`vio_sram_dp`, about 170 of the flip-flops. The ASIC divided clock is not timed here.

## Trace capture

Trace capture was timed on its own with `make ooc UNIT=trace_capture FREQUENCY=67`, seed 1, before
it was merged. Logic cells are the placed TRELLIS_COMB cells, LUT RAM included.

| FIFO per engine | achieved MHz | logic cells | Yosys LUT4 | DPR16X4 | FF | EBR | multipliers |
|---|---:|---:|---:|---:|---:|---:|---:|
| 32 entries | 92.02 | 2,294 | | 144 | 756 | 16 | 0 |
| 64 entries | 94.19 | 3,767 | 1,787 (and 87 CCU2C) | 288 | 768 | 16 | 0 |
| 64 entries in block RAM | 90.06 | 1,613 | 1,265 (and 87 CCU2C) | 16 | 1,290 | 24 | 0 |

The FIFOs were first 32 entries deep. The bound on events waiting in all four FIFOs together, worked
out in the specification's "Capture never stalls an engine", came to about 32 entries, which left no
margin, so the depth was doubled. That doubled the LUT RAM and left the timing as it was.

The whole design then filled 82% of the logic cells and its routing was congested, so the FIFOs
were moved into `vio_sram_dp` macros of 64 x 70, two DP16KD each. The match flags stayed in a 64 x 1
`vio_regfile` per engine. With the match bit in block RAM as well, the path from the FIFO's DP16KD
output (5.05 ns clock to output) through the engine select and the trigger decision to the capture
state limited the unit to 85.67 MHz:

```
Info:   clk-to-q  5.05  5.05 Source engines[0].fifo.memory.0.1.DOB16
...
Info: Max frequency for clock 'clock': 85.67 MHz (PASS at 67.00 MHz)
```

With the flags in LUT RAM the longest path is the ring's own readout, from its DP16KD through the
old-data bypass and the register select to `bus_read_data`, as before the change:

```
Info:   clk-to-q  5.05  5.05 Source buffer.memory.0.8.DOB7
Info: Max frequency for clock 'clock': 90.06 MHz (PASS at 67.00 MHz)
```

The placed logic cells fall by 2,154. The flip-flops rise by 522 because Yosys emulates the macro's
old-data rule on each FIFO by delaying its write one cycle and bypassing it, about 148 flip-flops
and 75 LUTs per macro. The FIFOs never read a word in the cycle it is written, so that logic is
never needed, but the macro gives no way to leave it out. Seed 2 gives 89.11 MHz on the same ring
readout path, just under a third above 67 MHz (89.33 MHz), so the margin rests on the seed.

## IMU predictor

The gyro integration and projection was timed on its own with `make ooc UNIT=imu_predictor
FREQUENCY=67`, seed 1, with the RTL of c4e6a45, before its ring port was connected.

| unit | clock | target MHz | achieved MHz | seeds | logic cells | FF | EBR | multipliers |
|---|---|---:|---:|---|---:|---:|---:|---:|
| IMU predictor | core | 67 | 91.15 | 1 | 6,477 (4,069 LUT4, 1,023 CCU2C) | 4,654 | 0 | 11 |

The longest path is the ring walk's pair stage, which compares two successive stamps against the
interval. The three multipliers of the per-frame terms and the eight of the projection pipeline
stay one under the requirements' estimate of 12 for the IMU unit, while its logic, about 7,700
cells with the front end, is well above the 4,500 LUTs estimated.
