# Place and route of the 104-slot build with every unit

The 104-slot build (208 features per camera) is the product build. Before these runs the design
with every unit had routed on one seed of four at 76.6% of the logic cells, at 96 slots
(`runs/pnr-all-units.md`). Three changes named by that run's reports went in first: the tile
buffers moved from LUT RAM into block RAM (`runs/engine-memories.md`), the engine's update was
shared between x and y after the engine was counted by part (`runs/engine-logic.md`), and the
build-reply reservation, the worst core path of that run, was registered at both ends. The
store's host rows also left their old-data emulation (`runs/store-host-rows.md`).

All runs use `nextpnr-ecp5 --placer static` with the committed constraints and no floorplan.

## Fill

| build | tree | placed logic cells | block RAMs | multipliers |
|---|---|---:|---:|---:|
| 96 slots, release 1.0 | c85a03f | 64,098 (76.6%) | 144 | 106 |
| 104 slots, before the changes (pack only) | a8a92c7 | 64,855 (77.5%) | 180 | 106 |
| 104 slots, first routed tree | 98cf01a | 57,656 (68.9%) | 172 | 106 |
| 104 slots, release candidate | af4effd | 57,603 (68.9%) | 172 (82.7%) | 106 |

`make utilization` on af4effd gives 51,373 LUT equivalents and 30,649 flip-flops, against 55,732
and 32,083 at c85a03f:

```
| unit | copies | LUTs | estimate | FFs | RAMs | estimate | multipliers | estimate |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| host register bus, bridge, result queue | 1 | 1,937 | 1,500 | 1,760 | 4 | 2 | 0 | 0 |
| sensor capture, FPN, I2C | 2 | 1,567 | 2,400 | 857 | 6 | 4 | 0 | 0 |
| pyramid builder | 2 | 4,751 | 5,000 | 2,780 | 8 | 8 | 0 | 0 |
| pyramid store and SDRAM controller | 1 | 4,215 | 3,500 | 3,138 | 9 | 8 | 0 | 0 |
| template and inverse-Hessian builder | 2 | 4,665 | 4,000 | 2,165 | 0 | 4 | 6 | 6 |
| tracking engine | 4 | 25,274 | 24,000 | 12,211 | 120 | 92 | 96 | 96 |
| IMU front end, integration, projection | 1 | 6,094 | 4,500 | 3,704 | 3 | 4 | 4 | 12 |
| trace capture | 1 | 885 | 2,500 | 637 | 16 | 16 | 0 | 0 |
| tracking control, global control and top level | 1 | 1,985 | 0 | 3,397 | 6 | 0 | 0 | 0 |
| total | | 51,373 | 47,400 | 30,649 | 172 | 138 | 106 | 114 |
```

The fill is below the 72% (60,220 cells) that the build was to reach, and the specification's
"Cell budget" is set from these figures.

## First routed tree, 98cf01a

Four seeds of `make pnr-seeds TOP_PARAMETERS=SLOTS=104` with router1 and seed 3 committed, before the store's host
rows and the new routed checks. Seed 2 routed in 2,646 s and met every clock. The other three were
stopped by hand after about 58 minutes of routing, to free the machine for the release candidate,
with the router's batches slowing and arcs left:

| seed | placer's core estimate | outcome | core | sdram | usb | pixel 0 | pixel 1 |
|---|---:|---|---:|---:|---:|---:|---:|
| 1 | 47.22 | stopped, 46,790 arcs left | | | | | |
| 2 | 44.28 | routed, every clock met | 59.78 | 116.51 | 159.97 | 190.73 | 170.36 |
| 3 | 44.71 | stopped, 31,757 arcs left | | | | | |
| 4 | 41.90 | stopped, 210,467 arcs left | | | | | |

Seed 2's worst core path ran from global control's WIDTH register to engine 3's record
position check. WIDTH changes only while both cameras are disabled, but nextpnr times it as a
single-cycle path, and it met.

## Release candidate af4effd, router1

`make pnr-seeds` from a clean clone of af4effd with an empty HOME, the flow as committed (static
placer, router1, PNR_SEED 3, 150-minute limit per seed). Synthesis and placement took about 15
minutes per seed, four side by side on a shared machine.

| seed | placer's core estimate | outcome | core | sdram | usb | pixel 0 | pixel 1 |
|---|---:|---|---:|---:|---:|---:|---:|
| 1 | 42.46 | routed in 5,533 s, every clock met | 55.84 | 115.71 | 131.41 | 152.60 | 171.82 |
| 2 | 38.39 | stopped by hand, 208,329 arcs left | | | | | |
| 3 | 46.13 | stopped at the 150-minute limit, 10 arcs left | | | | | |
| 4 | 38.30 | stopped by hand, 104,053 arcs left | | | | | |

`make pnr-table` on the routed seed:

