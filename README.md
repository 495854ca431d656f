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
| `tools` | pin-plan generator and checker, planted-fault runner |
| `tests/cases` | scene descriptions and the planted-fault table |
| `runs` | records of the runs that decided something |
| `doc` | specification, interface, design review |

## Targets

| target | what it does | where |
|---|---|---|
| `make ci` | lint, unit testbenches, model tests, top-level testbench, synthesis and pack check of the 96-slot and 104-slot builds, the floorplan against both, the ASIC top in generic gates with its clock constraints, pin, I/O and crossing checks, planted faults | CI |
| `make -C tb/top run-test TEST=name` | one test of the top-level testbench | outside CI |
| `make model` | the Murphi models | outside CI |
| `make pnr SEED=3`, `make pnr-seeds` | place and route of the whole design, with the routed crossing check, the I/O budget and a placement picture coloured by unit; `FLOORPLAN=flow/floorplan.tsv` adds the floorplan | outside CI |
| `make hold-plants` | nextpnr's hold analysis on four planted designs | outside CI |
| `make utilization` | resource use per unit against the requirements' estimates | outside CI |
| `make ooc UNIT=m FREQUENCY=f [INSTANCE=path]` | one unit out of context (INSTANCE when the unit has crossings) | outside CI |
| `make -C model accuracy` | 300-frame accuracy run of the model | outside CI |
| `make -C tb/top fullsize`, `fullsize-208` | frame pair at 752x480, 192 features per camera (208 on a 104-slot build) at the iteration cap | outside CI |
| `make -C tb/top projection-time` | pass-start wait of the predictor at 752x480 in gyro mode, 192 and 208 features | outside CI |
| `make -C tb/top fullrun` | 300 frames per camera at 752x480 at the iteration cap in gyro mode, with worn templates rebuilt, a pixel clock stop and a trace trigger | outside CI |
| `make -C tb/top coverage` | the CI tests of the top-level testbench with line, branch and toggle coverage | outside CI |
| `make four-state [SLOTS=104]` | Icarus four-state run of vio_top after reset, with a planted unknown | outside CI |
| `make netlist-smoke [SLOTS=104]` | pin-level bench of the synthesized netlist: builds, tracking, IMU records and trace readout against the model, with three plants | outside CI |

The hand-off for the board and ASIC teams (pins and banks, clocks and resets, floorplan, interface
budgets, memory macros, clock cells and constraints) is `doc/handoff.rst`.

## Release 1.0

RELEASE_PLACEHOLDER

## Known issues

Every missed target, failing test, unbuilt part and known weakness is listed here.

