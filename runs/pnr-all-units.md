# Place and route with every unit

The IMU front end, the IMU predictor and trace capture joined the design in this round, so the
whole device was placed and routed again with every unit in it. The flow is `make pnr-seeds`
(`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static`, every clock constrained, no
allow-fail or allow-unconstrained option), here run by hand with the same options so that placers
and routers could be compared on one netlist.

## Utilization against the estimates

`make utilization` attributes every mapped cell of the synthesized netlist to a unit by its
instance name (a LUT4 counts one, a CCU2C and a 16x4 LUT RAM two each, as nextpnr packs them). At
commit a48b4fe:

| unit | copies | LUTs | estimate | FFs | RAMs | estimate | multipliers | estimate |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| host register bus, bridge, result queue | 1 | 1,922 | 1,500 | 1,902 | 4 | 2 | 0 | 0 |
| sensor capture, FPN, I2C | 2 | 1,735 | 2,400 | 1,009 | 6 | 4 | 0 | 0 |
| pyramid builder | 2 | 5,771 | 5,000 | 4,936 | 8 | 8 | 0 | 0 |
| pyramid store and SDRAM controller | 1 | 4,727 | 3,500 | 3,737 | 9 | 8 | 0 | 0 |
| template and inverse-Hessian builder | 2 | 3,748 | 4,000 | 1,927 | 0 | 4 | 6 | 6 |
| tracking engine | 4 | 30,655 | 24,000 | 18,613 | 92 | 92 | 96 | 96 |
| IMU front end, integration, projection | 1 | 7,206 | 4,500 | 6,124 | 3 | 4 | 11 | 12 |
| trace capture | 1 | 1,499 | 2,500 | 1,281 | 24 | 16 | 0 | 0 |
| tracking control, global control and top level | 1 | 2,005 | 0 | 3,519 | 6 | 0 | 0 | 0 |
| total | | 59,268 | 47,400 | 43,048 | 152 | 138 | 113 | 114 |

The engines, the IMU unit and the store carry most of the excess over the requirements' 47,400
LUTs. The IMU unit's 11 multipliers stay one under its estimate, and trace capture takes 24 block
RAMs against 16 since its FIFOs moved into block RAM (below). Placed by nextpnr the design takes
66,656 of 83,640 logic cells (79%), 152 of 208 block RAMs and 113 of 156 multipliers.

## First attempt: the design did not route

At commit 2a1cf21, with the IMU units and trace capture just added, the design took 68,787 logic
cells (82%), 144 block RAMs and 113 multipliers. The static placer's estimates were 46.39 MHz
(seed 1) and 40.68 MHz (seed 2) for the core clock, no worse than the 46.69 MHz from which seed 1
of b4f8ba0 had routed at 59.08 MHz. The router then stalled on congestion:

| run | arcs | after | arcs left | state |
|---|---:|---:|---:|---|
| b4f8ba0 seed 1, router1 (for comparison) | 249,101 | 1,968 s | 0 | routed |
| 2a1cf21 seed 1, router1 | 312,317 | 6,559 s | 76,918 | no progress over the last 550 s, stopped |
| 2a1cf21 seed 2, router1 | 312,317 | 2,740 s | 242,663 | stopped |
| 2a1cf21 seed 1, router2, 2 threads | | 17 iterations | 10,537 wires overused | flat for four iterations, stopped |
| 2a1cf21 seed 2, router2, 2 threads | | 12 iterations | 18,838 wires overused | stopped |

The analytical placer (`--placer heap`) was tried on the next netlist and left 822,000 units of
wire length against 585,000 for the static placer on the same seed, so it was stopped before
routing.

Trace capture's four 64-entry FIFOs were the largest piece of logic that block RAM could take
over: 288 LUT RAM blocks and about 2,900 placed cells of the unit's 3,767. They moved into block RAM
at a48b4fe (`runs/ooc-units.md`), which took the design from 82% to 79% of the logic cells.

## Second attempt