```
| seed | core_clock | sdram_clock_internal | usb_clock | camera0_pixel_clock | camera1_pixel_clock | every clock met |
|---|---:|---:|---:|---:|---:|---|
| 1 | 55.84 | 115.71 | 131.41 | 152.60 | 171.82 | yes |
| seed | clock | worst path ns | from | to |
|---|---|---:|---|---|
| 1 | core_clock | 17.91 | core.control.width_TRELLIS_FF_Q_8 | core.video[0].builder.pixel_frame_tag_LUT4_Z_43_D_TRELLIS_FF_Q_1.CE |
| 1 | sdram_clock_internal | 8.64 | pyramid.controller.next_hit_now_TRELLIS_FF_DI_Q_LUT4_Z_C_TRELLIS_FF_Q_1 | pyramid.controller.next_hit_now_TRELLIS_FF_DI_Q_LUT4_Z_1_C_TRELLIS_FF_Q_1.DI |
| 1 | usb_clock | 7.61 | core.host.receive_fifo.write_binary_TRELLIS_FF_Q_2 | core.host.receive_fifo.storage.memory.0.0.WEA |
| 1 | camera0_pixel_clock | 6.55 | core.video[0].capture.crossing.write_binary_TRELLIS_FF_Q_1 | core.video[0].capture.front.lost_now_LUT4_C_Z_TRELLIS_FF_CE.CE |
| 1 | camera1_pixel_clock | 5.82 | core.video[1].capture.crossing.write_binary_TRELLIS_FF_Q_2 | core.video[1].capture.front.lost_now_LUT4_C_Z_TRELLIS_FF_CE.CE |
```

Seeds 2 and 4 were stopped by hand after 47 minutes of routing, with 208,329 and 104,053 arcs
left and 1,000-arc batches taking 200 to 345 s, so they would not have finished in the limit. Their
placements were also the two worst by the placer's own estimate (38.39 and 38.30 MHz on the core
clock, against 42.46 and 46.13 MHz for seeds 1 and 3). Seed 1 routed in 5,533 s and met every
clock with the routed crossing check (101 nets, no problem) and the I/O budget (10 of 10).

Seed 3 came down to 52 arcs after 6,305 s of routing and then spent 1,575 s on one batch of
1,000 arcs to reach 10, when the limit stopped it. `make pnr-seeds` failed as it must:

```
seeds: 1 of 4 meet every clock (1)
seeds: the committed seed 3 does not meet every clock
make: *** [Makefile:388: pnr-seeds] Error 1
```

Seed 1 is therefore the committed seed (`PNR_SEED ?= 1`), and `make pnr` from a clean checkout
runs the same steps on the same netlist as this run's seed 1. The two-seed target is not met.

Seed 1's worst core path (17.91 ns) runs from global control's WIDTH register to camera 0's
pyramid builder, a register that changes only while both cameras are disabled. Its worst SDRAM
path (8.64 ns) is inside the controller's next-command logic.

## Router2 on the same netlist

While router1's seeds 2 and 4 stalled, the same netlist was placed and routed again with router2
(`make pnr-seeds BUILD=build2 ROUTER=router2`, the synthesis copied so that the netlist is
identical). Every seed's placement gave the same placer estimates as under router1, so the
placements are the same. Seed 3 routed in 409 s and met every clock with the crossing check and
the I/O budget, with less margin than router1's seed 1:

| seed | outcome | core | sdram | usb | pixel 0 | pixel 1 |
|---|---|---:|---:|---:|---:|---:|
| 1 | stopped at iteration 86, 6,099 wires overused and rising | | | | | |
| 2 | stopped at iteration 467, down to one overused wire at iteration 169, then 2,255 | | | | | |
| 3 | routed, every clock met | 53.13 | 105.44 | 107.17 | 127.78 | 159.72 |
| 4 | stopped at iteration 113, 2,858 wires overused and rising | | | | | |

Router2 routed seed 3, which router1 left 10 arcs short, but no second seed, and with less
margin on the core and SDRAM clocks, so the flow keeps router1. Router2's worst core path
(18.82 ns) runs from engine 3's trace and record senders through the engine's clock enable into
its context registers, 16.28 ns of it routing.

## What limits a second seed

At 68.9% neither router finishes more than one seed of four, so the fill alone is not the limit.
Router1's seeds 2 and 4, the two with the worst placer estimates, stalled with over 100,000 arcs
left, and seed 3 stalled on its last 10. Its batches slow to minutes on arcs that keep ripping each
other up, which suggests local congestion rather than total wire demand. The block RAM rows are
82.7% used, with the engines' tile buffers now among them, which makes them a likely place, but
neither router reports where its overused wires are and that was not mapped here. The next step
is to find the congested tiles (router2's overuse by location) and to spread the engines' block
RAMs over the rows, for which the committed floorplan table already gives each engine its sites.
Timing is not the limit: every routed seed meets the core clock with 6 to 20% to spare.

## Placement

The routed placement of seed 1, coloured by unit. Camera 1's engines (2 and 3) take the upper
left, camera 0's the lower left, the predictor the top right and the store and SDRAM controller
the lower right. The placer put the cameras the other way round from the floorplan table, which
was not used.

![placement of seed 1](pnr-104-slots-routed-seed1.png)

## Not checked

Hold is as known issue 6 of the README says: nextpnr reported no hold violation on the routed
seeds, and it checks no hold between the PLL outputs. The 96-slot build was not placed on this
tree. The worst path listings of every clock on the routed seeds are in
`runs/pnr-104-slots-paths.md`.
