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
| `make ci` | lint, unit testbenches, model tests, top-level testbench, synthesis and pack check of the 96-slot and 104-slot builds, planted faults | CI |
| `make model` | the Murphi models | outside CI |
| `make pnr SEED=n`, `make pnr-seeds` | place and route of the whole design | outside CI |
| `make ooc UNIT=m FREQUENCY=f` | one unit out of context | outside CI |
| `make -C model accuracy` | 300-frame accuracy run of the model | outside CI |
| `make -C tb/top fullsize` | frame pair at 752x480, 192 features per camera at the iteration cap | outside CI |
| `make -C tb/top fullrun` | 300 frames per camera at 752x480 at the iteration cap, with a pixel clock stop | outside CI |
| `make -C tb/top fullsize-208` | the frame pair at 208 features per camera, on a 104-slot build | outside CI |
| `make -C tb/top coverage` | the CI tests of the top-level testbench with line, branch and toggle coverage | outside CI |
| `make four-state` | Icarus four-state run of vio_top after reset, with a planted unknown | outside CI |
| `make netlist-smoke` | pin-level smoke test of the synthesized netlist in Verilator, with a planted lost byte | outside CI |

## Status

The place-and-route figures below come from commit b4f8ba0, and so do the host link, Murphi and
frame-pair figures. The 208-feature figures come from b2879ff, whose RTL is that of b4f8ba0, the
coverage figure from 6e23914 and the 300-frame run from 0850e92. Two changes came after the
place-and-route runs: the bridge's two-byte transmit buffer has a reset now (16 flip-flops), and
the bridge D inputs are sampled on the falling edge in place of a 127-tap input delay, with the
SDRAM clock and the bridge outputs at fast slew and the pixel clocks constrained at 36 MHz. The
model accuracy
figures come from c10e9b6 (the fixed-point gyro row from the commit that adds it) and the
out-of-context figures from c383fe3, with the changed units timed again at b4f8ba0. Each figure
names its run record in `runs/`.

### Met

| requirement | figure | record |
|---|---|---|
| every record equal to the bit-exact model, top-level testbench | 29 CI tests with a planted engine fault, the full-size frame pair and the 300-frame run, 0 mismatches, every register read answer checked in CI | `runs/host-link.md`, `runs/fullrun.md` |
| tracked positions on the bridge pins within 8 ms of the last pixel, every feature at the cap | 3.727 ms (camera 0), 3.654 ms (camera 1) for the frame pair at 752x480 and 192 features per camera, worst 3.741 ms over 300 frames, 4.139 ms for a frame pair at 208 features | `runs/host-link.md`, `runs/fullrun.md`, `runs/fullsize-208.md` |
| full-length RTL run, 300 frames on both cameras at worst-case load with a pixel clock stopped | 301 frames per camera, at least 180 of 192 features in every tracked frame with 90% of them at the cap, 118,201 records compared with the model, 0 mismatches, camera 1's frame 150 dropped by its stopped clock, 74 min | `runs/fullrun.md` |
| 90% of features within 0.1 px of ground truth (model, 300 frames, both cameras) | 98.00%, 97.99% with every feature at the cap, 97.97% with the fixed-point gyro prediction | `runs/model-accuracy.md` |
| frame-buffer, store-pipeline and bridge protocols model-checked | no error, each under 30 s | `runs/murphi-models.md` |
| bytes reach the host in order whatever TXE# does, the link resynchronizes after a reset anywhere on the path, every dropped frame is reported | tb/host 21 checks, tb/top `bridge_single_edge`, `bridge_reset_packet`, `host_stall_both` | `runs/host-link.md` |
| 101 pins with pin, bank and I/O standard, bank voltages legal | pin check and nextpnr configuration pass | `runs/top-skeleton.md` |
| whole design synthesized and packed for LFE5U-85F CABGA554 | CI | |
| 96 slots per engine, 104 builds | synthesis and pack check of both sizes in CI, lint at 96 | |
| every clock met, hold included, on the committed seed and on at least one other | all four seeds, all five clocks, no hold violation reported | `runs/pnr-host-link.md` |
| every clock crossing listed, synchronized and bounded in the routed delays | 101 nets, worst synchronizer path 1.90 ns | `runs/pnr-host-link.md` |
| testbench line coverage of 90% | 92% (1,382 of 1,498 lines) | `runs/coverage.md` |
| no unknown control output after reset (Icarus four-state run) | 23,184 clock edges over 30 µs, planted unknown caught | `runs/release-checks.md` |
| smoke test on the synthesized netlist | pin-level bench passes at 87efa54, planted lost byte caught | `runs/release-checks.md` |
| 208 features per camera at the same clocks and latency | frame pair 4.139 ms, 0 mismatches; seed 1 of the 104-slot build meets every clock (core 59.56 MHz, 161 block RAMs) | `runs/fullsize-208.md`, `runs/pnr-208.md` |
| every unit a third faster than its clock out of context | engine 91.8 MHz at 67, SDRAM controller 140.1 MHz at 133, bridge 222 MHz at 80, result queue 79.1 MHz at 67, IMU front end 167.8 MHz at 67, trace capture 90.1 MHz at 67 (89.1 at seed 2, see known issues), all others met | `runs/ooc-units.md` |