At commit a48b4fe the design took 66,656 logic cells (79%). Seeds 1 and 2 were placed and routed
with router1 and seed 3 with router2. Runs of seeds 3 and 4 with router1 and of seeds 1, 2 and 4
with router2 were stopped in placement, once the first three had shown how routing went. The placer's core-clock estimates and the routers' progress:

| seed | placer estimate, core | router | progress | state |
|---|---:|---|---|---|
| 1 | 42.79 MHz | router1 | 228,916 of 301,310 arcs left after 714 s, batches slowed to 110 s per 1,000 arcs | stopped |
| 2 | 47.48 MHz | router1 | 269,804 of 301,464 arcs left after 839 s, batches 132 s per 1,000 arcs | stopped |
| 3 | 49.55 MHz | router2, 2 threads | overused wires 93,269, 21,054, 10,646, 9,686 and 13,175 at iterations 1, 5, 10, 15 and 20 | no convergence |
| 1, 2, 4 | | router2, 2 threads | placed again for router2 after router1 stalled, stopped in placement once seed 3 showed the plateau | stopped |

The other clocks are far from their limits at placement (sdram above 120 MHz, usb above 86 MHz and
both pixel clocks above 169 MHz, now constrained at 36 MHz). The core clock is the one at risk,
and no seed routes, so no seed of the design with every unit meets every clock, and no routed
crossing delay or hold figure exists for it. The last routed figures, from b4f8ba0 without the IMU
units and trace capture, were 59.08 to 63.14 MHz for the core clock on four seeds
(`runs/pnr-host-link.md`).

A last router2 run of seed 3 wrote its congestion map (`--router2-heatmap`). After nine
iterations (11,578 overused wires) the central ninth of the device holds 28% of the overuse and
the band of thirds through it 61%, while no other ninth holds more than 11%. That is where the
engines' record and trace buses, the result queue, trace capture and the IMU predictor meet in the
placement below.

Three well-founded attempts have missed the target: router1 and router2 on the netlist at 82%, the
analytical placer, and trace capture's FIFOs moved into block RAM with both routers on three seeds.
The limit is congestion. The design fills 79% of the logic cells, 73% of the block RAMs and 72% of
the multipliers, and its routing demand grew by a fifth (249,101 arcs at b4f8ba0, 301,310 now).
The engines' old-data bypass (about 1,300 LUTs and 2,400 flip-flops), a projection pipeline
narrower than eight multipliers and a floorplan that keeps the IMU units away from the engines'
block RAM and multiplier columns are the next steps, none of them tried here.

`runs/pnr-all-units-seed3.png` is the placement of seed 3 (`--no-route`), coloured by unit. Free
logic sites are scattered single tiles, and engines 0 and 1 are interleaved over the upper half of
the device rather than kept apart, so their template and tile traffic crosses in the same routing
channels. The IMU predictor sits in the middle right between the engines and the store, the
result queue and trace capture in the centre, where every engine's records and trace events
converge. The placement-only run gives these estimates:

```
Info: Max frequency for clock              '$glbnet$sdram_clock_internal': 125.85 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock           '$glbnet$usb_clock$TRELLIS_IO_IN': 114.50 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock '$glbnet$camera1_pixel_clock$TRELLIS_IO_IN': 144.57 MHz (PASS at 36.00 MHz)
Info: Max frequency for clock '$glbnet$camera0_pixel_clock$TRELLIS_IO_IN': 175.13 MHz (PASS at 36.00 MHz)
Info: Max frequency for clock                        '$glbnet$core_clock': 49.55 MHz (FAIL at 50.00 MHz)
```


## Third attempt: logic taken out at its cause, routed

The congestion map put the overuse where the engines' record and trace buses, the result queue,
trace capture and the predictor met, so this attempt changed the logic rather than the tools. Six
changes went in, each under the CI tests and bit-exact with the model (their own records give the
before-and-after figures): old-data read-during-write only on the three memories that need it
(`runs/old-data-emulation.md`), the per-feature projection as one sequenced multiplier
(`runs/projection-sequencer.md`), narrow links with engine-side buffers for trace events and records
(`runs/engine-links.md`), and the pyramid packers in LUT RAM with the multipliers' operand and
product registers moved into the MULT18X18D (`runs/multiplier-cells-and-packers.md`).

