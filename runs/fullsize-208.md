# Frame pair at 208 features per camera

`make -C tb/top fullsize-208` at commit b2879ff builds vio_top with SLOTS=104 into its own folder
and runs the full-size frame pair of `runs/fullsize-frame-pair.md` with every one of the 208 slots
of each camera in use and conv_threshold 0, so every level of every feature runs to the cap.

```
camera 0 frame 2: 208 features, 208 tracked, 207 at the cap on every level, last pixel to last record at the pins 4.139 ms
camera 1 frame 2: 208 features, 205 tracked, 205 at the cap on every level, last pixel to last record at the pins 4.060 ms
frames: camera 0 5, camera 1 5; 5988 records, 0 mismatches; 443 builds: ok 424 slot_live 19
```

| figure | 192 features (b4f8ba0) | 208 features | target |
|---|---|---|---|
| last pixel to last record, camera 0 | 3.727 ms | 4.139 ms | 8 ms |
| last pixel to last record, camera 1 | 3.654 ms | 4.060 ms | 8 ms |
| records compared with the model | 5,468, no mismatch | 5,988, no mismatch | every record equal |

The first run of the test failed after its measurement. It reported camera 1's last frame missing
and builds unanswered, because the testbench stopped 3 ms after the last readout while the last
pass at 208 features takes longer than that. With 30 ms more simulated time every record arrived
and matched. The testbench now waits the 8 ms latency limit after the last readout in every test.

The 300-frame run was then made at 192 features only.

## With every unit, on the 104-slot product build

`make -C tb/top fullsize-208` on f569847, with the IMU units, trace capture, the tile buffers in
block RAM and the registered reservation:

```
camera 0 frame 4: 208 features, 203 tracked, 203 at the cap on every level, last pixel to last record at the pins 3.026 ms
camera 1 frame 4: 208 features, 202 tracked, 202 at the cap on every level, last pixel to last record at the pins 3.117 ms
capture frames whole/aborted: camera 0 5/0 of 5 started camera 1 5/0 of 5 started
frames: camera 0 5, camera 1 5; 2109 records compared with the model, 0 mismatches; 3953 register reads checked, 0 wrong; 435 builds: ok 435
IMU: 106 interrupts, 106 records, 0 lost, stamps t+2 to t+2 for the edge that sampled the interrupt, 83 samples to the model, 1 set-ups, 0 transfers cut
106.42 ms simulated, 5320396 core cycles in 137.8 s (38611 core cycles/s)
fullsize208: passed (137.8 s)
```

| figure | b2879ff | f569847 | target |
|---|---|---|---|
| last pixel to last record, camera 0 | 4.139 ms | 3.026 ms | 8 ms |
| last pixel to last record, camera 1 | 4.060 ms | 3.117 ms | 8 ms |
| records compared with the model | 5,988, no mismatch | 2,109, no mismatch | every record equal |

The frame-pair test has changed since b2879ff. It now measures frame 4 rather than frame 2 and
compares 2,109 records, so the two columns are not the same measurement, and the cause of the
shorter latency was not separated out. The 300-frame run at 208 features is in `runs/fullrun.md`.
