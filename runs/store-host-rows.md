# The store's host rows on bare block RAM

The store's host rows (`host_rows`, 16 x 128) kept the FPGA wrapper's old-data emulation, because
a host read could meet the store's write of a row on one word. Two kinds of access did it. Every
access to the store's window read the memory at `bus_address[5:2]`, so polling `host_status`
during a window read read row 0 while row 0 could be arriving. And a host that read the
`host_pixels` words before `host_status` showed done could name the row being written.

The memory is now read only by `host_pixels` reads, and a `host_pixels` read that names the row
written in its cycle is held one cycle and then returns the new row. The hold is a 4-bit compare
of registered signals, and a window read writes each row once, so a read waits at most one cycle.
The instance has `OLD_DATA = 0`, and its collision check now runs in every store and top-level
test. The interface document's "Pyramid store, window 0x3" gives the rule.

Before is the tree of a8a92c7, after is the same tree with this change. The store alone, with the
FPGA wrapper, `synth_ecp5 -nowidelut -top pyramid_store` (LUT equivalents count a CCU2C as two):

| store alone | LUT4 | CCU2C | LUT equivalents | TRELLIS_FF | DP16KD |
|---|---:|---:|---:|---:|---:|
| before | 3,064 | 237 | 3,538 | 2,384 | 6 |
| after | 2,942 | 234 | 3,410 | 2,122 | 6 |

That frees 262 flip-flops and 128 LUT equivalents, the emulation's 262 and 133 less the compare.
With the change `make ci` passed its 26 checks (`runs/ci-time.md`), and the top-level CI set also
passed 52 of 52 on the 96-slot model. In both, every test ran the row memory's collision check.

The store bench has a new case, `host_collision`. It starts six window reads and reads each row's
word until the new row shows, so some reads are pending at the write of their row (32 with seed 1
at 288x320, on both cell sets). Such a read must return the new row, and every other read the old
row or the new one. A copy of the store without the hold (`make -C tb/store plants`, plant `hold`)
ends that case on the collision check:

```
plant hold: caught, store_harness.store.host_rows: read and write of word 1 in one cycle
```

The store was not placed and routed out of context with the hold, so its effect on the store's
timing is not measured.
