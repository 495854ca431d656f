# Full-length run, 300 frames per camera

`make -C tb/top fullrun` runs the FPGA top level in Verilator at 752x480 and 60 frames/s for 300
frames on both cameras, with 192 features per camera and conv_threshold 0, so every level of every
feature runs to the ten-iteration cap. The host rebuilds every slot it loses, on the next frame
that allows it. Camera 1's pixel clock stops for 300 µs half-way through the readout of its
frame 150. Every record of both cameras is compared with the bit-exact model, and the latency from
each tracked frame's last pixel to its last record at the bridge pins is measured.

## First run: the load was not held

The first run, at commit 6e23914, passed its checks but did not stay at worst-case load. It sent
36,407 records over 300 frames, about 54 features per frame and camera, with a mean latency of
0.85 ms. A slot lost in the pass of frame N got a rebuild naming N, which the chip refused as
`slot_live` because the slot was still live in that pass, and the testbench then never built it
again (330 such replies). The testbench now frees the slot on that reply, so the next frame
rebuilds it.

## Second run

Commit 0850e92, 4,465 s on one core with place and route sharing the machine:

```
camera 0: 301 frames, 56820 records, 300 tracked frames measured, fewest features 180, 300 with 90% of features at the cap, latency mean 3.484 ms, worst 3.740 ms (frame 133)
camera 1: 301 frames, 56596 records, 299 tracked frames measured, fewest features 180, 299 with 90% of features at the cap, latency mean 3.529 ms, worst 3.741 ms (frame 1)
camera 1 frame 150 dropped by the stopped pixel clock
capture frames whole/aborted: camera 0 301/0 of 301 started camera 1 300/1 of 301 started
frames: camera 0 301, camera 1 301; 145902 records, 0 mismatches; 4785 builds: ok 2578 slot_live 2207
5034.77 ms simulated, 251736885 core cycles in 4465.1 s (56379 core cycles/s)
passed
```

The count of 145,902 in the summary line is every record the host received. It includes 27,701
register read answers, which the testbench of that commit did not compare, so the records compared with the
model are the 56,820 and 56,596 of the two cameras and the 4,785 build replies. Likewise the
first run's 36,407 includes its register reads.

| figure | first run | second run | target |
|---|---|---|---|
| records compared with the model | not separated from the register reads | 118,201, no mismatch | every record equal |
| fewest features in a tracked frame | not measured | 180 of 192 | worst-case load |
| worst latency, last pixel to last record | 3.741 ms | 3.741 ms | 8 ms |
| mean latency | 0.85 ms | 3.48 and 3.53 ms | |
| run time | | 74 min | under four hours |

Frame 150 of camera 1 was flagged dropped, camera 1 resumed with frame 151, and camera 0 was not
touched. The 2,207 `slot_live` replies are the first rebuild attempt of every lost slot, and each
such slot was built on the following frame.

## Not checked

The run uses prediction mode hold, since the IMU front end is not built, and 96 slots per
engine. The trace trigger on a diverging feature that the requirements name for the full-length
runs is not part of it, because trace capture is not built. The testbench end waited 3 ms after the
last readout in this build, which was enough at 192 features; it waits 8 ms since b2879ff.

## Gyro-mode run with a trace trigger

The run now predicts every frame in gyro mode from samples that reach the chip through the IMU pins.
The testbench IMU sends the scene's gyro samples, with bias and noise, on its own 1 kHz oscillator,
and the chip stamps, integrates and projects them. A trace trigger on a feature whose error has
grown three times is armed a third of the way in, and the 4,096 captured entries are compared with
the model's iterations. The run fails on any mismatch, fewer than 300 measured frames per camera,
a header count that differs from its records, a frame with fewer than 90% of its features at the
cap, or a latency above 8 ms.

Commit c2f90a1, 4,740 s on one core with place and route, coverage and CI runs sharing the machine:

