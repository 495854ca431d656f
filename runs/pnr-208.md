# Place and route of the 208-feature build

The 104-slot build, whose RTL is that of b4f8ba0, was synthesized and placed and routed at commit
b2879ff with `make pnr-seeds BUILD=build/pnr-104 TOP_PARAMETERS=SLOTS=104 SEEDS="1 2"`, the same
nextpnr options as the 96-slot runs (`--placer static`, every clock constrained, no allow-fail or
allow-unconstrained option). The two seeds ran side by side with the 300-frame run and other jobs.

| seed | core (50) | sdram (100) | usb (60) | pix0 (27) | pix1 (27) | result |
|---|---|---|---|---|---|---|
| 1 | 59.56 | 120.39 | 119.57 | 176.24 | 206.78 | all met, 83 minutes after synthesis |
| 2 | | | | | | still routing after 80 minutes, with about 214,000 overused wires |

```
Info: Max frequency for clock                        '$glbnet$core_clock': 59.56 MHz (PASS at 50.00 MHz)
crossings: 101 nets, 0 problems
```

| resource | 96 slots (b4f8ba0) | 104 slots | available |
|---|---:|---:|---:|
| TRELLIS_COMB (LUT4) | 55,396 | 56,029 (67.0%) | 83,640 |
| TRELLIS_FF | 33,283 | 33,783 (40.4%) | 83,640 |
| DP16KD | 125 | 161 (77.4%) | 208 |
| MULT18X18D | 102 | 102 | 156 |

The 36 more block RAMs are the third 2K-deep row of template blocks in each engine, 9 per engine as
the architecture expected. Seed 1 printed no hold or min-time violation. Its worst core path (16.79
ns, 4.03 ns logic and 12.76 ns routing) runs from a template builder into the result queue's write
record, the same path as in the 96-slot runs.

Seed 2 had placed in 16 minutes and then made little progress in routing. Its overuse fell only from
about 236,000 to 214,000 in its last 55 minutes, while seed 1's fell from 81,000 to 16,000 in the
25 minutes before it finished, so seed 2's placement is congested in a way that seed 1's is not. Only one seed of the 208-feature build has
met every clock, and the requirement of the committed seed and one other is not shown for it.
`runs/pnr-208-seed1.png` is the placement of seed 1.
