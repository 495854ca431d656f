# Place and route of release 1.2

The RTL of 1b61a29 mends four faults of release 1.1: the lock loss now resets the usb and pixel
domains with the core, LED 3 remembers a usb clock stop, the I2C master clears a bus that a slave
still holds, and the ASIC top has the bridge's boundary registers. The first three change
`vio_top`, so the build was placed and routed again from a clean clone with `make pnr-seeds`
(router1, static placer, no floorplan, four seeds side by side, each under the 150-minute limit).

The clone was of 4e3eb82, a commit of the same RTL before its tests were merged. Its synthesized
netlist is byte for byte that of 1b61a29: `make synth` on a clean clone of 1b61a29 gave the same
`build/synth/vio_top.json` (md5 eb03d5976bf52751fe797be31d4c8b2a in both). The Makefiles of the
two commits differ only in CI targets.

## Fill

| tree | placed logic cells | block RAMs | multipliers | flip-flops |
|---|---:|---:|---:|---:|
| release 1.1, af4effd | 57,603 (68.9%) | 172 | 106 | 30,649 |
| release 1.2, 1b61a29 | 57,539 (68.8%) | 172 (82.7%) | 106 | 30,652 |

The three added flip-flops are the stop flag and the two I2C masters' bus-held bits. `make
utilization` on 1b61a29 gives 51,329 LUT equivalents against 51,373 on af4effd:

```
| unit | copies | LUTs | estimate | FFs | RAMs | estimate | multipliers | estimate |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| host register bus, bridge, result queue | 1 | 1,929 | 1,500 | 1,759 | 4 | 2 | 0 | 0 |
| sensor capture, FPN, I2C | 2 | 2,786 | 2,400 | 1,021 | 6 | 4 | 0 | 0 |
| pyramid builder | 2 | 4,708 | 5,000 | 2,773 | 8 | 8 | 0 | 0 |
| pyramid store and SDRAM controller | 1 | 4,279 | 3,500 | 3,143 | 9 | 8 | 0 | 0 |
| template and inverse-Hessian builder | 2 | 5,508 | 4,000 | 2,636 | 0 | 4 | 6 | 6 |
| tracking engine | 4 | 23,758 | 24,000 | 11,477 | 120 | 92 | 96 | 96 |
| IMU front end, integration, projection | 1 | 5,990 | 4,500 | 3,690 | 3 | 4 | 4 | 12 |
| trace capture | 1 | 859 | 2,500 | 635 | 16 | 16 | 0 | 0 |
| tracking control, global control and top level | 1 | 1,512 | 0 | 3,518 | 6 | 0 | 0 | 0 |
| total | | 51,329 | 47,400 | 30,652 | 172 | 138 | 106 | 114 |
```

The per-unit rows moved much more than the RTL did: capture rose by 1,219 LUTs and the engines
fell by 1,516 against af4effd, while the capture change is a few LUTs of the I2C master and the
engine RTL is unchanged (an engine alone with its hierarchy is 6,665 LUTs on both trees). The
per-unit split of the flattened design follows the names that synthesis leaves on shared logic,
so it carries that much uncertainty. The total did not move.

## Seeds

| seed | placer's core estimate | outcome | routing | core | sdram | usb | pixel 0 | pixel 1 |
|---|---:|---|---:|---:|---:|---:|---:|---:|
| 1 | 42.14 | routed, every clock met | 1,031 s | 59.94 | 131.10 | 156.49 | 124.94 | 166.56 |
| 2 | 36.61 | routed, core missed | 3,224 s | 48.99 | 127.53 | 156.01 | 148.96 | 167.25 |
| 3 | 40.09 | routed, every clock met | 4,264 s | 55.86 | 111.86 | 152.93 | 143.20 | 149.86 |
| 4 | 37.89 | routed, every clock met | 1,880 s | 53.53 | 123.49 | 141.90 | 154.44 | 161.45 |

`make pnr-seeds` printed "seeds: 3 of 4 meet every clock (1, 3, 4)" and passed, so the committed
seed and two others meet every clock. On release 1.1 only seed 1 had routed, and seed 3 had
stopped at the limit with 10 arcs left. This time seed 3 also slowed near the end (batches of over
200 s with a few hundred arcs left) but finished 71 minutes into routing. Placement took about ten
minutes on each seed.

On seeds 1, 3 and 4 the routed crossing check found 113 crossing nets against the specification's
list (27 synchronizers, 28 reset synchronizers, 6 FIFOs) with 0 problems. There were 101 on
release 1.1: the lock loss now reaches the usb and pixel reset synchronizers, so their request
nets cross as well. The I/O budget met 10 of 10 checks on each (least falling-edge bridge input
slack 6.69, 6.77 and 5.90 ns). ecppack wrote their bitstreams. Seed 2 stopped at the clock check,
before the crossing check, the I/O budget and ecppack. nextpnr printed no hold violation on any
routed seed.

## Worst paths

| seed | clock | worst path ns | from | to |
|---|---|---:|---|---|
| 1 | core_clock | 16.68 | builder 1 clock enable register | trace buffer output register |
| 2 | core_clock | 20.41 | global control WIDTH bit 6 | camera 1 pyramid builder's frame tag enable |
| 3 | core_clock | 17.90 | global control WIDTH bit 4 | camera 1 pyramid builder's frame tag enable |
| 4 | core_clock | 18.68 | global control WIDTH bit 6 | camera 0 pyramid builder's frame tag enable |
| 1 | sdram_clock_internal | 7.63 | controller state | activate wait |
| 3 | sdram_clock_internal | 8.94 | controller state | reservation state |
| 4 | sdram_clock_internal | 8.10 | controller finishing state | controller state |

Routing takes most of each core path (13.54 of 16.68 ns on seed 1, 15.71 of 18.68 ns on seed 4).
Seed 2 missed the core clock on the WIDTH register's fan-out into the pyramid builders, the worst
core path of seeds 3 and 4 as well and of release 1.1's seed 1. WIDTH changes only while both cameras are
disabled and no pass or build runs (the geometry lock), but nextpnr times it as a single-cycle
path. A register stage at the builders would take it out of the core's worst paths. That is an RTL
change and was not made here.

## Not run

The 96-slot build was synthesized and packed by CI only. Router2 was not tried on this netlist.
The placement picture of seed 1 is `runs/pnr-release-1.2-seed1.png`.
