# Floorplan by rows

The design with every unit fills 79% of the logic cells and did not route
(`runs/pnr-all-units.md`), with the overuse gathered in the middle of the device. This round drew
the floorplan by rows, as the architecture lays it out, and placed and routed the tree of e3fa75d
with it as a baseline for the changes that take logic out. Every run used the project's options
(`--85k --package CABGA554 --speed 7`, the project's LPF, every clock constrained, no allow-fail or
allow-unconstrained option) with `--threads 2`.

## Device rows

The rows were read from the Trellis database (`tilegrid.json` of the LFE5U-85F: CIB_DSP tiles in
rows 10, 34 and 58, CIB_EBR tiles in rows 22, 46, 70 and 82) and from nextpnr's site list: 52
MULT18X18D in each of rows 10, 34 and 58 and 52 DP16KD in each of rows 22, 46, 70 and 82, 13 groups
of four. They match the architecture. The specification's section "Floorplan" gives the group
columns, which the pre-place script checks against nextpnr before setting a region.

## Regions and the static placer

The first floorplan gave every unit a logic area as well as its block RAM and multiplier sites,
applied by a pre-place script through `ctx.createRectangularRegion`, `ctx.addBelToRegion` and
`ctx.constrainCellToRegion`. nextpnr's static placer keeps its analytical solver to the device
outline and looks at regions only when it legalizes, so every constrained cell that the solver left
outside its area had to be pulled in cell by cell. The heap placer clamps to regions during
spreading, but stopped on a carry cell that the packer adds to a chain. The nextpnr project's own
issue threads agree: region constraints are a Python-only API, hierarchical names do not work on
ECP5, and strict legalization on a large design searches around a cell's current position rather
than its region.

Two faults of the first table made matters worse, since a carry chain is placed as one piece. The
packer adds carry cells (`$nextpnr_CCU2C_n`) that carry no instance name, 778 of them, and 15 carry
links joined cells named for engines 0 and 1, where synthesis had shared logic between them, so no
region could hold those chains. For t4 and t5 the script handed a whole chain or wide multiplexer
to the unit that owned its cells and left the 160 cells of chains owned by two units to the placer.

| run | constrained | placer | outcome |
|---|---|---|---|
| t0 | nothing | static | placed, wire length 584,393, core estimate 42.79 MHz |
| t1 | logic areas and sites, cells by name | static | legalization of 70,594 logic cells not finished after 35 min, stopped |
| t3 | the same | heap | `Unable to find legal placement for cell '$nextpnr_CCU2C_1768$CCU2_COMB0'` after 10001 attempts |
| t4 | logic areas and sites, chains whole | static | logic legalization not finished after 47 min (under 7 min in t0), stopped |
| t5 | the same | heap | the same error on `$nextpnr_CCU2C_1380$CCU2_COMB0`; with `--placer-heap-cell-placement-timeout 0` no progress in 17 min, stopped |
| t2, t6 | block RAM and multiplier sites only | static | placed in the usual time, wire length 564,729 (3.4% less), core estimate 36.21 MHz |

The committed floorplan therefore constrains only the 265 block RAMs and multipliers, to their
sites, and leaves the logic to the placer, which draws it to them. `flow/floorplan.py check`
compares every cell marked `FLOORPLAN_REGION` with its unit's sites in the placed design:

```
floorplan check: passed, 265 block RAMs and multipliers of 18 units on their sites
plant: the table mirrored left to right: caught, floorplan check: failed, 216 of 265 cells off their sites
```

A planted table that swaps the multiplier rows of engines 0 and 2 fails as well:

```
floorplan check: 24 cells of 'engine 2' off its sites, first core.engines[2].engine_unit.update.reduced_y_3_MULT18X18D_B9_1 (MULT18X18D) at X32/Y58/MULT18_1
floorplan check: 24 cells of 'engine 0' off its sites, first core.engines[0].engine_unit.update.reduced_y_3_MULT18X18D_B9_1 (MULT18X18D) at X40/Y34/MULT18_0
floorplan check: failed, 48 of 265 cells off their sites
```

`make floorplan-fit` compares the sites with both builds' netlists and rejects its three planted
tables:

```
fit: passed
plant: one block RAM group of 'engine 0' taken away: caught, fit: unit 'engine 0' has 32 DP16KD for 28 sites in build/slots104/synth/vio_top.json
plant: the multiplier sites of 'template builder 0' given to 'template builder 1' as well: caught, flow/floorplan.tsv (planted), row 3: R34 G13 already belongs to template builder 0
plant: unit 'engine 0' left out: caught, fit: 23 block RAMs and 24 multipliers of build/synth/vio_top.json belong to no unit
```

`runs/pnr-floorplan-seed1.png` is the placement of seed 1 (`--no-route`, the same placement as the
routed seed 1). The four engines now lie apart, each around its own half of a multiplier row, the
predictor along R10 and trace capture above R22.

## Baseline routing

The committed floorplan was placed and routed on seeds 1 and 2 side by side with router2 and
`--threads 2`, and seed 1 once more without the floorplan (`make pnr FLOORPLAN=`) for a fair
comparison. None converged, so no routed Fmax, crossing bound or hold result exists for this
tree. The placer's estimates:

| run | wire length | core (50) | sdram (100) | usb (60) | pix0 (36) | pix1 (36) |
|---|---:|---:|---:|---:|---:|---:|
| seed 1, no floorplan | 584,393 | 42.79 | 121.65 | 137.99 | 168.01 | 213.22 |
| seed 1, floorplan | 564,729 | 36.21 | 117.59 | 141.66 | 209.47 | 212.04 |
| seed 2, floorplan | 578,732 | 36.40 | 105.23 | 140.25 | 204.16 | 186.74 |

