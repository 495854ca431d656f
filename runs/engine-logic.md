# Engine logic count and cuts at 104 slots

The 104-slot build with every unit must place at 72% of the LFE5U-85F's logic cells or less
(60,220 TRELLIS_COMB cells). With the tile buffers moved to block RAM it was expected at about
73.8%, so about 1,500 more cells had to come out of the engines, which `make utilization` put at
29,899 LUT equivalents for four copies against the requirements' 4 x 6,000. Before cutting
anything we counted the engine by part. All figures below are from the working tree on top of
a8a92c7, with the tile buffer still in LUT RAM in both the before and the after columns, on a
machine shared with other runs.

## How the engine is counted

`make utilization` now synthesizes the 104-slot whole design (as before, by cell name) and also
`tracking_engine` alone at 104 slots with `read_slang --keep-hierarchy` and `synth_ecp5 -noflatten`,
so that every submodule keeps its own cells. The engine's own logic (the body of
`tracking_engine.sv`) is one module, so its cells are shared out by what they drive: every LUT is
followed forward through other LUTs to the registers, memory and submodule inputs and output ports
it reaches, and is split equally between the groups of those. Registers are grouped by the name of
the net on their output. Some registers lose their name in synthesis (the slot ready bits, the
state machines), and those go to a group of their own. The LUT column counts a LUT4 as one and a
CCU2C and a 16x4 LUT RAM as two, as nextpnr packs them. The share of the 6,000-LUT estimate is
proportional, since the architecture gives no breakdown of the engine.

The engine alone with its hierarchy kept comes to 8,724 LUT equivalents, against 7,475 per engine
in the flattened whole design, because nothing is optimized across the submodule boundaries. The
last column of the table printed by `make utilization` gives the flattened whole design by cell
name for the submodules as a cross-check. Those names follow the net a cell drives, so that column
moves cells across the boundaries (part of the tile buffer's read multiplexer is counted under the
lanes there, for example). The script stops when the engine netlist lacks the engine or one of its
submodules, and `make utilization` checks that it rejects the flattened whole design given as the engine netlist:

```
planted flattened engine netlist: rejected, unit_utilization: no module tracking_engine in build/slots104/synth/vio_top.json
```

## What was found

| engine part, 104 slots | LUTs before | LUTs after | FFs before | FFs after | share of 6,000, before | share of 6,000, after |
|---|---:|---:|---:|---:|---:|---:|
| lanes | 1,921 | 1,920 | 1,436 | 1,436 | 1,321 | 1,445 |
| update | 1,853 | 1,276 | 986 | 612 | 1,274 | 960 |
| tile buffer (LUT RAM) | 1,284 | 1,284 | 0 | 0 | 883 | 966 |
| template banks (27 block RAMs) | 0 | 0 | 0 | 0 | 0 | 0 |
| inverse Hessian memory (3 block RAMs) | 0 | 0 | 0 | 0 | 0 | 0 |
| slot position memory (2 block RAMs) | 0 | 0 | 0 | 0 | 0 | 0 |
| record beat sender | 186 | 186 | 32 | 32 | 128 | 140 |
| trace beat sender | 184 | 184 | 35 | 35 | 127 | 138 |
| context registers, their reads by the lanes and the update | 1,214 | 1,136 | 424 | 424 | 835 | 855 |
| pass state, slot ready and live bits, scan | 380 | 384 | 155 | 155 | 261 | 289 |
| manager, predictions and tile requests | 84 | 83 | 40 | 40 | 58 | 63 |
| turn schedule | 18 | 75 | 10 | 45 | 12 | 56 |
| record and trace payloads | 683 | 654 | 68 | 83 | 470 | 492 |
| memory addresses, write data and bank select | 215 | 215 | 2 | 2 | 148 | 162 |
| state machines and registers whose names synthesis dropped | 702 | 577 | 203 | 203 | 483 | 434 |
| engine | 8,724 | 7,973 | 3,391 | 3,067 | 6,000 | 6,000 |