```
trace: 4096 entries, trigger at 33 (engine 2 slot 1 level 3 iteration 4 growth 3, the feature ends tracked), 102 engine slots matched the model (102 from their first event after ARM), 3630 updates rebuilt and equal, 0 next to a clamped point
camera 0: 303 frames, 57181 records, 302 tracked frames measured, fewest features 177, latency mean 3.477 ms, worst 3.725 ms (frame 133)
camera 1: 303 frames, 56966 records, 301 tracked frames measured, fewest features 179, latency mean 3.522 ms, worst 3.753 ms (frame 1)
111301 tracked features against the scene's ground truth: 30.13% within 0.1 px, mean error 1.572 px
camera 1 frame 150 dropped by the stopped pixel clock, frame 151 tracks 184 of 189 features with the gyro integrated across the gap
frames: camera 0 303, camera 1 303; 119006 records compared with the model, 0 mismatches; 40473 register reads checked, 0 wrong; 4859 builds: ok 2619 slot_live 2240
IMU: 5078 interrupts, 5078 records, 0 lost, stamps 0.04 to 0.04 us after the interrupt, 5049 samples to the model, 1 set-ups, 0 transfers cut
fullrun: passed (4740.0 s)
```

The share within 0.1 px of the scene's ground truth is 30.13%, far below the model's 98.0%,
because this host rebuilds a slot only when it is lost. The model's accuracy run also rebuilds a
tracked slot whose template has worn by 0.2 px, and without such rebuilds the model gives a
similar share (known issue "Rebuilding a tracked slot costs a frame"). The traced feature's error
grew three times and it then converged, so the trigger caught a diverging iteration run, not a
feature lost as diverged; the top-level test `trace_diverging` covers a feature that is lost.

The run was repeated at a48b4fe, after trace capture's FIFOs moved into block RAM, and gave the same
records, latencies and trace, in 4,980 s:

```
trace: 4096 entries, trigger at 33 (engine 2 slot 1 level 3 iteration 4 growth 3, the feature ends tracked), 102 engine slots matched the model (102 from their first event after ARM), 3630 updates rebuilt and equal, 0 next to a clamped point
camera 0: 303 frames, 57181 records, 302 tracked frames measured, fewest features 177, latency mean 3.477 ms, worst 3.725 ms (frame 133)
camera 1: 303 frames, 56966 records, 301 tracked frames measured, fewest features 179, latency mean 3.522 ms, worst 3.753 ms (frame 1)
111301 tracked features against the scene's ground truth: 30.13% within 0.1 px, mean error 1.572 px
camera 1 frame 150 dropped by the stopped pixel clock, frame 151 tracks 184 of 189 features with the gyro integrated across the gap
frames: camera 0 303, camera 1 303; 119006 records compared with the model, 0 mismatches; 40473 register reads checked, 0 wrong; 4859 builds: ok 2619 slot_live 2240
IMU: 5078 interrupts, 5078 records, 0 lost, stamps 0.04 to 0.04 us after the interrupt, 5049 samples to the model, 1 set-ups, 0 transfers cut
fullrun: passed (4980.5 s)
```

| figure | 0850e92 (host mode) | a48b4fe (gyro mode) | target |
|---|---|---|---|
| records compared with the model | 118,201, no mismatch | 119,006, no mismatch | every record equal |
| frames measured per camera | 300 and 299 | 302 and 301 | 300 |
| fewest features in a tracked frame | 180 of 192 | 177 of 192 | worst-case load |
| worst latency, last pixel to last record | 3.741 ms | 3.753 ms | 8 ms |
| IMU stamps after their interrupt | | 0.04 µs | 20 µs |
| run time | 74 min | 83 min | |

The stricter checks make the run fail when a frame has fewer than 90% of its features at the cap,
so every measured frame held that load. The first frame after the reconfiguration is not measured.

## Worn templates rebuilt between passes

The runs above rebuilt a slot only when it was lost, so 30.13% of their tracked features lay within
0.1 px of ground truth. A build of a slot tracked in the named frame's pass now waits until the
slot's record has left its engine, so the host can refresh a template without losing a frame. The
run's host now follows the model's accuracy policy (`vio::rebuild_due`): once a frame's records are
in, every tracked slot whose template would wear beyond 0.2 px by the next trigger is rebuilt on
that frame at its tracked position, unless it lies within 12 px of a border. Lost slots are rebuilt
on the frame of their loss, where the chip used to refuse that build.

