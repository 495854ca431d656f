# Top-level skeleton: pin legality check and first place and route

The top level holds the PLL, the domain resets and the I/O cell registers of all 101 pins, with
every unit still unconnected and every output tied to its safe state. These runs decided how CI
checks the pins and gave the first figures of the flow.

## Which nextpnr mode checks the pins

CI needs the cheapest nextpnr run that rejects an illegal pin plan. We planted three faults in
copies of flow/vio.lpf: a camera 0 pin declared LVCMOS33 in the 1.8 V bank 7, an LED with no
LOCATE, and a camera 1 pin swapped with an SDRAM pin across a 1.8 V and a 3.3 V bank.
`--pack-only` passed both voltage faults, because nextpnr checks bank voltages only when it writes
the configuration, and with `--textcfg` added it aborted (exit 134). `--no-route --textcfg`
rejected all three.

| mode | wrong IO_TYPE | missing LOCATE | swapped banks | time |
|---|---|---|---|---|
| `--pack-only` | not caught | caught | not caught | 3 s |
| `--pack-only --textcfg` | abort, exit 134 | not run | not run | |
| `--no-route --textcfg` | caught | caught | caught | 5 s |

```
ERROR: Error processing 'camera0_exposure$tr_io': incompatible IO voltages 1V8 and 3V3 on bank 7.
ERROR: IO 'led[2]' is unconstrained in LPF (override this error with --lpf-allow-unconstrained)
ERROR: Error processing 'camera1_exposure$tr_io': incompatible IO voltages 3V3 and 1V8 on bank 3.
```

CI therefore places without routing and writes the configuration. Once every unit was wired in,
placing the whole design took over ten minutes, so CI now does this on a pin shell with the same
101 ports and I/O cells and no core (`make io-check`), packs the whole design with `--pack-only`
and compares its I/O cells with the shell's (`make pack-check`), and plants the three faults on the
shell (`make constraint-mutants`). The CI timing record has the figures.

## Place and route, seed 1

`make pnr SEED=1` with `--placer static` placed and routed in 24 s and ecppack packed the
bitstream. The PLL went to EHXPLL_LR next to W25, and nextpnr derived core and sdram from it.

| resource | used |
|---|---|
| TRELLIS_IO | 101 of 365 |
| IOLOGIC | 57 of 224 |
| SIOLOGIC | 7 of 141 |
| EHXPLLL | 1 of 4 |

| clock | constraint | achieved |
|---|---|---|
| core_clock | 50 MHz | 160.1 MHz |
| sdram_clock_internal | 100 MHz | 275.9 MHz |
| usb_clock | 60 MHz | 318.5 MHz |

The target still fails: the pixel clocks have no timing section because no capture logic sits
on them yet, and `flow/report.py` requires both. Hold was not checked, since nextpnr prints no
hold figures for this design. The placement is in top-skeleton-seed1.png.

## I/O register packing

A small design with the bidirectional cell (output register with clear, tristate register with
preset, input register with clear), an output cell and the forwarded clock packed into three
IOLOGIC and two SIOLOGIC sites, with only the counter left in the fabric. So registers with
different set/reset polarity share one I/O cell as long as they share its clock and reset net.

## Asynchronous FIFO out of context

`make ooc UNIT=vio_async_fifo FREQUENCY=133` with the sizes the units use:

| BITS x depth | LUT4 | FF | DP16KD | write clock | read clock |
|---|---|---|---|---|---|
| 8 x 16 | 52 | 46 | 1 | 174.6 MHz | 225.5 MHz |
| 13 x 16 | 50 | 46 | 1 | 182.0 MHz | 208.9 MHz |
| 36 x 32 | 58 | 54 | 1 | 169.9 MHz | 183.1 MHz |
| 41 x 16 | 52 | 46 | 2 | 183.8 MHz | 205.6 MHz |
| 32 x 512 | 86 | 86 | 1 | 142.8 MHz | 168.2 MHz |

All meet 133 MHz, the target for the 100 MHz sdram side. A run at 400 MHz failed as it should.

The crossing check on the 36 x 32 FIFO found 13 crossing nets, all ending at synchronizer flops.
A test design that registered a counter straight into another clock domain failed it, as it should.

| from | to | nets | worst routed delay | bound |
|---|---|---|---|---|
| read_clock | write_clock | 7 | 1.13 ns | 3.76 ns |
| write_clock | read_clock | 6 | 1.29 ns | 3.76 ns |