The update stood out. It runs one iteration per 16-cycle turn, yet it was as large as the four
lanes that run every cycle, because the x and y components had a datapath each from the sums to
the level tests. Within it the 49-bit rounding shift and its overflow test took about 800 LUTs,
the reduction shifters in front of the multipliers about 200, and the level tests about 260.

In the engine's own logic the slot ready bits cost three LUTs a bit, with a decoder for the
builder's writes and another for the manager's write-back, although the two never write in the
same cycle. The trace payload clamped three level-0 points and saturated two residuals before
choosing one of them. The turn's offsets, fractions and template base were read from the context
registers through a multiplexer of their own, although the same fields of the same context are
read for the next turn before it starts. (After the cut those fields are registers of the turn
schedule, which is why that row grew.)

## What was cut

Every change keeps the arithmetic of the specification's "Iteration" and "Level end and loss"
sections exactly and changes no width or size that the specification names.

| change | engine LUTs, hierarchy kept |
|---|---:|
| update: x and y share one rounding, shift, overflow, clamp, position and test path, y one cycle behind x | -458 |
| slot ready and live bits: one decoder for the builder's writes and the write-back | -114 |
| trace payload: point and residual chosen first, then clamped and saturated once | -46 |
| turn fields: taken at the turn start from the next-turn reads | -28 |
| update: one reduction shifter for both components, and the fields that pass through held from the sums instead of piped | -105 |
| total | -751 |

The result now reaches the context 12 cycles after the sums instead of 10, at phase 3 of the
second turn after the context's own instead of phase 1. The next turn is chosen at phase 8, so a
context still takes one turn in three and the loop is still three turns. One change was tried and
dropped: placing the 2048 that rounds the warped pixel into the free low bits of the horizontal
sums saved nothing, because Yosys had already folded that constant.

## Whole design, 104 slots

`make utilization`, before and after (RAMs and multipliers did not change):

| unit | copies | LUTs before | LUTs after | estimate | FFs before | FFs after |
|---|---:|---:|---:|---:|---:|---:|
| host register bus, bridge, result queue | 1 | 1,843 | 1,910 | 1,500 | 1,762 | 1,793 |
| sensor capture, FPN, I2C | 2 | 1,556 | 2,730 | 2,400 | 885 | 1,026 |
| pyramid builder | 2 | 4,766 | 4,692 | 5,000 | 2,784 | 2,777 |
| pyramid store and SDRAM controller | 1 | 4,790 | 4,720 | 3,500 | 3,642 | 3,624 |
| template and inverse-Hessian builder | 2 | 4,880 | 5,902 | 4,000 | 2,175 | 2,800 |
| tracking engine | 4 | 29,899 | 26,340 | 24,000 | 13,515 | 11,538 |
| IMU front end, integration, projection | 1 | 6,260 | 5,606 | 4,500 | 3,519 | 3,427 |
| trace capture | 1 | 852 | 871 | 2,500 | 635 | 632 |
| tracking control, global control and top level | 1 | 1,575 | 1,149 | 0 | 3,334 | 3,338 |
| total |  | 56,421 | 53,920 | 47,400 | 32,251 | 30,955 |

The total fell by 2,501 LUT equivalents. The engine row fell by 3,559, but the template builder's
row rose from 4,880 to 5,902 and capture's from 1,556 to 2,730 with no change to either unit. Cells
are attributed by the name of the net they drive, so cells at the engine's inputs from the
builder and at other unit boundaries changed sides between the two runs. The total is the figure
to go by.

Packed by `nextpnr-ecp5 --pack-only` (the same options as `make pack-check`), the 104-slot design
takes

```
before  Info:         TRELLIS_COMB:   64855/  83640    77%
after   Info:         TRELLIS_COMB:   62198/  83640    74%
```

which is 2,657 cells less, from 77.5% to 74.4%. With the tile buffers' expected 3,000 on top, that
would be about 59,200 cells (70.8%) against the 60,220 allowed. That sum is an estimate, since the
two changes have not been built together. The pack count was not compared with a placed count of
the same netlist.

## Timing and tests

