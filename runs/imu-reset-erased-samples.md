# IMU reset: the samples it erases, and LAST_COUNT

These runs were made on a working tree based on bf1793d, with the top-level testbench's
`imu_reset` on seeds 1 to 5, its CI set, and the tracking-control testbench in `tb/engine`.

## The failing run

On bf1793d the top-level CI set gave 48 passed and 1 failed. `imu_reset` failed on seed 1 and
passed on seeds 2 to 5:

```
camera 0 frame 8 took the ring in the first cycle after the reset: 48 of 48 slots no_prediction
FAIL 66216.186 us: camera 0 frame 10 record 7: x rtl 9790 model 9438, ... status rtl 5 model 0
FAIL 71757.304 us: camera 0 frame 11: 1 records, the model has 49
FAIL 79768.834 us: camera 0 LAST_COUNT reads 0, its last frame has 48
```

The reset ended in the first cycle of frame 8's predictor job, which found the ring empty, as
intended. The first sample written after the reset was stamped 281,719 cycles after the trigger of
frame 8, which is 1,719 cycles after the trigger of frame 9. Frame 10 integrates from the trigger
of frame 9, so its walk found no sample at or before T0 and the chip reported every slot
`no_prediction`, as the specification's integration rules require. The RTL was right.

The testbench feeds the model's ring lazily, at each frame, with the samples stamped up to that
frame's trigger, and it empties the ring when a reset began before the frame's walk ended. The
samples stamped between the trigger of frame 8 and the reset were still waiting when the ring was
emptied at frame 8, so they were fed at frame 9, although the reset had erased them from the
chip's ring. At frame 10 the model then had a start sample before T0, the gap to the first new
sample was inside the span limit, and it predicted all 48 slots. The LAST_COUNT line follows from
the same divergence. The chip lost every slot in frame 10, its frame 11 header carried 0 records,
and LAST_COUNT read 0, while the check took the model's 48. Seeds 2 to 5 passed only because
their first new sample came before the next trigger.

## Fix

The model's ring now skips every sample whose interrupt came before a reset that was already
applied to it. The specification's reset table says which frames have no prediction after an IMU
reset. `imu_reset` holds the IMU quiet until 50 µs after the next trigger once a reset has hit a
job, so every seed meets the case, and it checks that each frame integrating from before the first
new sample has no prediction. `planted_erased_samples` runs the same test with the old feed and
must see the model predict what the chip cannot.

On the working tree, tracking control was also changed to set LAST_COUNT and PASS_CYCLES only when
an unflagged pass releases its frame, and its testbench checked that. That change was not merged,
so the release keeps the RTL that was placed and routed: LAST_COUNT is set when a frame's records
are reserved and PASS_CYCLES when the frame is released, a dropped or overrun frame included, and
the interface document now says so. The seed table below was run on the working tree with that
change, which does not touch the IMU path.

## Results

| seed | bf1793d | this tree | frames after the hit with T0 before the first new sample |
|---|---|---|---|
| 1 | failed, 50 mismatches | passed, 0 of 1,123 records differ | 2 (48 slots, all no_prediction) |
| 2 | passed | passed, 0 of 1,269 | 2 (48 slots, all no_prediction) |
| 3 | passed | passed, 0 of 1,269 | 2 (48 slots, all no_prediction) |
| 4 | passed | passed, 0 of 1,269 | 2 (48 slots, all no_prediction) |
| 5 | passed | passed, 0 of 1,561 | 2 (48 slots, all no_prediction) |

In every seed of this tree the first frame after those with live slots predicted all 48. The
planted run was caught on seeds 1 and 2 (40 of 44 reports `status rtl 5 model 0`). The top-level
CI set gave 50 passed, 0 failed in 21 min at three jobs, with `imu_reset` taking about 15 s longer
than before for its two extra frames.

The frame right after the reset's frame keeps no live slots in `imu_reset`, because the slots
lost in the reset's frame are rebuilt for the frame after next, so only that later frame checks
the rule with slots in it.