The working tree of that change, based on e3fa75d, 6,161 s on one core with other CI runs
sharing the machine:

```
trace: 4096 entries, trigger at 52 (engine 2 slot 2 level 3 iteration 4 growth 3, the feature ends tracked), 96 engine slots matched the model (96 from their first event after ARM), 3639 updates rebuilt and equal, 0 next to a clamped point
camera 0: 303 frames, 58287 records, 302 tracked frames measured, fewest features 192, latency mean 3.570 ms, worst 3.777 ms (frame 11)
camera 1: 303 frames, 58095 records, 301 tracked frames measured, fewest features 192, latency mean 3.623 ms, worst 3.781 ms (frame 9)
113556 tracked features against the scene's ground truth: 97.82% within 0.1 px, mean error 0.046 px; 26455 worn templates rebuilt at 0.20 px
camera 1 frame 150 dropped by the stopped pixel clock, frame 151 tracks 186 of 192 features with the gyro integrated across the gap
frames: camera 0 303, camera 1 303; 145441 records compared with the model, 0 mismatches; 299389 register reads checked, 0 wrong; 29059 builds: ok 29059
IMU: 5078 interrupts, 5078 records, 0 lost, stamps 0.04 to 0.04 us after the interrupt, 5049 samples to the model, 1 set-ups, 0 transfers cut
fullrun: passed (6161.0 s)
```

