# Engine memories for the 104-slot build

Two changes to the engine's memories make room for the tile buffers in block RAM. At 104 slots the
templates take 4,160 rows, and the third bank held the last 64 of them in a full 2048-word bank of
nine 2K x 9 blocks. The last bank is now cut to the power of two that holds its rows, 64 words,
which Yosys builds from three 512 x 36 blocks. At 96 slots the second bank's 1,792 rows round up to
2048 words, so that build keeps its 18 template blocks. The tile buffer (64 x 128, four contexts of
16 rows) moved from a `vio_regfile` in LUT RAM to a `vio_sram_dp` with `OLD_DATA = 0`, four 512 x 36
blocks, so the wrapper's collision check now runs on it in every simulation.

Two hazards came with the tile buffer. The lanes issued a tile address in every cycle, so an idle
turn read rows of a context whose tile the store was still writing. LUT RAM tolerated that and a
bare DP16KD does not. The tile read enable now follows the template rule, so a row is read only for
a valid turn (odd cycles 1 to 13) or a chosen next turn (cycles 12 and 14). The second hazard is the
fixed turn schedule. The lanes registered the row address one cycle ahead and took the LUT RAM row
in the next cycle, so a register after a block RAM would have landed every row a cycle late. The
lanes now hand the block RAM the unregistered address of the upcoming cycle, the value the old
register was loaded from, and the block RAM's own address register takes its place. The row arrives
at the phase it did before, and the engine bench gives the same cycle counts as before the change
(61,953 and 69,761 cycles on the two full-load passes).

All figures below are from the tree of a8a92c7 (before) and the same tree with this change (after).

## Block RAMs

By `make synth` and `make synth-104`, DP16KD cells:

| build | engine before | engine after | design before | design after |
|---|---:|---:|---:|---:|
| 96 slots | 23 | 27 (18 templates, 3 inverses, 2 positions, 4 tile) | 144 | 160 |
| 104 slots | 32 | 30 (21 templates, 3 inverses, 2 positions, 4 tile) | 180 | 172 |

```
96 before:   42282 LUT4  5503 CCU2C  1222 TRELLIS_DPR16X4  32083 TRELLIS_FF  144 DP16KD
96 after:    40785 LUT4  5487 CCU2C   710 TRELLIS_DPR16X4  32035 TRELLIS_FF  160 DP16KD
104 before:  42871 LUT4  5549 CCU2C  1226 TRELLIS_DPR16X4  32251 TRELLIS_FF  180 DP16KD
104 after:   41326 LUT4  5538 CCU2C   714 TRELLIS_DPR16X4  32203 TRELLIS_FF  172 DP16KD
```

The 104-slot pack check (`nextpnr-ecp5 --pack-only`) went from 64,855 TRELLIS_COMB cells (77.5%) to
60,194 (72.0%). `make floorplan-fit` passes on both netlists with the committed table, which gives
every engine 32 sites, and catches its three planted tables.

## Utilization

`make utilization`, LUT equivalents (a CCU2C and a DPR16X4 count as two):

| build | unit | LUT before | LUT after | FF before | FF after | RAM before | RAM after |
|---|---|---:|---:|---:|---:|---:|---:|
| 96 slots | tracking engine (4) | 29,988 | 26,738 | 13,645 | 13,333 | 92 | 108 |
| 96 slots | whole design | 55,732 | 53,179 | 32,083 | 32,035 | 144 | 160 |
| 104 slots | tracking engine (4) | 29,899 | 28,133 | 13,515 | 13,768 | 128 | 120 |
| 104 slots | whole design | 56,421 | 53,830 | 32,251 | 32,203 | 180 | 172 |

As in earlier records, only the totals are firm, since the script gives the cells of the flattened
netlist to units by name. Units whose RTL did not change moved by up to 1,500 LUTs between the runs.

## Out of context

`make ooc UNIT=tracking_engine FREQUENCY=67` (and `PARAMETERS="SLOTS=104"`), seed 1:

| build | MHz before | MHz after | logic cells before | after | FF before | after | EBR before | after |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| 96 slots | 82.74 | 83.40 | 8,971 | 7,812 | 3,386 | 3,374 | 23 | 27 |
| 104 slots | 81.29 | 85.51 | 9,116 | 7,973 | 3,404 | 3,392 | 32 | 30 |

The worst path is the same before and after, from the manager's context index through the finish
position adder into the trace buffer's LUT RAM:

```
Info:   clk-to-q  0.46  0.46 Source manager_context_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  11.99 Source trace_sender.entries.memory.0.13$DPRAM_COMB1.WD
Info: Max frequency for clock 'clock': 83.40 MHz (PASS at 67.00 MHz)
```

The tile buffer's own paths, taken from the routed SDF, are well inside the 14.93 ns of 67 MHz:

| path | before (LUT RAM) | after, 96 slots | after, 104 slots |
|---|---:|---:|---:|
| read row into the tile window | 8.90 ns from the address register | 10.42 ns from DOA | 10.66 ns from DOB |
| address | 8.45 ns into the address register | 9.68 ns into ADB | 9.27 ns into ADB |

## Tests and plants

`make -C tb/engine test` passed, with the collision check on the tile buffer in every run. The
top-level CI set passed at 96 slots (52 passed, 0 failed, with `planted_store_error` and
`planted_collision` caught), in 20 min 52 s with two jobs. At 104 slots (`make -C tb/top ci
SLOTS=104`) it gave 51 passed and 1 failed in 15 min 58 s. The failing test is `trace_diverging`,
whose 48 failure lines, from `engine 0 slot 96: 37 captured entries follow no part of the model's
0` on, are the same on a8a92c7 without this change. Every frame record of that test equals the
model's (802 records, 0 mismatches), and only the trace comparison fails, for slots of every
engine. The test was not looked into further here. Since the set stops on a failure, its two RTL
plants were run after it at 104 slots (`make -C tb/top plant-store-error plant-collision
SLOTS=104`), and both were caught.

`make asic-synth` passed on the 96-slot default (282,614 generic cells, 129 macro instances, both
planted constraints caught), and the macro table was regenerated from it. The ASIC top elaborated at
104 slots gives 133 instances, among them every engine's `template_bank[2].bank_memory` of 64 x 80.

A new plant in the engine bench reads a tile row in every cycle of the schedule, valid turn or not.
Its run with tiles 200 cycles late stops at once:

```
plant tile-read: caught, [0] %Fatal: vio_sram_dp.sv:31: Assertion failed in TOP.tracking_engine.tile_buffer: read and write of word 25 in one cycle
```

By hand, outside CI, the lanes were also built with the tile address registered in front of the
block RAM, which lands every row a cycle late. The bench failed against the model in the first
frame (`FAIL cycle 47957: rank 0`, slot 0 with 39 trace events against the model's 12).

## Not run

The whole design was not placed and routed, and the netlist smoke test, the Icarus four-state run
of `vio_top` and the planted-fault table were not run. The fault table's rows M6, M8 and M11 name
lines of `engine_lanes.sv` and `tracking_engine.sv` that this change moved, so they must be
renumbered before `make planted-faults` can run.
