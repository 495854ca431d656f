# Frames cut before their first pixel, and the testbench's reset windows

These runs were made on the working tree based on e3fa75d, with the top-level testbench's
`cut_before_first_pixel`, `reset_windows`, `unfetched_rows` and their planted twins, the capture
testbench in `tb/video`, and the whole CI set of `tb/top`.

## Frames cut before their first pixel

A channel or pixel-clock reset that catches a frame before its first pixel has left capture's core
side leaves nothing for the builder to abort. We wrote `cut_before_first_pixel` first and ran it on
the design as it stood. It holds each frame at a window by stopping the sensor's pixel clock, and for
the two windows that last a few core cycles it releases the RESET write's last two bytes on a usb
edge and restarts the clock a set number of cycles before the request, 12 or 13 core cycles after
the release. The window hit is read from the channel's registers as the reset begins. Every frame cut
in the five windows had no header:

```
FAIL 90954.498 us: camera 1 frame 8, cut by a pixel-clock reset in the crossing FIFO window, has no header
FAIL 90967.682 us: camera 0 capture counts 7 whole and 2 aborted frames, its sensor started 14
FAIL 90968.499 us: camera 0 frame 12 reaches the host 0 times, in headers and markers
```

The front end now sends every FRAME_VALID fall as a frame end and, on its first pixel clock after a
reset, a frame end or a cut depending on FRAME_VALID. Control beats wait for the FIFO instead of being
lost while it comes out of reset. The pipeline reports start, end and cut beats in step with its
output, and the channel keeps, outside its own reset, whether the current frame's start beat was
taken. A cut of a frame not yet reached is announced with `frame_start` and `frame_abort`, and the
store announces it as dropped.

| window | pixel-clock reset, before | after | channel reset, before | after |
|---|---|---|---|---|
| exposure | no header | dropped | no header | dropped |
| frame lead | no header | dropped | no header | dropped |
| front end | no header | dropped | no header | dropped |
| crossing FIFO | no header | dropped | no header | dropped |
| core pipeline | no header | dropped | no header | dropped |

Frame_start already given to the builder (the pixel-clock reset's first two tries at the pipeline
window) was dropped before and after. The capture testbench gained three steps, a channel reset and
a pixel reset in the FRAME_VALID lead and a frame whose first pixel reaches the FIFO before it is
ready after a channel reset. On the old capture RTL all three gave no frame ("frame not announced as
an empty aborted frame"), and with the fix each is an empty aborted frame with its trigger's tag.

## Reset windows of the testbench

The testbench accepted clean, dropped or overrun for any frame within about 100 µs of any reset,
looked frame numbers up in the frames before a core reset, and accepted a dropped header of a frame
never sent. The flags now follow the specification's reset table, with 0.2 µs and 2 µs of margin
around the span of a channel or pixel-clock reset and 3 µs and 20 µs around that of a controller
reset. The planted runs were also made on a copy of the old testbench with only the plant added:

| planted run | old testbench | new testbench |
|---|---|---|
| header dropped, pixel-clock reset 3.0 µs after the last pixel | not caught | caught |
| header dropped, controller reset 45.4 µs after the last pixel | not caught | caught |
| header dropped, controller reset ending 55.4 µs before FRAME_VALID | not caught | caught |
| header dropped, pixel-clock reset ending 2.0 µs before FRAME_VALID | not caught | caught |
| dropped header after a core reset naming a frame from before it | not caught | caught |

`unfetched_rows` met a tile being issued at its second controller reset, and 15 rows that the store
had not issued were each delivered with an error. With those rows seen without their error bit the
check reported all 15:

```
tile port 1 tag 1 row 1 was not fetched when the controller reset began, but is delivered without an error
```

The whole set of `make -C tb/top ci JOBS=3` passed, 45 tests in 1022 s on a machine with a load
average of 15 to 19, so the default 900 s limit was raised to 2700 s for it. A first attempt, with
longer versions of the new tests, stopped at the default limit with 22 of 45 tests done. The 20 µs between a frame's last pixel and its
last write is argued from the store's priorities, not measured, and the lead of less than four pixel
clocks is checked only in the capture testbench.