| figure | a48b4fe | now | target |
|---|---|---|---|
| tracked features within 0.1 px of ground truth | 30.13% of 111,301 | 97.82% of 113,556 | 90% (the model's 97.88% capped, 97.82% in gyro mode) |
| records compared with the model | 119,006, no mismatch | 145,441, no mismatch | every record equal |
| fewest features in a measured frame | 177 of 192 | 192 of 192 | worst-case load |
| worst latency, last pixel to last record | 3.753 ms | 3.781 ms | 8 ms |
| builds | 4,859 (2,240 `slot_live`) | 29,059, all ok | |
| run time | 83 min | 103 min | |

Every measured frame held 192 features with at least 90% of them at the cap, so the load checks
passed as before. The mean latency rose from 3.48 and 3.52 ms to 3.57 and 3.62 ms, since every
frame now carries all 192 features and the builders read about 100 windows per frame pair. The model
figures come from `make -C model accuracy` on the same tree (`runs/model-accuracy.md`), whose scene
is the same but whose host seeds features, predicts and picks corners in its own way, so the two
shares are not expected to agree to the record. The 299,389 register reads are mostly the host's
BUILD_STATUS polls ahead of each GO.

## The release RTL

The same run on the RTL of c85a03f, with the old-data emulation dropped, the sequenced projection,
the engine links, the LUT RAM packers, the multiplier cells and the review fixes all in, 7,970 s on
one core beside other runs:

```
camera 0: 303 frames, 58287 records, 302 tracked frames measured, fewest features 192, latency mean 3.570 ms, worst 3.775 ms (frame 11)
camera 1: 303 frames, 58095 records, 301 tracked frames measured, fewest features 192, latency mean 3.623 ms, worst 3.781 ms (frame 9)
113556 tracked features against the scene's ground truth: 97.82% within 0.1 px, mean error 0.046 px; 26455 worn templates rebuilt at 0.20 px
camera 1 frame 150 dropped by the stopped pixel clock, frame 151 tracks 186 of 192 features with the gyro integrated across the gap
frames: camera 0 303, camera 1 303; 145441 records compared with the model, 0 mismatches; 299308 register reads checked, 0 wrong; 29059 builds: ok 29059
IMU: 5078 interrupts, 5078 records, 0 lost, stamps t+2 to t+2 for the edge that sampled the interrupt, 5049 samples to the model, 1 set-ups, 0 transfers cut
fullrun: passed (7969.8 s)
```

Every record, latency and accuracy figure equals that of the build-rule change's own tree, as it
must when each change is bit-exact with the model and the timing of records is unchanged to the
microsecond. The trace trigger came at entry 48 instead of 52, and 81 fewer register reads were
checked, because the engines' trace links and the IMU stamp check move events and polls by a few
cycles.

## Load check and the 208-feature run

The load check of the runs above compared the features at the cap with the features each frame
carried, and the fewest features per frame was printed but never judged. A run that carried 54
features per frame, as the first run did, would therefore have passed. The check now holds every
measured frame (every frame but each camera's seeding frame and the stopped one) against the
planned features per camera. It fails when a frame carries fewer, or when fewer than 90% of the
planned features run to the cap on every level. The frame after the stopped pixel clock is also
held to its own bound. Its prediction spans two frame periods, so it must track at least 90% of
the planned features (`resume_share`). A frame with no features after the seeding frame now fails
instead of being skipped. The figures name the fewest features and the fewest capped features of
each camera with their frames, and the figures file holds every line that the test prints,
including the trace lines and the verdict, so it can be pasted whole.

`make -C tb/top fullrun SLOTS=104` (or `make -C tb/top fullrun-208`) runs the test `fullrun208` on
the 104-slot build with 208 features per camera. Its scene,
`tests/cases/accuracy_752x480_208.scene`, is the accuracy scene with 208 features and a divergence
limit of 6, and the trace trigger's growth count is set to the same limit. The iteration that
triggers capture is then the one at which the engine gives its feature up, so the traced feature
must be reported lost as diverged by the chip and by the model. The 192-feature test `fullrun` keeps
its scene without a limit and its trigger at a growth of 3. In the model's capped accuracy run at
208 features the limit ends 1,116 of 124,800 slot-frames as diverged (`runs/model-accuracy-208.md`).

A short run of four frames at 104 slots, on the working tree based on a8a92c7
(`make -C tb/top fullrun SLOTS=104 FULLRUN_FRAMES=4`, 123 s), gives its figures file:

```
trace: 4096 entries, trigger at 2274 (engine 3 slot 14 level 3 iteration 7 growth 6, the feature ends lost_diverged), 97 engine slots matched the model (97 from their first event after ARM), 3637 updates rebuilt and equal, 0 next to a clamped point
traced feature: camera 1 slot 118 frame 1, status 2 from the chip, 2 from the model, divergence limit 6
camera 0: 7 frames, 1255 records, 6 tracked frames measured, fewest features 208 of 208 (frame 1), fewest at the cap on every level 201 (frame 4), latency mean 3.522 ms, worst 4.171 ms (frame 1)
camera 1: 7 frames, 1047 records, 5 tracked frames measured, fewest features 208 of 208 (frame 1), fewest at the cap on every level 203 (frame 3), latency mean 3.811 ms, worst 4.084 ms (frame 1)
2254 tracked features against the scene's ground truth: 97.96% within 0.1 px, mean error 0.037 px; 600 worn templates rebuilt at 0.20 px
camera 1 frame 2 dropped by the stopped pixel clock, frame 3 tracks 203 of 208 features with the gyro integrated across the gap
99 s of simulation, 7280677 core cycles
capture frames whole/aborted: camera 0 7/0 of 7 started camera 1 6/1 of 7 started
frames: camera 0 7, camera 1 7; 3352 records compared with the model, 0 mismatches; 24752 register reads checked, 0 wrong; 1050 builds: ok 1050
IMU: 145 interrupts, 145 records, 0 lost, stamps t+2 to t+2 for the edge that sampled the interrupt, 116 samples to the model, 1 set-ups, 0 transfers cut
145.63 ms simulated, 7281377 core cycles in 122.8 s (59307 core cycles/s)
fullrun208: passed (122.8 s)
```

The load check was seen to fail on a planted input. `--set plant_features=200` builds only 200 of
the 208 slots per camera while the plan stays at 208, and a two-frame run fails on every measured
frame, although at least 193 features of each frame ran to the cap:

```
camera 0: 5 frames, 805 records, 4 tracked frames measured, fewest features 200 of 208 (frame 1), fewest at the cap on every level 193 (frame 4), latency mean 3.099 ms, worst 3.937 ms (frame 3)
FAIL 112280.924 us: camera 0 frame 1 carries 200 features, the plan has 208
...
FAIL 112280.924 us: camera 1 frame 4 carries 200 features, the plan has 208
fullrun208: failed (97.0 s)
```

The traced-feature check was seen to fail as well. With `--set growth=3` the trigger stays at a
growth of 3 while the scene's limit is 6, and the two-frame run traces a feature that ends tracked:

```
trace: 4096 entries, trigger at 381 (engine 0 slot 5 level 3 iteration 4 growth 3, the feature ends tracked), 96 engine slots matched the model (96 from their first event after ARM), 3638 updates rebuilt and equal, 0 next to a clamped point
traced feature: camera 0 slot 5 frame 1, status 0 from the chip, 0 from the model, divergence limit 6
FAIL 112280.924 us: the traced feature, camera 0 slot 5 frame 1, is not reported lost as diverged
fullrun208: failed (83.3 s)
```

The 192-feature test passes the stricter checks in a four-frame run on the 96-slot build
(`make -C tb/top fullrun FULLRUN_FRAMES=4`, 143 s):

```
camera 0: 7 frames, 1159 records, 6 tracked frames measured, fewest features 192 of 192 (frame 1), fewest at the cap on every level 187 (frame 4), latency mean 3.132 ms, worst 3.682 ms (frame 1)
camera 1: 7 frames, 967 records, 5 tracked frames measured, fewest features 192 of 192 (frame 1), fewest at the cap on every level 186 (frame 4), latency mean 3.519 ms, worst 3.760 ms (frame 1)
frames: camera 0 7, camera 1 7; 3097 records compared with the model, 0 mismatches; 23891 register reads checked, 0 wrong; 971 builds: ok 971
fullrun: passed (142.9 s)
```

| check | before | now |
|---|---|---|
| features per measured frame | printed only | at least the planned 192 or 208 |
| features at the cap on every level | 90% of the features carried | 90% of the planned features, fewest printed |
| frame after the stopped clock | as any other frame | also 90% of the planned features tracked |
| frame with no features | skipped | fails |
| trace trigger at 208 features | | growth 6 with divergence limit 6, traced feature reported lost as diverged |
| figures file | figures and failures | every printed line with the verdict |

Neither 300-frame run was made with these checks. The one at 208 features is
`make -C tb/top fullrun SLOTS=104`, and from the short run's 59,000 core cycles per second it
should take two to three hours on one core. The short runs show every record equal to the model
over four frames only, and the frame after the stopped clock there is the third frame of the run,
not frame 151.

## 300 frames at 208 features per camera

`make -C tb/top fullrun` on f569847, the 104-slot build with every unit and 208 features per
camera, in gyro mode with every feature at the cap, camera 1's pixel clock stopped in frame 150
and the trace trigger at the scene's divergence limit. It passed in 4,735 s with this figures
file, pasted whole:

```
trace: 4096 entries, trigger at 1476 (engine 3 slot 9 level 3 iteration 7 growth 6, the feature ends lost_diverged), 102 engine slots matched the model (102 from their first event after ARM), 3631 updates rebuilt and equal, 0 next to a clamped point
traced feature: camera 1 slot 113 frame 100, status 2 from the chip, 2 from the model, divergence limit 6
camera 0: 303 frames, 63119 records, 302 tracked frames measured, fewest features 208 of 208 (frame 1), fewest at the cap on every level 192 (frame 162), latency mean 3.991 ms, worst 4.196 ms (frame 132)
camera 1: 303 frames, 62911 records, 301 tracked frames measured, fewest features 208 of 208 (frame 1), fewest at the cap on every level 188 (frame 82), latency mean 3.971 ms, worst 4.170 ms (frame 202)
122359 tracked features against the scene's ground truth: 97.98% within 0.1 px, mean error 0.039 px; 28201 worn templates rebuilt at 0.20 px
camera 1 frame 150 dropped by the stopped pixel clock, frame 151 tracks 200 of 208 features with the gyro integrated across the gap
4705 s of simulation, 253947158 core cycles
capture frames whole/aborted: camera 0 303/0 of 303 started camera 1 302/1 of 303 started
frames: camera 0 303, camera 1 303; 157712 records compared with the model, 0 mismatches; 325525 register reads checked, 0 wrong; 31682 builds: ok 31682
IMU: 5077 interrupts, 5077 records, 0 lost, stamps t+2 to t+2 for the edge that sampled the interrupt, 5049 samples to the model, 1 set-ups, 0 transfers cut
5078.89 ms simulated, 253947857 core cycles in 4734.6 s (53637 core cycles/s)
fullrun208: passed (4734.6 s)
```

| figure | 192 features (c85a03f) | 208 features (f569847) | target |
|---|---|---|---|
| records compared with the model | 145,441, no mismatch | 157,712, no mismatch | every record equal |
| worst latency, last pixel to last record at the pins | 3.781 ms | 4.196 ms | 8 ms |
| fewest features per measured frame | 192 of 192 | 208 of 208 | the planned count |
| fewest features at the cap on every level | | 188 (90.4%) | 90% of the planned count |
| tracked features within 0.1 px of ground truth | 97.82% | 97.98% | 90% |
| frame after the stopped clock | 186 of 192 tracked | 200 of 208 tracked | 90% of the planned count |
| traced feature | ends tracked (no limit) | lost as diverged in chip and model | a lost feature |

The traced feature is camera 1's slot 113 in frame 100, whose error grew six times in a row at
level 3. Chip and model both report it with status 2, and the ring's 4,096 entries match the
model's trace for all 102 engine slots they hold. The model's own accuracy run at 208 features
gives 97.77% at the cap and 97.84% with the fixed-point gyro prediction
(`runs/model-accuracy-208.md`); the RTL run's 97.98% is over its own scene and rebuild schedule.

The same test was also run on the release 1.0 RTL (a8a92c7) with this testbench at 104 slots,
before the changes of the 104-slot build, and passed with the same counts (157,712 records, no
mismatch, the same traced feature) and a worst latency of 4.196 ms, 4.167 ms for camera 1; the two
runs' records were not compared with each other. The 300-frame run at 192 features was not repeated with the
stricter load check.

## Release 1.2

The RTL of 1b61a29 changes the I2C master, LED 3, the lock-loss reset and the ASIC top's bridge
registers, none of which the tracking path uses. `make -C tb/top fullrun` ran on a clean clone of a
commit with that RTL (the same synthesized netlist, `runs/pnr-release-1.2.md`) and the release 1.1
testbench of this test, in 3,842 s. Its figures file equals that of f569847 line for line except
the simulation times and the trace line, which the testbench now ends with the highest engine slot
in the ring (27 of 104):

```
camera 0: 303 frames, 63119 records, 302 tracked frames measured, fewest features 208 of 208 (frame 1), fewest at the cap on every level 192 (frame 162), latency mean 3.991 ms, worst 4.196 ms (frame 132)
camera 1: 303 frames, 62911 records, 301 tracked frames measured, fewest features 208 of 208 (frame 1), fewest at the cap on every level 188 (frame 82), latency mean 3.971 ms, worst 4.170 ms (frame 202)
122359 tracked features against the scene's ground truth: 97.98% within 0.1 px, mean error 0.039 px; 28201 worn templates rebuilt at 0.20 px
frames: camera 0 303, camera 1 303; 157712 records compared with the model, 0 mismatches; 325525 register reads checked, 0 wrong; 31682 builds: ok 31682
5078.89 ms simulated, 253947857 core cycles in 3842.4 s (66092 core cycles/s)
fullrun208: passed (3842.4 s)
```

The frame pair at 752x480 (`runs/fullsize-208.md`) was not run again.