Place and route of the whole design (`runs/pnr-host-link.md`), routed Fmax in MHz, with every clock
constrained and no allow-fail or allow-unconstrained option:

| seed | core (50) | sdram (100) | usb (60) | pix0 (27) | pix1 (27) |
|---|---|---|---|---|---|
| 1 (committed) | 59.08 | 122.73 | 136.65 | 153.89 | 184.74 |
| 2 | 63.14 | 123.47 | 144.51 | 175.65 | 190.15 |
| 3 | 62.03 | 123.58 | 141.86 | 173.49 | 190.99 |
| 4 | 61.29 | 115.27 | 138.45 | 172.74 | 169.52 |

The design takes 55,396 logic cells (66.2%), 125 of 208 block RAMs, 102 of 156 multipliers and 101
I/O. The bitstream packs.

A clean CI run took 431 s at 87efa54 from a fresh clone with an empty HOME, with place and route
sharing the machine (`runs/ci-time.md` has the change that brought CI down from 66 minutes).

### Built

Capture with column FPN correction, flat-field accumulator and sensor I2C (x2), pyramid builder
(x2), pyramid store with the frame-buffer protocol and the SDRAM controller at 100 MHz, template
and inverse-Hessian builder (x2), tracking engine with four bilinear lanes and four contexts (x4),
tracking control (x2), result queue with per-frame reservation and per-camera results-dropped
markers, USB FIFO bridge with one byte in flight and COBS framing both ways, host register bus and
global control, trace capture with register triggers. The IMU front end configures the IMU over SPI after every reset, stamps each
data-ready edge on the core timebase and places the samples in its 256-entry ring and in the record
stream (`tb/imu`, both cell sets, and out of context at 67 MHz). Predictions come from the host
(prediction modes hold and host).

### Open

The IMU predictor (gyro integration and projection) is not built. The IMU ring's read port is idle,
and gyro prediction mode reports `no_prediction`. Trace capture is built and unit-tested. The place-and-route, coverage, four-state and netlist figures above
predate the IMU front end. The full-length runs lack the trace trigger on a diverging feature. The
208-feature build has been run for one frame pair, and one of its two seeds has been placed and
routed with every clock met.

## Known issues

Every missed target, failing test, unbuilt part and known weakness is listed here.

1. **IMU predictor not built.** Gyro integration with partial end weights, the homography and the
   projection reciprocal exist in the specification and the model only. The IMU front end and its
   ring are built, but nothing reads the ring yet, and gyro prediction mode answers
   `no_prediction`. Review finding DR-2 is covered in hold mode only at the top level (`pixel_stop`)
   and in the model for gyro mode, DR-16 in gyro mode only in the model and the engine testbench,
   and DR-6 checks IMU stamps only on planted samples. The model's projection takes 11 products per
   feature against the architecture's 9 plus 3, and two of them have a 27-bit operand, so the RTL
   will spread them over cycles.