1. **The whole design with every unit does not route, so no seed meets every clock.** With the IMU
   front end, the IMU predictor and trace capture the design fills 79% of the logic cells, and
   nextpnr's routers stall on congestion on every seed tried: router1 slowed to over 100 s per
   1,000 arcs with three quarters of its 301,310 arcs left, and router2 stayed between 9,700 and
   13,200 overused wires from its tenth iteration on, most of them in the centre of the device
   where the engines' record and trace buses, the result queue, trace capture and the IMU
   predictor meet. Three attempts missed: both routers on the
   82% netlist, the analytical placer, and trace capture's FIFOs moved into block RAM (82% to 79%)
   with both routers on three seeds. The best figure is the placer's core-clock estimate of
   49.55 MHz (seed 3), and the last routed figures (59.08 to 63.14 MHz for the core clock on four seeds) are
   from b4f8ba0, before these units. The routed crossing bound and the hold check have therefore
   not run on the current design, and the two paths that limited b4f8ba0 (capture's enable, the
   builders' replies) were registered without a routed run to show the gain. The engines'
   old-data bypass, a narrower projection pipeline and a floorplan are the next steps.
2. **LUT estimates exceeded.** The whole design takes 59,268 LUT equivalents by `make utilization`
   (66,656 placed logic cells, 79% of the LFE5U-85F) against the requirements' 47,400. Per unit:
   engines 30,655 against 24,000, the IMU unit 7,206 against 4,500 (the predictor's 39- to 47-bit
   sums and its eight-multiplier projection pipeline), the store 4,727 against 3,500 and the host
   group 1,922 against 1,500. Block RAMs are 152 against 138, of which trace capture takes 24
   against 16 since its FIFOs moved out of LUT RAM. The figures are estimates, and the design was
   neither padded nor cut to meet them.
3. **Trace capture's margin out of context rests on the seed.** It reaches 90.1 MHz at seed 1 and
   89.1 MHz at seed 2 against 89.3 MHz, a third above 67 MHz. The limit is the ring's readout
   through the old-data bypass into the register bus. Each FIFO macro also carries about 148
   flip-flops of old-data emulation that the FIFOs never need.
4. **Bridge output setup rests on an assumed clock-to-pad figure.** RXF#, TXE# and D are sampled on
   the falling usb edge in their I/O cells and retimed on the rising edge, which leaves 3.2 ns of
   setup and 5.3 ns of hold on the assumed figures. RD#, WR#, OE#, SIWU# and D switch at fast slew
   and arrive at the FT232H with 1.67 ns of setup, which stays above 1.0 ns only while the ECP5
   clock-to-pad delay at fast slew is below 4.17 ns. A larger data-sheet figure needs a PLL on the
   usb clock with a leading phase. nextpnr does not time the pins, and the testbench models no pin
   delays.
5. **Assumed I/O figures.** The SDRAM budget (phase 202.5 degrees), the bridge budget, the sensor
   budget (an MT9V034-class sensor launching on the falling PIXCLK edge, whose polarity the host
   must leave at its default) and the IMU port (an MPU-6500-class part) use assumed part, ECP5 I/O
   and board figures, marked as such in the interface document. `make io-check` recomputes the
   budgets from the placed pin shell, not from data sheets.
6. **No hold slack figure, and nextpnr's hold check is partial.** nextpnr prints hold only when it
   is violated, then stops with an error, and its report carries no hold figure. `make
   hold-plants` shows on planted designs that its ECP5 data hold a requirement (0.27 ns at a
   slice's M input) and that it catches skew on a clock routed in the fabric (23 violations,
   worst -0.52 ns). It models no skew on a global clock, which every clock of `vio_top` uses, and
   it relates no two PLL outputs, so no hold check runs between `core_clock` and `sdram_clock`.
   Between two clocks that it does relate, through a LUT chain, it applies the clock-to-clock
   delay with the wrong sign: a capture clock 3.33 ns late, a real violation, passes, and a launch
   clock 3.33 ns late is reported 2.62 ns short. The least data arrival at a register that the
   report gives (0.74 ns on the global-clock plant) bounds the hold margin only under that
   zero-skew model.
7. **Lane occupancy.** With tile reads arriving after 100 to 200 cycles the lanes are busy 87.7% of a
   full-load pass (1.40 ms against the 1.23 ms of full occupancy), because two contexts can wait for
   tiles at once. The loop is 48 cycles deep against the architecture's estimate of about 31. The pass
   is still far inside the tile-read window.
8. **The rebuild policy rests on the scene's rotation.** The hosts of the model's accuracy run and
   of the 300-frame RTL run decide a rebuild from the scene's true rotation, extrapolated over one
   frame interval, and not from the gyro samples they receive, so a host that works from its own
   gyro integration is not shown. A worn feature within 12 px of a border keeps its template.
9. **False locks near the border.** In the 300-frame accuracy run, 40 of 112,629 records locked 2.8
   to 27.2 px off, all within 64 px of a border, where the level-3 window is filled by edge
   replication.
10. **SDRAM macro port in the first cycle after its reset** is shown by the macro testbench only. At
    the top level the store takes a waiting tile request in that cycle (`sdram_reset`), but its own
    request register is cleared during the reset, so it offers nothing to the macro before the
    second cycle.
11. **Frame numbers can still skip without a header or marker.** A frame whose start the pyramid
    builder could not queue, a flagged announcement that a newer one replaced in the store, and a
    frame whose start pixel comes inside the previous frame or fails capture's geometry checks
    leave a gap in that camera's frame numbers. The builder's overrun flag and the store's replaced
    count record the first two. No test covers these cases.
12. **A frame header can wait behind the other camera's records.** Results leave in queue order, so a
    header reached the host about 0.7 ms after the last pixel in CI. A host cannot time builds from
    headers and must use TRIGGER_NUMBER.
13. **Three memories keep the FPGA wrapper's old-data emulation.** `vio_sram_dp` maps an instance
    with `OLD_DATA = 0` to bare block RAM, and every simulation checks that its ports never meet on
    a word. The flat-field sums, the store's host rows and the IMU ring keep the emulation, because
    a host read or the predictor's walk can meet a write there. Synthesized alone, their emulation
    takes 528 flip-flops and 288 LUTs, 262 and 133 of them on the host rows. The saving on the
    other memories, 1,962 LUT equivalents and 3,305 flip-flops by `make utilization`
    (`runs/old-data-emulation.md`), has not been placed and routed.
14. **208 features per camera are not shown with every unit.** At b2879ff, before the IMU
    units and trace capture, the 104-slot build's frame pair reached the pins in 4.139 ms with every
    record equal to the model and seed 1 met every clock, while seed 2 did not finish routing. With
    every unit the 104-slot build takes 188 of 208 block RAMs (CI synthesis at 261335c), and CI
    packs it, but it has not been placed and routed or run.
15. **A results-dropped marker spanning a COMMIT** gives only the generations of its first and last
    frames, so a host cannot tell which set the frames between them used. The top-level testbench
    stops with a message when that happens over three or more frames, and no test produces it.
16. **Some outcomes are taken from the chip where timing decides them.** The top-level testbench
    derives store errors, header flags and stale builds from its own view, and takes the chip's
    answer only among those the specification allows where a race decides: a tile row fetched
    before a controller reset may end clean or with an error (rows not yet fetched must carry
    one), a frame may be clean or dropped within 0.2 µs before or 2 µs after the span in which a
    channel or pixel-clock reset drops it and within 3 µs before or 20 µs after that of a
    controller reset, a frame near a CAMERA_ENABLE write may be clean, dropped or overrun, and a
    build whose GO and reply straddle a publish may be ok or stale. The 20 µs from a frame's last
    pixel to its last write issued is argued from the store's priorities and queue depths, not
    measured.
17. **The netlist smoke test is a pin-level bench of its own.** The netlist keeps none of the
    internal names that the top-level harness probes, so `make netlist-smoke` runs a bench at the
    pins instead of the top-level testbench. It compares every build reply, header, feature record
    and trace entry with the model and checks the IMU records against its IMU model, but it tracks
    only one 128x128 frame pair of eight features in hold mode, with no reset, no bridge
    back-pressure, no gyro prediction and a trace trigger by FORCE alone.
18. **Bridge writes at 30 MB/s.** With one byte in flight the bridge moves one byte every two edges,
    half of what the FT232H can take. A frame pair's records leave in 0.14 ms, inside the 0.3 ms
    budget.
19. **IMU part behaviour assumed.** The configuration table, the SPI timing and the MISO budget rest
    on assumed MPU-6500 figures. The testbench parts assume that the part holds its gyro registers
    during a burst and ignores a byte cut short by CS#, and they model no 100 ms start-up time. The
    front end's SCLK limits (13 and 2 ticks per half-period, the 25-tick CS# gap) assume the 50 MHz
    core clock.
20. **Gyro-mode comparison rests on the stamps the chip reports and on probes for order.** The model
    takes each sample's stamp from its record, as the architecture intends, and the testbench checks
    it against its own interrupt time. A record the queue drops is fed to the model with the stamp
    latency of its neighbours, and the order of an IMU reset against a predictor's ring walk comes
    from probes inside the RTL. `imu_reset` aims its resets at predictor jobs from their delay after
    the trigger, which jitters by several cycles from frame to frame, so it hits the first cycle only
    by chance within 30 attempts. When builds began to wait for their slots' records, the
    extrapolation from the last two frames missed all of 40 attempts (by -34 to +21 cycles), and the
    aim now takes the last delay plus the mean drift, which hit at the sixth. Another seed may still
    miss, and the IMU model's jitter sequence is the same in every test.
21. **Projection time is argued, not measured at the top level.** The predictor answers one
    request per camera at a time, 26 cycles each, so 192 features back to back would take 100 µs
    against the architecture's 0.05 ms line. The specification's "Projection time" shows that the
    engines' own pace hides this except at the start of a pass (13.2 µs at most), which was
    measured on one engine only. A predictor job reads the ring when it starts, up to 607 cycles
    after the publish, so a ring refilled faster than 2 kHz could lose the sample that covers T0.
22. **The full run's trace trigger catches a diverging iteration run, not a lost feature.** Its
    scene has no divergence limit, so the traced feature's error grew three times and it then
    converged. `trace_diverging` covers a feature lost as diverged.
23. **Crossing check limits.** `make crossing-check` takes a multi-bit synchronizer's Gray coding
    from the pointer register it samples rather than proving it, and accepts logic on a reset
    request into a reset synchronizer without showing that the path cannot glitch.
24. **Stall reports read internal signals.** The store, SDRAM and top-level testbenches name a stalled
    unit from signals inside it, and only when a waiting test times out, so renaming those signals
    breaks the benches. The planted-fault runner accepts any failing exit below 128 from a check
    that names its fault.
