# Old-data emulation only where it is needed

The FPGA `vio_sram_dp` kept the ASIC macro's old-data rule on every memory. DP16KD leaves a read of
the word written in the same cycle undefined, so Yosys delays each write by a cycle and bypasses it
to the read port, about 157 flip-flops and 88 LUTs on a 2048 x 72 memory. Most memories never need
it. The wrapper now takes a parameter `OLD_DATA`, and an instance with `OLD_DATA = 0` carries the
`no_rw_check` memory attribute, which lets Yosys map it to bare block RAM. Both wrappers end any
simulation in which such an instance reads the word it writes, so every unit and top-level test
checks each instance's claim. The specification's "Memory macros" gives the rule of every instance.

Two memories did collide and were changed first. The engine lanes read the template port on every
even phase, so an idle context kept reading the rows of its last slot while the builder could
rewrite them. Template rows are now read only for a valid turn or a chosen next turn. Trace
capture's host readout could load the entry being written, and such an access now waits one cycle.
Its first version fed the address comparison into every register access, which put the trigger
logic behind it and cost trace capture 2 MHz out of context (87.80 MHz at seed 1). The hold now
acts only on the ring read and the answer.

Before is the tree of e3fa75d, after is the same tree with this change. Flattened figures from
`make utilization` (LUT equivalents count a CCU2C and a DPR16X4 as two):

| unit | LUT before | LUT after | FF before | FF after | EBR |
|---|---:|---:|---:|---:|---:|
| tracking engine (4) | 30,655 | 29,713 | 18,613 | 17,140 | 92 |
| trace capture | 1,499 | 1,830 | 1,281 | 587 | 24 |
| whole design | 59,268 | 57,306 | 43,048 | 39,743 | 152 |

```
before:  45306 LUT4   6085 CCU2C   896 TRELLIS_DPR16X4   43048 TRELLIS_FF   152 DP16KD
after:   43342 LUT4   6086 CCU2C   896 TRELLIS_DPR16X4   39743 TRELLIS_FF   152 DP16KD
```

Only the totals are firm. The script gives cells to units by name, and after flattening many cells
are named after whatever net they drive, so the unit figures move between runs of the same RTL. An
earlier synthesis of this change, which differed only in trace capture's hold logic, gave the
engines 28,922 LUTs and 16,729 flip-flops and trace capture 1,218 and 514, with the same flip-flop
total, and units whose RTL did not change moved by up to 1,000 LUTs. The units alone, out of
context at 67 MHz (`make ooc UNIT=...`), give the firm per-unit figures, placed logic cells and
flip-flops:

| unit | seed | MHz before | MHz after | logic cells | FF |
|---|---|---:|---:|---|---|
| tracking engine, 96 slots | 1 | 89.21 | 90.56 | 8,765 to 8,465 | 4,671 to 4,160 |
| trace capture | 1 | 90.06 | 92.98 | 1,613 to 1,394 | 1,290 to 540 |
| trace capture | 2 | 89.11 | 93.04 | | |

Trace capture's longest path is now a FIFO's DP16KD output into the ring's write data. The flat-field
sums, the store's host rows and the IMU ring keep the emulation, since their ports can meet on a
word. Bit-exactness held: the engine bench gave the same full-load pass as before (61,976 cycles
with tiles at once, 70,088 with slow tiles), the top-level CI set passed 39 of 39, and `make ci`
passed its 24 checks in 1,209 s with three at a time. The whole design has not been placed and
routed with this change.

## The read-write check

An `OLD_DATA = 0` instance stops the simulation with `$fatal`, exit status 1 in Verilator and in
Icarus. The plants that show it:

| plant | check | result |
|---|---|---|
| lanes with the earlier template read schedule | `tb/engine` `--rebuild-idle`, plant `template-read` | caught, `template_bank[0].bank_memory: read and write of word 3 in one cycle` |
| trace readout without the hold | `tb/trace` readout test, plant `ring_hold` | caught, `unit.buffer: read and write of word 17 in one cycle` |
| hold for READ_INDEX only (by hand) | `tb/trace` readout test | caught at word 67, the DATA2 pre-read |
| trace FIFO pops in its push cycle | `tb/trace`, plant `same_cycle_read` | caught, `engines[2].fifo` |
| line buffer written at the column it reads | `tb/top` smoke test, `planted_collision` | caught, the test process ends with exit 1 |
| wrapper without `no_rw_check` (by hand) | `make cell-inference` | failed, 173 TRELLIS_FF and 96 LUT4 beside the 9 DP16KD |

On the earlier read schedule, with the check turned into a message, the engine bench's rebuild met
the lanes' reads 10 times in its 16 rounds and once during the first builds, and every record still
equalled the model, since the old word went to no valid turn. The same schedule gave no collision
in the top-level `tracking` and `random_writes` tests, so the top-level plant uses the line buffer.
Against e3fa75d's trace capture the readout test fails without any check, because both reads return
the entry's old contents.
