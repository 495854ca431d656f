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
