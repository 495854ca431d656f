# Sequenced projection

The whole design does not route, and the IMU predictor was one of the units well over its estimate.
Its projection was a pipeline of eight multipliers with fabric operand and product registers, 38- to
47-bit sums, delay lines that carried X', Y', the seed and n through 20 stages, and a copy of G and
the centre per camera. It took a position every second cycle, while an engine asks for one about
once every 1,200 cycles per camera once a pass runs. Both cameras' latched gyro sets (333 bits
each) also crossed the device to the predictor, which muxed them there.

`imu_projection` is now one sequenced datapath: one `imu_multiplier`, one 48-bit accumulator and a
32 x 18 `vio_regfile` that holds each camera's terms as multiplier operands. A fixed program of 39
products forms Z, X and Y, the reciprocal and both quotients with the model's operations and
rounding, and answers 51 cycles after taking a position. The terms are loaded one word per cycle
after the camera's frame job, which holds the frame terms for those 16 cycles. Tracking control of
camera 1 hands its latched set to camera 0's, which passes it on while the predictor selects
camera 1, so one set crosses to the predictor. The staging, committed and latched sets of the gyro
registers are unchanged. The base is e3fa75d, and every figure below comes from the change recorded
here.

## Resources

`make utilization`, whole design at 96 slots, LUT equivalents (LUT4, two per CCU2C and per LUT RAM
block). The rows below the IMU unit are taken from the same netlists by cell name.

| unit | LUT before | LUT after | FF before | FF after | multipliers before | after |
|---|---:|---:|---:|---:|---:|---:|
| IMU front end, integration, projection | 7,206 | 5,451 | 6,124 | 3,641 | 11 | 4 |
| of which the projection | 2,792 | 1,031 | 2,896 | 450 | 8 | 1 |
| of which the frame terms | 3,115 | 3,106 | 2,247 | 2,269 | 3 | 3 |
| tracking control, both copies | 1,637 | 1,935 | 2,951 | 2,948 | 0 | 0 |
| whole design | 59,268 | 57,696 | 43,048 | 40,554 | 113 | 106 |

The projection's 1,031 include its register file (10 TRELLIS_DPR16X4). Tracking control gains the
333-bit mux of the set on its way to the predictor, which the predictor no longer has. The other
units moved by a few hundred LUTs each in both directions (engines -322, builders +401) although
their RTL is unchanged, which is the spread of a whole-design synthesis. Synthesized alone, the
projection's LUTs go mostly to the term load's 15-way word select (about 190), the seed table
(about 145) and the two variable shifts, for m and for the quotient (about 155).

`make ooc UNIT=imu_predictor FREQUENCY=67`. The figures before come from a clean checkout of
e3fa75d.

| | seed 1 MHz | seed 2 MHz | logic cells | FF | multipliers |
|---|---:|---:|---:|---:|---:|
| before | 97.72 | 94.66 | 6,483 | 4,654 | 11 |
| after | 92.55 | 90.64 | 4,420 | 2,160 | 4 |

Both seeds end on the ring walk's pair stage in `imu_frame_terms`, the unit's longest path in its
earlier out-of-context record too, and stay a third above 67 MHz (89.3 MHz).

```
Info:   clk-to-q  0.46  0.46 Source frame_terms.entry_relative_TRELLIS_FF_Q_4.Q
| clock | 67.00 | 92.55 | +38.1% |
| clock | 67.00 | 90.64 | +35.3% |
```

## Unit testbench

`make -C tb/imu_math test` compares every intermediate of the sequence with the model in the cycle
its step leaves it in the accumulator or a register: u, v, Z, X + 2^15, X', Y + 2^15, Y', n, m, the
seed, m s - 2^35 + 2047 and -e, e + e2, q, q - 2^18 and both quotient sums, then the answer. It
also fails on any answer without a request.

```
terms ready after 320 cycles for one camera, 639 for the second of two; response 51 to 51 cycles after the request
PASS
planted theta rounding: caught, first as: mismatch theta: case 1 camera 0 got 4628 expected 4629
planted quotient rounding: caught, first as: mismatch P x: case 0 camera 0 got 960940976990 expected 960943074142
```

