# Multiplier registers in the MULT18X18D, and packers in LUT RAM

Yosys maps every multiplication to a MULT18X18D without its registers, so the operand and product
registers around each multiplier sat in the fabric: about 2,700 flip-flops in the four engines
alone. And each of the eight pyramid packers kept its 256-bit segment in flip-flops, writing every
pixel into all bytes from its column up so that a block cut by the right edge came out padded. Both
changes below were measured on the tree of commit e3fa75d with the changes applied, against e3fa75d
itself, on a machine shared with other runs.

## Multiplier cell

Every multiplication whose operands come from registers now goes through `vio_multiplier`
(`rtl/asic` behavioural, `rtl/fpga` one MULT18X18D), with a register on each operand and an
optional product register, each with its own enable. The specification's "Multiplier cells" lists
the sites. Before using the block's registers we checked how nextpnr 0.11.1 times them. Its ECP5
architecture treats every A, B, CE, RST and SIGNED pin of a MULT18X18D that has a register as a
register input of CLK0 and every P pin as a register output, with setup and clock-to-out from one of
four settings of the ECP5 timing data (none, input, output, all registers). Project Trellis took the
all-register setting with the pipeline register in use. The runs below show that nextpnr picks the
setting from the input and output registers alone. One block between fabric registers, placed and
routed out of context at 67 MHz, seed 1:

| registers enabled | nextpnr reports | critical path |
|---|---|---|
| none (Yosys's mapping) | A13 to P32 logic 3.50 ns | 6.34 ns |
| input | clock-to-out CLK0 to P33 3.45 ns, setup at A 0.06 ns | 4.57 ns |
| output | setup at A17 3.06 ns | 4.66 ns |
| input and output | clock-to-out 0.66 ns, setup at A15 0.06 ns | 1.89 ns |
| input, pipeline, output | as input and output | 1.89 ns |
| input and pipeline | as input alone | 4.57 ns |
| pipeline | as none | 6.34 ns |

So nextpnr times the input and output registers, and the pipeline register only in the
all-register setting. The cell uses the input registers alone where the product feeds an adder
before its register (the bilinear sums, the template builder's shifting product register) and the
input and output registers where the product itself was registered. That keeps every latency as it
was. In the second form the path from the operand registers through the array to the product
register is inside the block and untimed. The specification bounds it by 3.45 + 3.06 = 6.51 ns from
the block's own figures, against the 20 ns core period.

`make ooc` now writes nextpnr's SDF and lists, with `flow/multiplier_paths.py`, the worst routed
paths out of and into every MULT18X18D register. It fails when a block has a register that nextpnr
does not time. Planted on the single block with only its pipeline register:

```
FAIL m: pipeline register that nextpnr times as if it were absent
multiplier registers: 0 of 1 registered blocks timed by nextpnr, 0 blocks without registers
```

In the engine lanes, out of context at 67 MHz, seed 1, the worst path of each of the worst
blocks before (every block without registers) and after:

```
before
through unregistered blocks: 11328 paths
| path ns | slack ns | array ns | start | end |
| 8.52 | 6.41 | 3.50 | fraction_y_d_TRELLIS_FF_Q_7/Q | lane_slice[0].warped_e_TRELLIS_FF_Q_2/DI |
| 8.36 | 6.56 | 3.50 | fraction_x_b_TRELLIS_FF_Q_2/Q | lane_slice[2].horizontal_top_c_TRELLIS_FF_Q_14/DI |
after
from block registers: 368 paths
| path ns | slack ns | clock-to-out ns | start | end |
| 6.88 | 8.05 | 3.46 | lane_slice[0].vertical.multiplier/P10 | lane_slice[0].warped_e_TRELLIS_FF_Q_6/DI |
| 6.71 | 8.21 | 3.46 | lane_slice[3].horizontal_top.multiplier/P8 | lane_slice[3].horizontal_top_c_TRELLIS_FF_Q_15/DI |
| 6.45 | 8.48 | 0.66 | lane_slice[2].gradient_y_product.multiplier/P5 | lane_sum_y_TRELLIS_FF_Q_19/DI |
into block registers: 536 paths
| path ns | slack ns | setup ns | start | end |
| 6.91 | 8.02 | 0.06 | lane_slice[2].warped_e_TRELLIS_FF_Q/Q | lane_slice[2].gradient_y_product.multiplier/B8 |
| 6.35 | 8.58 | 0.06 | tile_top_TRELLIS_FF_Q_21/Q | lane_slice[2].horizontal_top.multiplier/B17 |
8 blocks with input and output registers only, whose inner path nextpnr does not time
multiplier registers: 20 of 20 registered blocks timed by nextpnr, 0 blocks without registers
```

The worst multiplier path went from 8.52 to 6.91 ns, and the lanes' Fmax from 117.44 to 126.45 MHz.

In the whole engine (seed 1) the worst path through a multiplier was 9.65 ns before, from the
lanes' fraction register through the vertical multiplier. After, the lanes' paths out of the blocks
are at most 6.83 ns, and the worst multiplier path is the update's operand A, which the block now
takes straight from the inverse memory's output:

```
before
| 9.65 | 5.27 | 3.50 | lanes.fraction_y_d_TRELLIS_FF_Q_4/Q | lanes.lane_slice[3].warped_e_TRELLIS_FF_Q_12/DI |
after, into block registers
| 9.45 | 5.47 | 0.06 | inverse_memory.memory.0.0/DOB12 | update.products[3].multiplier.multiplier/A6 |
| 7.23 | 7.70 | 0.06 | turn_context_TRELLIS_FF_Q/Q | lanes.lane_slice[3].horizontal_bottom.multiplier/A6 |
after, from block registers
| 6.83 | 8.09 | 3.46 | lanes.lane_slice[0].horizontal_top.multiplier/P9 | lanes.lane_slice[0].horizontal_top_c_TRELLIS_FF_Q_15/DI |
| 6.59 | 8.34 | 0.66 | lanes.lane_slice[0].gradient_y_product.multiplier/P10 | lanes.lane_sum_y_TRELLIS_FF_Q_23/DI |
12 blocks with input and output registers only, whose inner path nextpnr does not time
multiplier registers: 24 of 24 registered blocks timed by nextpnr, 0 blocks without registers
```

The wrapper has its own cell test (`make cell-test`): seven forms of the cell, signed and unsigned,
with and without the product register, each with independent enables, against a reference product
on random and corner operands, 1,399,992 products per cell set with 0 mismatches. `make
cell-mutants` plants four faults in copies of the FPGA cell (operand A unsigned, operand B widened
by a zero, the product register on operand A's enable, the product a cycle late through the pipeline
register), and the test catches each. `make cell-inference` checks that two forms of the FPGA cell
map to one MULT18X18D and nothing else.

## Packers

Each packer now writes every pixel once into a register file of two segment buffers (eight byte
lanes by four 64-bit words) and keeps the segment's place, last column and last pixel beside them,
which Yosys also puts in LUT RAM.
The builder copies a finished segment into the queue one word per cycle and replaces every byte past
the last column with the last pixel on the way. The queue holds a 50-bit header file and four 64-bit
word files instead of one 274-bit file. A first version copied 32-bit words in eight cycles: its
copies of the last segments of all four levels queued up at a frame's end, and a frame start had to
come 34 cycles after the last pixel on a 64x48 frame and 47 to 51 on a 16x128 frame (21 before),
beyond the 20 pixel clocks (28 core cycles at 36 MHz) of frame blanking that the interface document
assumes. With 64-bit words every geometry tried needs 24 cycles: 16x128, 48x128, 64x48, 80x96,
288x64, 752x64 and 1008x64 in the testbench's gap sweep. The word files cost twice the LUT RAM of
the 32-bit version.

A level overruns its frame when its pixel finds the buffer it writes still waiting for the queue,
so a level may finish one more segment before the queue takes the older one. The builder testbench
now also runs 16x128 and 1008x128 frames, where every segment of levels 2 and 3 is cut by the edge.

## Figures

`make utilization`, whole `vio_top`, LUT equivalents (LUT4, two per CCU2C and per DPR16X4):

| unit | LUT before | LUT after | FF before | FF after | multipliers |
|---|---:|---:|---:|---:|---:|
| pyramid builder (2) | 5,771 | 4,937 | 4,936 | 3,033 | 0 |
| template builder (2) | 3,748 | 3,726 | 1,927 | 1,724 | 6 |
| tracking engine (4) | 30,655 | 30,620 | 18,613 | 15,873 | 96 |
| IMU front end, integration, projection | 7,206 | 7,194 | 6,124 | 5,452 | 11 |
| units not changed | 11,888 | 11,866 | 11,448 | 11,430 | 0 |
| total | 59,268 | 58,343 | 43,048 | 37,512 | 113 |

The whole design has 45,306 LUT4 before and 44,149 after, 6,085 and 6,017 CCU2C, 896 and 1,080
DPR16X4, and 113 multipliers both times. The builders' DPR16X4 went from 138 (the queue) to 322
(168 in the packers, 128 in the queue's word files, 26 in its header file). Units whose RTL did not
change moved by up to 311 LUTs either way between the two syntheses (capture down 191, tracking
and global control up 311), so per-unit differences below a few hundred LUTs are within synthesis
noise. The packers saved 1,903
flip-flops and 834 LUT equivalents, the LUT RAM included. The multiplier cells saved 3,615
flip-flops.

Out of context at 67 MHz (`make ooc`):

| unit | seed | Fmax before | Fmax after | FF before | FF after | TRELLIS_COMB before | after |
|---|---|---:|---:|---:|---:|---:|---:|
| tracking engine | 1 | 89.21 | 81.70 | 4,671 | 3,981 | 8,765 | 8,768 |
| tracking engine | 2 | 87.76 | 90.66 | | | | |
| tracking engine | 3 | 85.25 | 88.23 | | | | |
| tracking engine | 4 | 88.42 | 85.97 | | | | |
| engine lanes | 1 | 117.44 | 126.45 | 1,892 | 1,436 | 2,124 | 2,125 |
| engine update | 1 | 114.84 | 109.97 | 1,220 | 986 | 2,068 | 2,061 |
| template builder | 1 | 117.19 | 114.93 | 851 | 745 | 1,878 | 1,859 |
| pyramid builder | 1 | 104.74 | 97.68 | 2,463 | 1,516 | 3,429 | 3,314 |

The engine's critical path is the level start before and after (the inverse read and q = base - r,
in `tracking_engine`), and its Fmax moves with the seed by as much as the change moves it: the mean
over four seeds went from 87.7 to 86.6 MHz. The lanes lost their critical path through the vertical
multiplier (fraction register, 3.50 ns through the array, adder), and their new one runs from
`warped_e` through the error to the magnitude register, inside the fabric. The builder places 92
more LUT RAM write ports (161 TRELLIS_RAMW), and its critical path runs from a packer's read
buffer through the copy's level select, the packer's register file and the edge fill into the
queue's word files (10.24 ns).

## Tests

The unit testbenches of the engine (with the update stage alone, full load and the four-state
run), the template builder (both cell sets), the IMU predictor and the pyramid builder passed with
their plants. Two planted faults were drawn for the new RTL and checked by the builder testbench.
The first draws, seed 31 in the packer and seed 33 in the builder, deleted the port list's closing
line and an `end` and did not build, so they were drawn again (seeds 32 and 34). They were drawn
as M10 and M11 and joined the table as M12 and M13:

```
M12 caught: by 'make -C tb/video test' (67 s), FAIL 288x320 frame 0:
M13 caught: by 'make -C tb/video test' (57 s), FAIL 288x320 frame 0:
```

The top-level testbench's CI set passed 38 of 39 tests on the first run, with a per-test limit of
3,000 s because the shared machine was heavily loaded. `imu_reset` failed: none of its 14 resets
aimed at predictor jobs met a job in the first cycle after the reset (offsets -17 to +53 cycles,
the nearest -1 and +3). The aim extrapolates each frame's job delay from the two frames before, and
the frames now end three cycles later in the builder, so this seed's aims fell elsewhere. The test
now makes up to 40 attempts. It hit at camera 1's frame 29 and passed, with 48 of 48 slots reported
no_prediction and 4,286 records equal to the model.

`make ci CI_JOBS=3 JOBS=3` then passed 23 of its 24 checks in 1,991 s, the planted faults with 9
caught, 0 not caught, 0 broken and 1 equivalent. `top-test` failed: it reached its 900 s limit with
30 of 39 tests passed and none failed, while it shared the loaded machine with both syntheses. Run
alone right after, `make -C tb/top ci JOBS=3` passed all 39 tests in 798 s and caught its planted
store error.

## Simulation

The first model of the MULT18X18D clocked each register from a bit selected out of CLK0 to CLK3.
Verilator scheduled every block's clock as a domain of its own (three 64-bit trigger words against
one), and the top-level testbench's smoke test ran at 25,067 core cycles per second against 42,628
for e3fa75d, side by side. With every register clocked by CLK0 in one process, and the block and
the FPGA cell inlined, the two builds took 19,953 and 19,393 samples of CPU time in the smoke test
(perf at 999 Hz, the fastest of two runs each). The load on the machine moved single runs by up to a
third, so the remaining difference is not resolved.

## Not checked

The inner path of the multiplier blocks is bounded from the timing data, not timed. `make
four-state` passed with the project's MULT18X18D model in Icarus (23,184 clock edges, planted
unknown caught). The netlist smoke test, the whole-device place and route and the 300-frame run
were not run with these changes. `make ci` did not pass as a whole, because its
top-level check timed out on the loaded machine.