Out of context at 67 MHz, 104 slots, seed 1 (`make ooc UNIT=tracking_engine FREQUENCY=67
PARAMETERS="SLOTS=104"`, the before run on an export of a8a92c7):

| | TRELLIS_COMB | achieved MHz | critical path |
|---|---:|---:|---:|
| before | 9,116 | 81.29 | 12.30 ns |
| after | 8,435 | 77.83 | 12.85 ns |

The critical path is the same in both runs, from the manager's context index through the tile start
and the trace payload into the trace buffer's write data. Choosing the unclamped point first
lengthens it by 0.55 ns. Only seed 1 was run.

`make -C tb/engine test` passed after every change and on the final tree, with all its plants
caught. Its full-load runs (96 slots, seed 4, 752x480, every feature at the cap), the before run on
the export of a8a92c7:

| full-load pass, 96 slots | before | after |
|---|---:|---:|
| tiles at once | 61,953 cycles, 99.2% | 61,939 cycles, 99.2% |
| tiles 100 to 200 cycles late | 69,761 cycles, 88.1% | 70,659 cycles, 87.0% |

With late tiles the pass is 898 cycles (1.3%) longer. Every level end now reaches the manager two
cycles later, which delays the next tile request, and 384 level ends at two cycles each account for
768 of them. At 1.41 ms the pass stays far inside the 4.57 ms of tile reads. The specification's "Latency and bandwidth" still gives 61,976
and 70,088 cycles from an earlier tree.

The top-level CI set ran once on the final tree, with three jobs and the time-out raised to fit
them (`make -C tb/top ci JOBS=3 CI_TIMEOUT=4800`):

```
tbtop: 602 s wall
52 passed, 0 failed
planted_store_error: passed, caught in 19 records reported as store_error against the model's tracked
planted_collision: passed, the smoke test ended by TOP.vio_top.core.video[1].builder.reduce1.line_buffer
```

Three rows of the planted-fault table name lines of the changed files that moved (M7 and M9 in
`engine_update.sv`, M11 in `tracking_engine.sv`). Their line numbers were updated and the three were
run on the final tree (`python3 tools/mutate.py run --ids M7,M9,M11 --jobs 1`):

```
M7 caught: by 'make -C tb/top run-test TEST=tracking JOBS=4' (77 s), FAIL 16450.068 us: camera 1 frame 1 record 1: x rtl 67756 model 67755
M9 caught: by 'make -C tb/top run-test TEST=tracking JOBS=4' (78 s), FAIL 16412.785 us: camera 1 frame 1 record 1: x rtl 55950 model 67755
M11 caught: by 'make -C tb/top run-test TEST=rebuild_tracked JOBS=3' (65 s), Assertion failed in TOP.vio_top.core.engines[1].engine_unit.inverse_memory: read and write of word 56 in one cycle
```

The other rows of the table and the rest of `make ci` were not run on this tree. `make lint` and
`make asic-synth` passed.

## What was left

| part | LUTs | why it stays |
|---|---:|---|
| tile buffer and its read multiplexer | 1,284 | moves to block RAM in its own change |
| lanes' tile and template row windows | about 670 | the tile window belongs to the tile read path, which changes with the block RAM move. The template window's staging multiplexers (about 240) could become three LUT RAM copies (about 120), which saves about 120 but puts a LUT RAM read into the error path |
| lane arithmetic | about 1,200 | every lane works on a pixel every cycle, so none of it idles |
| update's rounding shift and overflow test | about 540 | already built once for both components, and a 49-bit shift by 0 to 48 has no cheaper exact form here |
| context registers and their reads | 1,136 | the four contexts are read by three indices (next turn, update check, manager) and written by the manager, the update and the tile rows in one cycle, and merging the multiplexers saves no LUT4 |
| slot ready and live bits | about 460 | the pass loads every live bit at once from the ready bits and the valid mask, so they must be flip-flops |
| beat senders | 370 | already in LUT RAM |

The per-group figures of the engine's own logic rest on register names, so a register renamed by
synthesis moves its logic between groups. The engine total, the submodule rows and the whole-design
totals do not depend on names. The 96-slot build was not measured, and no routed run of either
build was made.