2. **Trace capture has no top-level test.** DR-12 is covered by the engine testbench, which compares
   every trace event with the model, and by the trace testbench, which captures model traces and
   rebuilds every update from the entries. No top-level or full-length run yet triggers on a
   diverging feature and compares its trace with the model, and the whole design has not been placed
   and routed with trace capture in it. Its out-of-context figures are 1,439 LUTs, 16 LUT RAM
   blocks and 24 EBRs (four 64-entry FIFOs in block RAM, 1,613 placed logic cells in all) against
   the 2,500 LUTs and 16 EBRs estimated. Its Fmax of 90.1 MHz at seed 1 and 89.1 MHz at seed 2
   sits on the line of a third above 67 MHz, limited by the ring's readout into `bus_read_data`.
   The FIFO depth carries a factor of two over the bound on waiting events, while the densest
   stream the testbench could build kept at most 5 waiting.
3. **Bridge output setup rests on an assumed clock-to-pad figure.** RXF#, TXE# and D are sampled on
   the falling usb edge in their I/O cells and retimed on the rising edge, which leaves 3.2 ns of
   setup and 5.3 ns of hold on the assumed figures. RD#, WR#, OE#, SIWU# and D switch at fast slew
   and arrive at the FT232H with 1.67 ns of setup. That stays above 1.0 ns only while the ECP5
   clock-to-pad delay at fast slew is below 4.17 ns. A larger data-sheet figure needs a PLL on the
   usb clock with a leading phase. nextpnr does not time the pins, and the testbench models no pin
   delays.
4. **Assumed I/O figures.** The SDRAM budget (phase 202.5 degrees), the bridge budget and the sensor
   budget (an MT9V034-class sensor launching on the falling PIXCLK edge) use assumed part, ECP5 I/O
   and board figures, marked as such in the interface document. `make io-check` recomputes them
   from the placed pin shell, but not from data sheets.
5. **No hold slack figure.** nextpnr 0.11.1 reported no hold or min-time violation on any of the four
   seeds, and its source logs one as an error unless allow-fail is set. It prints no hold slack,
   though, and no planted hold violation was tried to show that its ECP5 data give nonzero hold
   requirements.
6. **LUT estimates exceeded.** The whole design without IMU and trace takes 55,396 logic cells (66.2%
   of the LFE5U-85F) against 40,400 LUTs estimated for the same units. Per copy, in Yosys counts: engine
   about 7,100 against 6,000, store with SDRAM macro about 4,300 against 3,500, host group about 2,700
   against 1,500, pyramid builder 2,710 against 2,500. Capture uses 3 block RAMs against 2, because the
   small pixel FIFO maps to block RAM. The figures are estimates and the design was neither padded nor
   cut to meet them. With the IMU and trace estimates added the device would be about 74% full.
7. **Core margin below a third.** Seed 1 routes the core clock at 59.08 MHz, 18.2% above 50 MHz, and
   the best seed at 26.3%. The worst paths are routing across the device, from capture's enable
   register to its frame-tag clock enable and from a template builder's reply to the result queue,
   which has no register slice on that port.
8. **Lane occupancy.** With tile reads arriving after 100 to 200 cycles the lanes are busy 87.7% of a
   full-load pass (1.40 ms against the 1.23 ms of full occupancy), because two contexts can wait for
   tiles at once. The loop is 48 cycles deep against the architecture's estimate of about 31. The pass
   is still far inside the tile-read window.
9. **Rebuilding a tracked slot costs a frame.** A build is rejected for a slot that is live in the
   named frame's pass, so a host that rebuilds worn templates must drop the slot from the valid mask
   for one frame. The model's 90% accuracy depends on such rebuilds (28.9% without them, since an 8x8
   translational template built a few degrees of rotation earlier misfits by about 0.1 px).
