# Full-size frame pair in the top-level testbench

`make -C tb/top fullsize` at commit c383fe3 ran the FPGA top level in Verilator at 752x480 and 60
frames/s with 192 features per camera, every engine slot in use and conv_threshold 0, so that every
level of every feature runs to the ten-iteration cap. The first frame seeds all slots, and the first
later frame pair in which both cameras track all their features is measured. Every record was compared
with the bit-exact model.

```
camera 0 frame 2: 192 features, 192 tracked, 191 at the cap on every level, last pixel to last record at the pins 3.677 ms
camera 1 frame 2: 192 features, 189 tracked, 189 at the cap on every level, last pixel to last record at the pins 3.638 ms
simulator: 51046 core cycles/s over the tracked frames
300 frames at 833333 core cycles each: 4898 s (1.4 h)
frames: camera 0 5, camera 1 5; 6726 records, 0 mismatches; 403 builds: ok 384 slot_live 19
```

| figure | result | target |
|---|---|---|
| last pixel to last record on the bridge pins, camera 0 | 3.677 ms | 8 ms |
| last pixel to last record on the bridge pins, camera 1 | 3.638 ms | 8 ms |
| records compared with the model | 6,726, no mismatch | every record equal |
| simulator throughput | 51,046 core cycles/s | |
| 300-frame run, worked out from it | 4,898 s (1.4 h) | under four hours |

One feature of camera 0 left its tile at one level before the cap, and three features of camera 1
were lost at the border, so those records are not at the cap. The measured latency is below the
architecture's 5.1 ms chain because its tile-read step assumes the worst odd alignment on every
tile and the 140 MB/s usable rate, while the controller delivered about 175 MB/s in its own test.

The 300-frame run was not made. At 1.4 h it needs no checkpointing, and a `--threads 4` build ran
three times slower than the single-threaded model, so it stays single-threaded. The 208-feature
budget was not run at full size.