Fault M10 of the planted-fault table (`busy` set by the reset) first passed the bench: the sequence
then runs once after a reset and answers nobody, which the bench did not look at outside a
projection. With the check for answers without a request it is caught:

```
M10 caught: by 'make -C tb/imu_math run' (20 s), mismatch response without request: case 0 camera 0 got 1 expected 0
```

## Projection time at the top level

`make -C tb/top projection-time` runs 20 frames per camera at 752x480 in gyro mode with every slot
live and conv_threshold 0, on the 96-slot and the 104-slot build, and times every pass from the
store's publish. The IMU ring is full (256 entries) from the fourteenth pass on. The first wave is
the first answer to each of the four contexts of both engines of the camera.

```
camera 0 pass 15: ring 256 entries, terms ready 574, first request 106, first wave of 8 answered 1156 cycles after the publish; 190 requests, worst 634 cycles from request to answer, 53 after the first wave
38 passes: first wave answered at most 1156 cycles (23.1 us) after the publish, 1156 (23.1 us) with the ring full; worst request to answer 660 cycles, 100 after the first wave
frames: camera 0 20, camera 1 20; 7825 records compared with the model, 0 mismatches; 4538 register reads checked, 0 wrong; 588 builds: ok 483 slot_live 105
38 passes: first wave answered at most 1139 cycles (22.8 us) after the publish, 1139 (22.8 us) with the ring full; worst request to answer 645 cycles, 93 after the first wave
frames: camera 0 20, camera 1 20; 8471 records compared with the model, 0 mismatches; 4923 register reads checked, 0 wrong; 631 builds: ok 520 slot_live 111
```

| figure, worst over 19 passes per camera, cycles | 192 features | 208 features | budget |
|---|---:|---:|---:|
| first request after the publish | 106 | 114 | |
| terms ready after the publish | 600 | 593 | |
| last answer of the first wave | 1,156 | 1,139 | 2,500 |
| request to answer, first wave | 660 | 645 | |
| request to answer, after the first wave | 100 | 93 | |

The camera whose job runs second waits for the other's terms, about 300 cycles with a full ring.
The first camera's wave ends about 830 cycles after its publish with a full ring, and the second's
up to 1,156. The test fails any pass whose first wave ends after 2,500 cycles. With the limit at
800 on a four-frame run (`--set frames=4 --set wait_limit=800`, 96 slots) it failed the seven passes
above it, and it also reported that no pass found the ring full:

```
FAIL 123069.736 us: camera 0 pass 4: first wave answered 931 cycles after the publish, above 800
```

The engine's testbench at full load, 752x480, tiles 100 to 200 cycles late, two frames
(`--full-load --latency 100 --gyro-latency N`):

| prediction answered after | first frame, cycles | lane occupancy |
|---|---:|---:|
| 53 cycles | 69,256 | 88.8% |
| 104 cycles | 71,496 | 86.1% |
| 208 cycles | 74,633 | 82.6% |

## Failed and unchecked

The first top-level CI run of the change failed `imu_reset`: none of its 14 resets ended in the
cycle a predictor job took the ring. The test aimed each reset at the delay extrapolated from the
two frames before, but the delay moves by a cycle or a few from frame to frame (227,391 to
227,412 cycles after the trigger here), and the extrapolation doubled that, so it missed by -17 to
+18 cycles. The old RTL hit by chance, as the known issue on gyro-mode comparison expected of
another seed. The test now aims at the delay of the frame before and one cycle either side in
turn, and it hit on its second attempt. The frame it hit had no live slots, so its no_prediction
check held for 0 of 0 slots.

The whole design was not placed or routed with this change, so its logic-cell count and the routing
congestion are not measured here.

## CI

`make ci` on the change passed all its checks, among them the top-level set with `imu_reset` and
the planted faults with M10:

```
=== top-test: passed, 802 s
39 passed, 0 failed
planted faults: 8 caught, 0 not caught, 0 broken, 1 equivalent
ci wall time: 1747 s
ci: 24 passed, 0 failed
```
