# Place and route after the host link changes

The whole design at commit b4f8ba0 was synthesized and placed and routed by `make pnr-seeds
BUILD=build/pnr-b4f8ba0 SEEDS="1 2 3 4"` (`nextpnr-ecp5 --85k --package CABGA554 --speed 7
--placer static`, every clock constrained, no allow-fail or allow-unconstrained option). It is the
first whole-device run with the bridge input cells (RXF# and TXE# captured on the falling usb edge,
D through a 127-tap DELAYG) as well as the one-byte bridge, the COBS decoder and serializer, the
pending markers and the store-error write-back. The four seeds ran side by side with a Verilator
run and a coverage run on the same machine, and finished 35 to 55 minutes after synthesis.

## Result

| seed | core (50) | sdram (100) | usb (60) | pix0 (27) | pix1 (27) | result |
|---|---|---|---|---|---|---|
| 1 (committed) | 59.08 | 122.73 | 136.65 | 153.89 | 184.74 | all met |
| 2 | 63.14 | 123.47 | 144.51 | 175.65 | 190.15 | all met |
| 3 | 62.03 | 123.58 | 141.86 | 173.49 | 190.99 | all met |
| 4 | 61.29 | 115.27 | 138.45 | 172.74 | 169.52 | all met |

Figures are nextpnr's routed Fmax in MHz. Seed 2, which had not finished routing in the run at
c383fe3, finished this time. None of the four logs has a hold or min-time violation line. The installed
nextpnr 0.11.1 carries those messages, and nextpnr's timing report logs such a violation as an
error unless allow-fail is set (read in its source, not tried here), so every seed passed the hold
check as far as nextpnr's ECP5 timing data go.

```
Info: Max frequency for clock                        '$glbnet$core_clock': 59.08 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock              '$glbnet$sdram_clock_internal': 122.73 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock           '$glbnet$usb_clock$TRELLIS_IO_IN': 136.65 MHz (PASS at 60.00 MHz)
crossings: 101 nets, 0 problems
```

| resource | c383fe3 (seed 4) | b4f8ba0 | available |
|---|---:|---:|---:|
| TRELLIS_COMB (LUT4) | 54,469 | 55,396 (66.2%) | 83,640 |
| TRELLIS_FF | 33,163 | 33,283 (39.8%) | 83,640 |
| DP16KD | 125 | 125 | 208 |
| MULT18X18D | 102 | 102 | 156 |
| TRELLIS_IO | 101 | 101 | 365 |

The crossing check found 101 nets between clock domains (the order-error synchronizer is gone),
each ending at a synchronizer or reset synchronizer, the worst synchronizer path 1.90 ns against
its 8.33 ns bound.

The worst core path of seed 1 (16.92 ns, 2.96 ns logic and 13.97 ns routing) runs from capture 0's
camera-enable register through the frame-start decision to the clock enable of its frame-tag
register. Those of seeds 2 and 4 (about 16.3 ns) run from a template builder into the result
queue's write record, the builder reply port that still has no register slice. Both are mostly
routing across the device. The core margin on seed 1 is 18.2%, below the 23.6% of the earlier
run and below the third that out-of-context timing aims at.

## Not checked

No hold slack figure is printed, since nextpnr reports hold only when it is violated, and a planted
hold violation on this device was not tried, so it is not shown that nextpnr's ECP5 data give
nonzero hold requirements. nextpnr does not time the I/O delay of the DELAYG, so the bridge input
budget rests on the interface document's assumed figures. `runs/pnr-host-link-seed1.png` is the
placement of seed 1.
