# Engine links to trace capture and the result queue

The router's congestion map put 28% of the overuse in the centre of the device, where the four
engines sent 77-bit trace events into trace capture and 81-bit records, with their valid and
ready, into the result queue. Each engine now keeps its events and records in buffers of its own
and sends them over narrow links: four 18-bit beats per trace event and four 19-bit beats per
record, so about 46 wires per engine cross the device where 160 did. Trace capture lost its four
64-entry block-RAM FIFOs, since a held event per engine is all it needs once the engines buffer at
their end. The bounds and sizes are derived in the specification's "Capture never stalls an engine"
and "Record links".

All figures below are from the working tree on e3fa75d with the links, against e3fa75d itself.

## Utilization

`make utilization` (LUT4 one, CCU2C and 16x4 LUT RAM two each):

| unit | LUTs before | after | FFs before | after | EBR before | after |
|---|---:|---:|---:|---:|---:|---:|
| tracking engine, 4 copies | 30,655 | 31,476 | 18,613 | 18,400 | 92 | 92 |
| trace capture | 1,499 | 950 | 1,281 | 797 | 24 | 16 |
| host group (result queue, record slices or receivers, host interface) | 1,922 | 1,915 | 1,902 | 1,927 | 4 | 4 |
| total | 59,268 | 59,459 | 43,048 | 42,275 | 152 | 144 |

Within the host group the result queue and its record path went from 1,495 LUTs and 1,562 FFs
(queue and slices) to 1,510 LUTs and 1,588 FFs (queue and receivers), by the LUT4 plus carry
count of the specification's resource table. Units that this change does not touch moved by up to
215 LUTs between this synthesis and the one before (template builders 3,748 to 3,533, capture
1,735 to 1,606), so the engines' 821 LUTs more carry about that much noise. Their LUT RAM grew by
37 blocks each (trace buffer 18, record buffer 19), which the utilization count weighs as 74 LUTs.

Packed by nextpnr (`--pack-only`, the step of `make pack-check`), the whole design takes more
logic cells and fewer flip-flops and block RAMs:

| resource | before | after |
|---|---:|---:|
| TRELLIS_COMB | 66,656 (79.7%) | 67,359 (80.5%) |
| TRELLIS_FF | 42,910 | 42,137 |
| DP16KD | 152 | 144 |

The engines' buffers add LUT RAM and beat multiplexers (about 450 cells an engine out of context,
below, some of which the whole design shares with the registers the links replaced), and trace
capture gives up about 600 cells. The links take the wide buses out of the centre, but they raise
the fill by 0.8 points.

## Out of context

`make ooc UNIT=... FREQUENCY=67`:

| unit | seed | before MHz | after MHz | logic cells before | after | FF before | after | EBR before | after |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| trace capture | 1 | 90.06 | 91.79 | 1,613 | 1,007 | 1,290 | 831 | 24 | 16 |
| trace capture | 2 | 89.11 | 91.56 | | | | | | |
| trace buffer (`vio_beat_sender`, 70 bits, 9 entries) | 1 | | 197.94 | | 221 | | 35 | | 0 |
| record buffer (`vio_beat_sender`, 73 bits, 3 entries, 2 credits) | 1 | | 208.94 | | 225 | | 32 | | 0 |
| `record_receiver` | 1 | | 413.05 | | 15 | | 155 | | 0 |

Trace capture now clears its target of a third above 67 MHz (89.3 MHz) on both seeds. Its longest
path is still the ring's readout through the old-data bypass into the register bus:

```
Info:   clk-to-q  5.05  5.05 Source buffer.memory.0.0.DOB5
Info:      setup  0.00  10.90 Source bus_read_data_TRELLIS_FF_Q_26.DI
```

## Buffer depths at their bounds

| test | stream | largest fill | plant |
|---|---|---:|---|
| trace testbench, "worst burst at the event bound" | the earliest times min(19W/48 + 2, 11W/48 + 9) allows, 467 events an engine in 2,000 cycles, four engines | 9 of 9 | 8 entries: events lost, LOST 4, caught |
| trace testbench, "four engines at the highest rate" | engine timing with the quickest features, 0.44 events per cycle | 2 | |
| engine testbench, every run and full load | RTL engine against the model | 3 trace events, 1 record | |
| record link testbench | the earliest finishes min(ceil(W/4), (W + 24)/9) allows, queue waits of 3 and 8, one wait of 17 | 3 of 3, no manager wait | 2 entries: manager waits, caught |

The engine testbench's full-load pass with tiles at once took 61,953 cycles (lane occupancy
99.2%) against 61,976 before, and with tiles 100 to 200 cycles late 69,761 cycles (88.1%) against
70,088, with the same 3,840 iterations.

## Not run

The design was synthesized but not placed and routed with the links, so the congestion they were
meant to relieve has not been measured.
