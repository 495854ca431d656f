# Host link, dropped-frame markers and store-error positions

A second reading of the plan gave five cases that the first design got wrong or left open. The
design review (DR-13 to DR-17) describes each case and its fix. This record gives the runs that
decided them, at commit b4f8ba0.

## Cause and fix

The bridge drove a byte every cycle and replayed the last two when it saw TXE# high. A TXE# pulse
of a single edge let the FT232H take the byte behind the refused one first, and the bridge could
only flag that. It now keeps one byte in flight. The host link had a sync byte that could also occur
in a payload, so a bridge reset in the middle of a bulk write left the decoder taking payload
bytes as packets. Both directions are now COBS frames with a zero-byte delimiter, and the decoder
discards up to the next zero byte after any reset. The result queue kept one marker entry per
camera, which a long host stall used up, and it now holds one pending marker per camera outside
the ring. A store error left a slot at its position of the frame before, which gyro prediction
does not expect, and the slot now takes its prediction for the frame.

The first run of the new top-level tests failed on a fault that had been there before. A write to
tracking control's staging set right behind a COMMIT waits for the commit copy, up to 416 cycles,
but the bus master gave up on any access after 255 cycles, so the write was lost and the access
flag set:

```
FAIL 219.034 us: CONV_THRESHOLD written right behind a COMMIT (0x5002) reads 0x8, expected 0xd
FAIL 219.850 us: ERROR_FLAGS after a staging write right behind a COMMIT (0x000d) reads 0x1, expected 0x0
```

The bus master's time-out is now 1,023 cycles.

## Results

| run | before | after |
|---|---|---|
| `make -C tb/top ci` | 24 of 26 passed (`registers`, `planted_registers`) | 26 passed |
| `make -C tb/host test` | | 21 passed (15 tests, 6 planted runs) |
| bridge write rate, TXE# low (`write_rate`) | one byte per edge | 4,246 bytes in 8,490 edges, 30.00 MB/s |
| Murphi bridge model, 6 and 11 bytes, TXE# free | reordering in 32 states (old rule, TXE# free) | no error, 160 and 300 states |
| `make -C tb/top fullsize`, last pixel to last record | 3.677 ms and 3.638 ms (c383fe3) | 3.727 ms and 3.654 ms, 5,468 records, no mismatch |

The new directed tests reported these figures on seed 1:

```
build_straddle: GO up to +0.7 us after N+1's last pixel ok, from +1.5 us frame_stale; 8 publishes waited for a build's release
store_error_prediction: 6 store_error records; a model that keeps the old position differs on 2 to 4 of them
host_stall_both: camera 0: 0 1 2 3 4 [5-5, 0 flagged, 88 records not sent] [6-8, 0 flagged, 250 records not sent] 9
bridge_single_edge: 614 single-edge refusals in a direct run, the byte stream intact
```

In `host_stall_both` the marker for frame 5 is written at once into the entries still free, and
frames 6 to 8 share one marker once stale build replies have filled the queue. The host unit
testbench also saturates the flagged count at 255 and the record count at 4,095, and drives
reservations into the cycle in which an entry frees, where the marker must win.

## Not checked

No test loses a register read record in the serializer at a bridge reset. A marker that spans a
COMMIT over three or more frames gives the host only the generations of its first and last frames,
and the top-level testbench stops with a message in that case rather than following it. The
latency figures above are from the frame pair of the full-size test, and the 300-frame run has its
own record.