Overused wires at router2's iterations (seed 3 without floorplan from the previous round, at
a48b4fe, for reference):

| iteration | seed 1, no floorplan | seed 1, floorplan | seed 2, floorplan | seed 3, no floorplan |
|---:|---:|---:|---:|---:|
| 1 | 97,200 | 95,322 | 95,101 | 93,269 |
| 5 | 24,107 | 24,686 | 26,048 | 21,054 |
| 10 | 12,309 | 16,591 | 19,222 | 10,646 |
| 13 | 11,060 | 17,286 | 21,330 | |
| 15 | 11,572 | 19,370 | | 9,686 |
| 17 | 11,999 | 22,106 | | |

Every run reached its least overuse between iterations 9 and 15 and then rose, and each was
stopped. With the floorplan the least overuse is half as large again as without it on the same
seed. The congestion maps (`--router2-heatmap`) at iteration 10 of seed 1 show where:

| share of the overuse | no floorplan | floorplan |
|---|---:|---:|
| middle ninth of the device | 21.9% | 24.5% |
| middle third of the columns | 40.2% | 60.0% |
| nets of engine 1 | 11% | 23% |
| nets of the pyramid builders | 12% | 16% |

Engine 1 suffers most. Its multipliers take the middle of R34 (G7 to G12), trace capture's ring the
middle of R22 and the predictor the band above, so its lanes have only the middle of the device,
where every bus already crosses, and spread up past R22 (placement picture). The pyramid builders,
with both of their block RAMs in R82, crowd the bottom band. Without the floorplan the placer
spread the multipliers of engines 0, 1 and 2 over two or three rows each, and their lane logic with
them.

So the row plan as drawn does not route at 79% and routes worse than no floorplan. The floorplan
stays in `make pnr` as the baseline for the changes that take logic out, and `FLOORPLAN=` runs
without it. Camera 0's rows have six sites free at 104 slots, so trace capture's ring cannot leave
the middle of R22 until the engines need fewer block RAMs (below).

## Hold

nextpnr prints a hold figure only for a violation, and then exits with an error. `make hold-plants`
(`flow/hold_plants.py`, designs in `tests/cases/hold`) runs four planted designs and fails if
nextpnr's verdict on any of them changes:

```
late capture: as recorded, no violation reported, exit 0, least same-clock arrival 0.88 ns; clock to clock delay 3.33 ns
late launch: as recorded, 1 violations, worst hold slack -2.62 ns, exit 1; clock to clock delay -3.33 ns
fabric clock: as recorded, 23 violations, worst hold slack -0.52 ns, exit 1; clock skew down to -1.00 ns
global clock: as recorded, no violation reported, exit 0, least same-clock arrival 0.74 ns
hold plants: 4 of 4 as recorded
```

The two delayed-clock plants clock one register from a pin and the next from the same clock through
sixteen LUTs, which nextpnr relates with a 3.33 ns clock-to-clock delay. With the capture clock
late, data reaches the second register about 1.0 ns after the edge (0.96 ns at least), 2.3 ns
before its clock, a real violation that nextpnr passes. With the launch clock late the path holds,
and nextpnr reports it 2.62 ns short. nextpnr thus applies the clock-to-clock delay with the wrong
sign for hold (and for setup, which it reports at 229.57 MHz in the first case). The shift register
of 2,000 stages with global promotion off shows that nextpnr times clock skew in the fabric and
that the ECP5 data hold a requirement (`hold -0.27` at the slice's M input; the Trellis database
gives 0.22 to 0.29 ns at data inputs). On a global clock the same design passes with no skew
modelled.

Every clock of `vio_top` runs on a global, and nextpnr relates no two PLL outputs: the placement
log of t0 lists `core_clock -> sdram_clock_internal: 12.53 ns` as a plain maximum delay, with no
clock-to-clock delay or check. So `make pnr` fails on any hold violation that nextpnr sees, which
can only be within one clock and without skew, and the report's least data arrival per register
bounds the hold margin only under that model. A changed verdict was planted once by marking the
late-capture case as reported: `late capture: CHANGED ...`, `hold plants: 3 of 4 as recorded`, exit
1.

## Tile buffers in block RAM

Each engine's tile buffer is a 64 x 128-bit `vio_regfile` (four contexts of 16 rows of 16 pixels)
in 128 LUT RAM blocks, read one row per cycle with the address registered a cycle ahead. In block
RAM it would take four DP16KD as 512 x 36 (144 bits for the 128-bit row, 64 words used), so sixteen
for the four engines:

| build | block RAMs now | with the tile buffers | camera 0 rows (R22, R46) |
|---|---:|---:|---:|
| 96 slots | 152 of 208 | 168 (81%) | 88 of 104 |
| 104 slots | 188 of 208 | 204 (98%) | 106 of 104 |

At 104 slots only four block RAMs would stay free, and camera 0's rows could not hold their units,
so the tile buffers stay in LUT RAM. The room can be found in the template memory. At 104 slots its
4,160 rows need a third bank, and every bank is nine 2K x 9 blocks, so the third bank spends nine
block RAMs on 64 rows. A last bank sized to its 64 rows would take three 512 x 36 blocks and save
six per engine, 164 in all, and the tile buffers would then fit at 180 of 208 (87%) with camera 0's
rows at 94 of 104. We recommend that change to the engine before the tile buffers move; neither was
made here.
