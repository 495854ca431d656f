# sargasso-vio feature matcher

The feature matcher of a visual-inertial odometry chip. Two 752x480 global-shutter sensors at 60
frames/s are corrected for column fixed-pattern noise and reduced to a four-level pyramid in SDR
SDRAM. Every frame, up to 192 features per camera are aligned by inverse-compositional
Lucas-Kanade on stored 8x8 patches and reported through a USB FIFO bridge. The RTL is written for
an ASIC (SRAM macros, clock-gate cells, divided clocks) and prototyped on an LFE5U-85F, speed
grade 7, CABGA554, with the open flow (Yosys, nextpnr-ecp5, ecppack, Verilator, Icarus).

A bit-exact C++ model is the reference. Every position, iteration count and status flag that the
RTL reports must equal the model's.

## Test command

```
make ci
```

`.ci/run` installs what it needs from Debian, checks that Verilator, Yosys (with `read_slang`),
nextpnr-ecp5 and ecppack are on the path, and runs `make ci`. The last line reads
`ci: N passed, M failed`.

## Layout

| folder | contents |
|---|---|
| `rtl/core` | technology-independent RTL, no FPGA primitive |
| `rtl/asic` | ASIC wrapper cells (SRAM macros, clock gate, clock divider, synchronizer) and the ASIC top |
| `rtl/fpga` | FPGA wrapper cells, the top level with PLL and I/O cells, the SDRAM controller |
| `model` | bit-exact model, scene generator, accuracy run |
| `tb` | Verilator testbenches of every unit and of the top level, with the SDRAM, bridge and sensor models |
| `murphi` | protocol models (`make model`, outside CI) |
| `flow` | constraints and the Yosys and nextpnr scripts |
| `tools` | pin-plan generator, planted-fault runner |
| `tests/cases` | scene descriptions and the planted-fault table |
| `runs` | records of the runs that decided something |
| `doc` | specification, interface, design review |

## Targets

| target | what it does | where |
|---|---|---|
| `make ci` | lint, unit testbenches, model tests, top-level testbench, synthesis and pack check, planted faults | CI |
| `make model` | the Murphi models | outside CI |
| `make pnr SEED=n`, `make pnr-seeds` | place and route of the whole design | outside CI |
| `make ooc UNIT=m FREQUENCY=f` | one unit out of context | outside CI |
| `make -C model accuracy` | 300-frame accuracy run of the model | outside CI |
| `make -C tb/top fullsize` | frame pair at 752x480, 192 features per camera at the iteration cap | outside CI |

## Status