The RTL of c85a03f was synthesized once and placed and routed on four seeds side by side with the
flow of `make pnr-seeds` at that commit (static placer, router1, no floorplan, every clock
constrained, no allow-fail or allow-unconstrained option).

| figure | a48b4fe | c85a03f |
|---|---:|---:|
| LUT equivalents by `make utilization` | 59,268 | 55,732 |
| flip-flops | 43,048 | 32,083 |
| TRELLIS_COMB cells placed | 66,656 (79.7%) | 64,098 (76.6%) |
| block RAMs | 152 | 144 |
| multipliers | 113 | 106 |
| wire length after placement, seed 1 | 585,000 | 496,600 |

| seed | placer estimate, core | routing | core (50) | sdram (100) | usb (60) | pix0 (36) | pix1 (36) |
|---|---:|---|---:|---:|---:|---:|---:|
| 1 | 47.47 MHz | 543 arcs left after 3,650 s, no progress over the last 1,000 s, stopped | | | | | |
| 2 | 40.66 MHz | 262,882 arcs left after 1,900 s at 191 s per batch, stopped | | | | | |
| 3 (committed) | 41.30 MHz | routed in 3,280 s | 56.33 | 119.66 | 151.10 | 183.12 | 165.78 |
| 4 | 41.70 MHz | 145,404 arcs left after 1,650 s at 661 s per batch, stopped | | | | | |

Seed 3 meets every clock. Its routed crossing check found the 101 crossing nets of the
specification's list with no problem, the longest synchronizer path 1.56 ns (core to sdram, bound
5.00 ns), and the bridge's ten falling-edge input registers keep 6.67 to 7.17 ns against their
1.0 ns margin. nextpnr reported no hold violation; what that shows is limited, as known issue 6
says. ecppack wrote the bitstream.

```
| core_clock | 50.00 | 56.33 | +12.7% |
| sdram_clock_internal | 100.00 | 119.66 | +19.7% |
| usb_clock | 60.00 | 151.10 | +151.8% |
crossings: 101 routed crossing nets
crossings: 0 problems
io budget: 10 of 10 checks met
```

The worst core path (17.75 ns) runs from camera 1's template builder's reply valid into the result
queue's write enable, across the device from the builder beside its engines to the queue. It is the
path that the builder reply register of a48b4fe was meant to shorten, and a second register stage
at the queue is the next step. The sdram clock's worst path (8.36 ns) stays inside the controller's
row-hit logic.

Only one seed routed, so the target of every clock on the committed seed and one other is not met.
Seeds 2 and 4 stalled in router1's congestion phase, and seed 1 stopped converging with 543 arcs
left, so all three were stopped. The floorplan of `flow/floorplan.tsv` (block RAM and multiplier
sites by rows, `runs/pnr-floorplan.md`) was placed on seeds 2 and 4 of the same netlist as well.
After 35 minutes the static placer still had 37 to 39% of the block RAMs overlapping on their
constrained sites and had not legalized, so those runs were stopped before routing.

| attempt | cause attacked | result |
|---|---|---|
| first (2a1cf21) | none, both routers and the analytical placer | no seed routed |
| second (a48b4fe) | trace capture's FIFOs into block RAM | no seed routed |
| floorplan (before these changes) | placement, block RAM and multiplier sites by rows | more overuse than without it |
| third (c85a03f) | logic and buses that the function does not need | seed 3 meets every clock, seeds 1, 2 and 4 do not route |

![seed 3, routed](pnr-all-units-routed-seed3.png)

## Reproduced

`make pnr` of seed 3 was run again at 96 slots on a separate checkout of a8a92c7, whose RTL is
release 1.0's, with the routed checks that now hold each clock to the specification's constraint
and require every listed synchronizer. It gave the same figures as above: core 56.33, sdram
119.66, usb 151.10, pixel clocks 183.12 and 165.78 MHz, a worst core path of 17.75 ns, 101 routed
crossing nets with no problem and 10 of 10 I/O checks met, in 55 minutes 49 s.
