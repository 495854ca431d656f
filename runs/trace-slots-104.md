# Trace comparison at 104 slots

These runs were made on a working tree based on 8dc3120, with the top-level testbench built at
104 slots (`make -C tb/top build SLOTS=104 JOBS=3`) and at 96 slots.

## The failing run

At 104 slots `trace_diverging` failed with 48 lines, one for each engine slot of the ring that differed, while
every frame record equalled the model's:

```
FAIL 47476.307 us: engine 0 slot 96: 37 captured entries follow no part of the model's 0, first difference at its entry 0 (ring 000081e81ed6001e00, model -)
FAIL 47476.307 us: engine 0 slot 97: 16 captured entries follow no part of the model's 0, first difference at its entry 0 (ring 000018c4109f001e10, model -)
...
FAIL 47476.307 us: engine 3 slot 15: 42 captured entries follow no part of the model's 50, first difference at its entry 0 (ring 000074c80ede0018fc, model 00002a640c1d0018fc)
trace: 4096 entries, trigger at 45 (engine 2 slot 0 level 3 iteration 10 growth 2, the feature ends lost_diverged), 48 engine slots matched the model (48 from their first event after ARM), 1794 updates rebuilt and equal, 6 next to a clamped point
frames: camera 0 5, camera 1 5; 802 records compared with the model, 0 mismatches; 15766 register reads checked, 0 wrong; 408 builds: ok 408
```

The CI tests keep the plan's 96 slots per engine on either build, so on the 104-slot build they
use camera slots 0 to 23 and 96 to 119. The chip splits a camera's slots by its own SLOTS, so
camera slots 96 to 103 sit on engine 0 as its slots 96 to 103 and camera slots 104 to 119 on
engine 1 as its slots 0 to 15. Every entry in the ring followed the specification's entry format
(camera slot = (engine mod 2) * SLOTS + slot). The testbench, however, filed the model's trace of
each feature under the engine slot given by the model's slots per engine, which is the plan's
96, so camera slot 96 became engine 1 slot 0. The model's trace of engine 0 slot 96 was therefore
empty, and engine 1's slot k (camera slot 104 + k) was compared with the model's camera slot
96 + k. The RTL and the model were right, and the records matched because they carry camera
slots.

## Fix

The trace comparison of the top-level testbench now maps a model feature to its engine slot with
the build's SLOTS, as the harness already does for tile reads. Its figure line also gives the
highest engine slot that matched. Nothing in the RTL, the model or the interface document
changed.

`make -C tb/top fullrun SLOTS=104` (test `fullrun208`) could not meet the fault, because it runs
only when its plan's 104 slots equal the build's, so both splits agreed there before the fix.

The trace unit bench numbered its ports' camera-wide slots with a fixed 96. It now takes SLOTS
(`make -C tb/trace run SLOTS=104`), although trace capture itself never sees the slot count,
because every engine sends its own slot.

## Results

| run | before | after |
|---|---|---|
| `trace_diverging`, 104 slots | failed, 48 engine slots differ, 48 matched | passed, 96 engine slots matched, highest engine slot 103, 3,298 updates rebuilt and equal |
| `trace_diverging`, 96 slots (`make -C tb/top run-test TEST=trace_diverging`) | | passed, 96 engine slots matched, highest engine slot 23, 3,300 updates rebuilt and equal |
| `make -C tb/top ci SLOTS=104 JOBS=3` | 51 passed, 1 failed (record of the 8dc3120 change) | 54 passed, 0 failed in 862 s, `planted_store_error` and `planted_collision` caught |
| `make trace-test` (96 slots) | | passed on both cell sets, eight plants caught |
| `make -C tb/trace run plants SLOTS=104` | | passed on both cell sets, eight plants caught |

The planted ring of `trace_diverging` (one point moved by 1/256 pixel) still fails the comparison
at both builds, since the test passes only when it does.

## Not covered

These runs were made before the 104-slot build became the default. Since then the testbench's
plan takes the build's slots per engine, so the CI set at 104 slots no longer splits a camera's
slots differently from the chip, and the fix keeps the comparison right for a plan that does.
Which engine slots from 96 to 103 the CI set's trace rings hold on that tree was not counted here,
and the 300-frame run at 208 features was not made when this record was written.