10. **False locks near the border.** In the 300-frame accuracy run, 27 of 93,338 records locked 9 to
    29 px off, all within 64 px of a border, where the level-3 window is filled by edge replication.
11. **SDRAM macro port in the first cycle after its reset** is shown by the macro testbench only. At
    the top level the store takes a waiting tile request in that cycle (`sdram_reset`), but its own
    request register is cleared during the reset, so it offers nothing to the macro before the
    second cycle.
12. **A frame header can wait behind the other camera's records.** Results leave in queue order, so a
    header reached the host about 0.7 ms after the last pixel in CI. A host cannot time builds from
    headers and must use TRIGGER_NUMBER.
13. **FPGA block RAM wrapper.** `vio_sram_dp` keeps old-data read-during-write behaviour, which costs
    a bypass of about 157 flip-flops and 88 LUTs on a 2048x72 memory although no unit reads and writes
    one address in the same cycle.
14. **208 features per camera** builds at 104 slots (161 of 208 block RAMs) and its frame pair reaches
    the pins in 4.139 ms with every record equal to the model. Seed 1 places and routes with every
    clock met (core 59.56 MHz), but seed 2 was still routing, congested, after 80 minutes, so a
    second seed has not met every clock. The 300-frame run was made at 192 features.
15. **A results-dropped marker spanning a COMMIT** gives only the generations of its first and last
    frames, so a host cannot tell which set the frames between them used. The top-level testbench
    stops with a message when that happens over three or more frames, and no test produces it.
16. **Some outcomes are taken from the chip where timing decides them.** The top-level testbench
    derives store errors, header flags and stale builds from its own view (tile reads ended by a
    controller reset, the sensor's frames, resets and disables, the store's publishes), but where a
    race decides, it accepts the chip's answer among those the specification allows. A tile read in
    flight at a controller reset may end clean or with an error, a frame within 100 µs of a reset or
    a CAMERA_ENABLE write may be clean, dropped or overrun, and a build whose GO and reply straddle a
    publish may be ok or stale. No test shows that the store flags a tile whose rows were never
    fetched, and a frame must be dropped, not merely may be, only when its sensor sent it short or
    malformed. The 300-frame run predates the register read checks.
17. **The top-level testbench's smoke test does not run on the netlist from the repository.** The
    netlist keeps none of the internal reset and store names that the harness probes, so
    `make netlist-smoke` runs a pin-level bench instead. The harness's smoke test passed on the
    netlist only in a modified copy. Both release checks cover the 96-slot build only.
18. **Bridge writes at 30 MB/s.** With one byte in flight the bridge moves one byte every two edges,
    half of what the FT232H can take. A frame pair's records leave in 0.14 ms, inside the 0.3 ms
    budget.
21. **IMU part behaviour assumed.** The configuration table, the SPI timing and the MISO budget rest
    on assumed MPU-6500 figures (interface document, "IMU port"). The unit testbench's part model
    also assumes that the part holds its gyro registers during a burst read and ignores a byte cut
    short by CS#. The top-level IMU model answers MISO at once and does not check the
    configuration writes, so only `tb/imu` checks them.
22. **IMU front end not placed and routed in the whole design.** It meets 67 MHz out of context, but
    the whole-device runs, coverage, four-state run and netlist smoke test predate it. Its limits
    (13 and 2 ticks per SCLK half-period, the 25-tick CS# gap) assume the 50 MHz core clock.
23. **Capture's I2C master can take a command while in reset.** With the ASIC divider (125 core
    cycles a tick) the I2C master leaves a channel reset up to 250 core cycles after the capture
    window stops waiting, so an I2C command written in between is accepted and runs only when the
    master is out of reset. The IMU front end avoids this by waiting for its SPI master's
    out-of-reset flag, and capture could do the same.