The place-and-route, full-size and out-of-context figures below come from commit c383fe3. Two RTL
changes came later: an unused package constant, and the bridge input cells (falling-edge RXF# and
TXE#, delayed D), which lint, synthesis, the pack check and every testbench passed in CI but which
have not been placed and routed in the whole design. The model figures come from c10e9b6 (the
fixed-point gyro row from the commit that adds it), the Murphi figures from 3b54f86 and the CI time
from 06d1da5. Each names its run record in `runs/`.

### Met

| requirement | figure | record |
|---|---|---|
| every record equal to the bit-exact model, top-level testbench | 20 CI tests and the full-size frame pair, 0 mismatches | `runs/fullsize-frame-pair.md` |
| tracked positions on the bridge pins within 8 ms of the last pixel, every feature at the cap | 3.677 ms (camera 0), 3.638 ms (camera 1) at 752x480, 192 features per camera | `runs/fullsize-frame-pair.md` |
| 90% of features within 0.1 px of ground truth (model, 300 frames, both cameras) | 98.00%, 97.99% with every feature at the cap, 97.97% with the fixed-point gyro prediction | `runs/model-accuracy.md` |
| frame-buffer, store-pipeline and bridge-replay protocols model-checked | no error, each under 30 s | `runs/murphi-models.md` |
| 101 pins with pin, bank and I/O standard, bank voltages legal | pin check and nextpnr configuration pass | `runs/top-skeleton.md` |
| whole design synthesized and packed for LFE5U-85F CABGA554 | CI | |
| 96 slots per engine, 104 builds | lint, synthesis and pack check at both sizes | |
| 300-frame RTL run under four hours | worked out at 1.4 h from the measured 51,046 core cycles/s | `runs/fullsize-frame-pair.md` |
| every clock met on the committed seed and on one other | seeds 1, 3 and 4, all five clocks | `runs/pnr-full-device.md` |
| every unit a third faster than its clock out of context | engine 87.8 MHz at 67, SDRAM controller 140.1 MHz at 133, bridge 209 MHz at 80, all others met | `runs/ooc-units.md` |

Place and route of the whole design (`runs/pnr-full-device.md`), routed Fmax in MHz, with every clock
constrained and no allow-fail or allow-unconstrained option:

| seed | core (50) | sdram (100) | usb (60) | pix0 (27) | pix1 (27) |
|---|---|---|---|---|---|
| 1 (committed) | 61.82 | 116.05 | 137.29 | 174.49 | 186.88 |
| 3 | 63.82 | 117.40 | 141.26 | 173.61 | 164.12 |
| 4 | 64.82 | 120.06 | 150.33 | 167.93 | 169.35 |

Seed 2 had not finished routing after more than an hour when the record was written. The design
takes 54,469 logic cells (65.1%), 125 of 208 block RAMs, 102 of 156 multipliers and 101 I/O. The
bitstream packs. Every one of the 102 nets between clock domains ends at a synchronizer, the worst
at 1.57 ns routed.

A clean CI run took 410 s at c6b9feb, 390 s at 2b3e772 and 396 s with the bridge input cells, from a
fresh clone with an empty HOME (`runs/ci-time.md` has the change that brought it down from 66
minutes).

### Built

Capture with column FPN correction, flat-field accumulator and sensor I2C (x2), pyramid builder
(x2), pyramid store with the frame-buffer protocol and the SDRAM controller at 100 MHz, template
and inverse-Hessian builder (x2), tracking engine with four bilinear lanes and four contexts (x4),
tracking control (x2), result queue with per-frame reservation, USB FIFO bridge with byte replay,
host register bus and global control. Predictions come from the host (prediction modes hold and
host).

### Open

The IMU front end RTL (SPI, gyro integration, projection) and trace capture are not built. Their pins
(IMU SCLK, MOSI and CS# held inactive, MISO and INT unread) stay in a safe state, register windows
0x8 and 0x9 answer zero with the access-error flag, and gyro prediction mode reports
`no_prediction`. The 208-feature budget has been synthesized at 104 slots per engine but not placed,
routed or run at full size. The release items are open: the 300-frame run, all four seeds of place and
route with a hold figure, coverage above 90% (89% now), the netlist smoke test and the Icarus
four-state run of the top level.

## Known issues

Every missed target, failing test, unbuilt part and known weakness is listed here.

1. **IMU front end not built.** The SPI master, the 256-sample ring, gyro integration with partial end
   weights, the homography and the projection reciprocal exist in the specification and the model
   only, and the gyro registers have no addresses yet. In the RTL, gyro prediction mode answers
   `no_prediction`. Review finding DR-2 is covered in hold mode only at the top level (`pixel_stop`)
   and in the model for gyro mode, and DR-6 checks IMU stamps only on planted samples. The model's
   projection takes 11 products per feature against the architecture's 9 plus 3, and two of them have
   a 27-bit operand, so the RTL will spread them over cycles.
2. **Trace capture not built.** DR-12 has no test. Register window 0x9 answers zero with the access
   error flag.
3. **Bridge input timing closes on paper with little margin.** RXF# and TXE# are captured on the
   falling usb edge in their I/O cells and retimed on the rising edge, and the D inputs pass through
   a DELAYG at its largest setting (127 taps, about 3.2 ns at an assumed 25 ps a tap). On the assumed
   FT232H figures that leaves 0.2 ns of hold on D. A larger delay needs another mechanism, and
   nextpnr does not time the I/O delay. The testbench models no pin delays, so it cannot show this,
   and the whole design has not been placed and routed with these cells (the pin shell has, with every
   clock met).
4. **Assumed I/O figures.** The SDRAM budget (phase 202.5 degrees) and the bridge budget use assumed
   ECP5 I/O register and board figures, marked as such in the interface document.
5. **Hold timing not shown.** nextpnr 0.11 printed no hold or min-time violation line for any run. It
   prints that line only when a violation exists, and whether its ECP5 model computes hold at all was
   not checked, so no hold slack figure is available.
6. **LUT estimates exceeded.** The whole design without IMU and trace takes 54,325 logic cells (65.0%
   of the LFE5U-85F) against 40,400 LUTs estimated for the same units. Per copy, in Yosys counts: engine
   about 7,100 against 6,000, store with SDRAM macro about 4,300 against 3,500, host group about 2,700
   against 1,500, pyramid builder 2,710 against 2,500. Capture uses 3 block RAMs against 2, because the
   small pixel FIFO maps to block RAM. The figures are estimates and the design was neither padded nor
   cut to meet them. With the IMU and trace estimates added the device would be about 73% full.
7. **Lane occupancy.** With tile reads arriving after 100 to 200 cycles the lanes are busy 87.7% of a
   full-load pass (1.40 ms against the 1.23 ms of full occupancy), because two contexts can wait for
   tiles at once. The loop is 48 cycles deep against the architecture's estimate of about 31. The pass
   is still far inside the tile-read window.
8. **Testbench line coverage 89%**, below the 90% a release needs. Capture abort causes 2 (pixels lost
   at the FIFO) and 5 (frame start inside a frame) cannot occur while the core side runs and are never
   exercised.
9. **Rebuilding a tracked slot costs a frame.** A build is rejected for a slot that is live in the
   named frame's pass, so a host that rebuilds worn templates must drop the slot from the valid mask
   for one frame. The model's 90% accuracy depends on such rebuilds (28.9% without them, since an 8x8
   translational template built a few degrees of rotation earlier misfits by about 0.1 px).
10. **False locks near the border.** In the 300-frame accuracy run, 27 of 93,338 records locked 9 to
    29 px off, all within 64 px of a border, where the level-3 window is filled by edge replication.
11. **SDRAM access in the first cycle after its reset** is shown by the macro testbench only. At the top
    level the store never offered a request in that cycle.
12. **A pixel domain is reset only with its channel.** There is no register that resets a pixel-clock
    domain without the core side of the same camera.
13. **A frame header can wait behind the other camera's records.** Results leave in queue order, so a
    header reached the host about 0.7 ms after the last pixel in CI. A host cannot time builds from
    headers and must use TRIGGER_NUMBER.
14. **Geometry changes are not guarded.** WIDTH and HEIGHT must only be changed with both cameras
    disabled and no pass open. Otherwise the outcome is not defined.
15. **FPGA block RAM wrapper.** `vio_sram_dp` keeps old-data read-during-write behaviour, which costs
    a bypass of about 157 flip-flops and 88 LUTs on a 2048x72 memory although no unit reads and writes
    one address in the same cycle.
16. **208 features per camera** builds at 104 slots (161 of 208 block RAMs) but has not been placed,
    routed or run at full size.
