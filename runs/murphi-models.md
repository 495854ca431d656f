# Frame-buffer protocol models

We checked the pyramid store's frame-buffer protocol with two rumur models before its RTL was
written, and checked the pipeline model again after the RTL's timing fix changed the cycle
order. At commit 3b54f86, `make model` runs both, and the bridge replay model beside them (rumur 2025.02.02 from Debian, verifier built with
`gcc -O2 -mcx16`, 15 threads). Each must print "No error found" within
five minutes, or the target fails.

```
frame_buffer: 746201 states, 3557391 rules fired in 2s.
store_pipeline: 2097102 states, 13611822 rules fired in 25s.
bridge_replay: 422 states, 1292 rules fired in 0s.
```

The bridge replay model (`murphi/bridge_replay.m`) steps the bridge's transmit pointers with one I/O
register each way, one rule per CLKOUT edge. In its first form, with two bytes in flight and TXE#
high for at least two edges, it found no error for 6 bytes (422 states) and 11 bytes (1,159
states), and with single-edge TXE# pulses it found the reordering in 32 states. Because the FT232H
promises no minimum high time, the bridge now keeps one byte in flight. At commit b4f8ba0 the model
has that rule and TXE# free at every edge:

```
bridge_replay: 300 states, 1856 rules fired in 0s.
bridge_replay_6: 160 states, 976 rules fired in 0s.
```

A copy with the old rule and TXE# free finds the reordering within 114 states. Copies that judge a
byte one cycle early, drop the WR#-high gap, retire a refused byte or leave the last byte stuck
each fail.

The message model (`murphi/frame_buffer.m`) has one camera with two buffers, a writer of four
frames of two writes each that may abort any frame, the SDRAM macro as an in-order queue of three
requests, up to two controller resets at any time, the tracking pass and two template-builder hold
attempts on any frame number. A state is 167 bits. The pipeline model (`murphi/store_pipeline.m`)
steps the store one core cycle per rule, with the macro on its own clock returning responses in
any order. It has three frames, tiles of two rows of one or two parts, three row slots, a queue of
two and two resets. A state is 223 bits.

## Counterexamples

| run | result | cause | fix |
|---|---|---|---|
| frame_buffer, first version | "read of undefined value" after 13 states | the memory cell of a buffer never written was compared | test with `isundefined` first |
| frame_buffer | "announced frames out of order" after 7,209 states | frame 1 still flushing, frame 2 aborted and announced, then a reset dropped frame 1 | a flagged frame waits behind an older flushing or complete frame, and a frame lost in its flush gives way to a newer flagged one |
| frame_buffer | "one published buffer at most" after 10,671 states | frame 2 started in the free buffer while frame 1 flushed, and both became complete | a frame start takes a buffer only when no older frame flushes or waits to be published |
| frame_buffer | no error, 94,150 states (3 frames, 1 reset), then 746,201 (4 frames, 2 resets) | | |
| store_pipeline, first version | deadlock after 1,812 states | a reset started and ended between two store cycles, so a write request in the store outlived its data in the macro | model assumption: the store sees `macro_reset_active` for at least one cycle (the macro holds it for about 0.3 µs) |
| store_pipeline | "tile rows out of order" after 7,208 states | a reset between the two parts of a split row made the failed tile allocate that row again | a failed tile skips a row whose first part was issued |
| store_pipeline | no error, 189,814 states, then 948,885 with three slots and two resets | | |
| store_pipeline, after the RTL moved every decision onto the cycle's registered state | no error, 2,097,102 states | | |

## Planted faults

Each model was run once on copies with a planted fault, and every copy failed.

| model | fault | result |
|---|---|---|
| frame_buffer | a frame complete at its end without waiting for its writes | "reader sees data of another frame or misses a write" |
| frame_buffer | a reset leaves the writing frame undamaged | "reader sees data of another frame or misses a write" |
| frame_buffer | a reset does not end the outstanding read tags | deadlock |
| store_pipeline | flushing ends without waiting for the segment register | "a held segment belongs to the frame of its buffer" |
| store_pipeline | a lost frame keeps its segment register | "a held segment belongs to the frame of its buffer" |
| store_pipeline | a reset keeps the request register | deadlock |
| store_pipeline | an overrun judged on the registered table in the cycle of a publish | "announced frames out of order" after 3.8 s |
| store_pipeline | a failed tile allocates every remaining row again | "tile rows out of order" |

## Not checked

The models hold no pixel data (a buffer records the frame of its writes and how many were
issued) and no geometry. The second camera is left out, since the cameras share only the issue
arbiter. The pipeline model has no template-builder hold and no host port, and it delivers a
complete head slot in one cycle where the RTL reads it out over five or six. The hold answer's
delay in the cycle of a publish is covered by the testbench (`publish_collision`), not by a model.

## Rerun at 261335c

`make model` at 261335c, after the IMU units, trace capture and the I/O changes (none of which touch
the modelled protocols), found no error in any model:

```
frame_buffer: 746201 states, 3557391 rules fired in 1s.
store_pipeline: 2097102 states, 13611822 rules fired in 12s.
bridge_replay: 300 states, 1856 rules fired in 0s.
bridge_replay_6: 160 states, 976 rules fired in 0s.
```
