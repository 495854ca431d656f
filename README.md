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

Release 1.0 is commit 3318844. Its figures come from the runs named
below, each at the commit it gives. The RTL of c85a03f is the tree that was placed and routed and
run for 300 frames, and the release commit's RTL is the same; the commits between them changed the
testbench, the flow and the documents, and the commits after 3318844 add records and documents
only.

| target of the requirements | figure | commit | record |
|---|---|---|---|
| every position, iteration count and status flag equal to the bit-exact model | 52 top-level CI tests with 0 mismatches in the fresh-clone CI, among them planted RTL faults and misled expectations that must fail; the 300-frame run, 145,441 records compared, 0 mismatches | 3318844, c85a03f | `runs/fullrun.md`, `runs/planted-faults.md` |
| 192 features per camera on two cameras, every feature at the iteration cap, on the bridge pins within 8 ms of the last pixel | worst 3.781 ms over 300 frames per camera at 752x480 in gyro mode | c85a03f | `runs/fullrun.md` |
| full-length RTL runs: 300 frames on both cameras at worst-case load, a pixel clock stopped mid-frame, a trace trigger on a diverging feature | 303 frames per camera, 192 features and at least 90% of them at the cap in every measured frame, gyro samples through the IMU pins, camera 1's frame 150 dropped by its stopped clock and frame 151 tracking 186 of 192 features across the gap, 4,096 trace entries equal to the model, worn templates rebuilt between passes, 97.82% of tracked features within 0.1 px of ground truth | c85a03f | `runs/fullrun.md` |
| the model places 90% of features within 0.1 px of ground truth, misses listed | 97.90%, 97.88% with every feature at the cap, 97.82% with the fixed-point gyro prediction; misses in the record | efa3e41 (model) | `runs/model-accuracy.md` |
| core 50 MHz, SDRAM 100 MHz, bridge 60 MHz on the LFE5U-85F, every clock met on the committed seed and one other | seed 3 meets every clock: core 56.33, sdram 119.66, usb 151.10, pixel clocks 183.12 and 165.78 MHz; no second seed routed (known issue 1) | c85a03f | `runs/pnr-all-units.md` |
| hold | nextpnr reports no hold violation on seed 3; its hold analysis is partial (known issue 6) | c85a03f | `runs/pnr-floorplan.md` |
| every clock crossing listed, synchronized and bounded in the routed delays | 101 routed crossing nets against the specification's list, longest synchronizer path 1.56 ns; `make crossing-check` in CI with three planted crossings | c85a03f | `runs/pnr-all-units.md` |
| every port with its pin and I/O standard, sensors at 1.8 V on the left, SDRAM and bridge at 3.3 V on the right, about 100 of 259 I/O | 101 pins, `make pin-check` and `make io-check` in CI, generated board tables | 3318844 | `doc/handoff.rst` |
| each external interface budgeted, assumed figures marked | SDRAM 0.93 ns least slack, bridge 1.67 ns, sensor 6.0 ns; bridge falling-edge inputs 6.67 ns in the routed design | c85a03f | `doc/interface.rst` |
| both cameras triggered in the same core cycle, IMU stamps on the core timebase to 20 µs | every top-level test times both EXPOSURE pins and every IMU stamp, which must lie at t+2 to t+3 from the edge that samples INT; `planted_exposure`, `planted_imu`, `planted_stamp_at_end` caught | 3318844 | `doc/design_review.rst` |
| a stopped pixel clock drops only that camera's frame | `gyro_pixel_stop` in CI and the 300-frame run's stopped clock | 3318844 | `runs/fullrun.md` |
| each reset alone, in mid-traffic, with an access in the first cycle after it | core, PLL lock, SDRAM controller, bridge, each channel, each pixel domain, IMU and trace resets in the top-level or unit testbenches | 3318844 | `doc/design_review.rst` |
| testbench line coverage of 90% | 92% (1,864 of 2,016 lines) over the 39 CI tests of a48b4fe; the run over the 52 tests of the release RTL (ef6eebd) had not finished when the release was landed (known issue 25) | a48b4fe | `runs/coverage.md` |
| smoke test on the synthesized netlist | the pin-level bench passes with builds, one tracked frame pair, IMU records and the trace readout equal to the model, at 96 and 104 slots, three plants caught (known issue 25) | 3ec0cc1 | `runs/release-checks.md` |
| no unknown control output after reset (Icarus four-state run) | no unknown pin value at 23,184 clock edges over 30 µs, planted unknown caught | 7fd3653 | `runs/release-checks.md` |
| the bitstream packs | ecppack wrote the bitstream of seed 3; CI packs both builds | c85a03f | `runs/pnr-all-units.md` |
| planted faults in copies of the design and the constraints, caught by their checks | 12 RTL and constraint rows (11 caught, 1 shown equivalent), 7 constraint faults, 3 crossing faults, 2 ASIC constraint faults, floorplan tables and each unit testbench's plants | 3318844 | `runs/planted-faults.md` |
| protocols model-checked | frame buffer, store pipeline and bridge replay in Murphi, no error | 261335c | `runs/murphi-models.md` |
| the ASIC top builds | `make asic-synth` in CI: 282,616 generic cells with the macros and clock cells as black boxes, constraints checked against every clock cell | 3318844 | `doc/handoff.rst` |
| CI at about twenty minutes | a fresh clone with an empty HOME passed 26 checks in 1,051 s | 3318844 | `runs/ci-time.md` |
| about 47,400 LUTs, 138 RAMs, 114 multipliers (estimates) | 55,732 LUT equivalents, 144 block RAMs, 106 multipliers; 64,098 placed logic cells (76.6%) | c85a03f | `runs/pnr-all-units.md` |
| 208 features per camera at the same clocks and latency | not shown with every unit (known issue 14) | | `runs/fullsize-208.md` |

## Known issues

Every missed target, failing test, unbuilt part and known weakness is listed here.

1. **Only one seed of the whole design routes, so every clock is met on the committed seed alone.**
   With the logic taken out at its cause the design fills 76.6% of the logic cells, and seed 3
   routes and meets every clock (core 56.33 MHz, sdram 119.66, usb 151.10, pixel clocks 183.12 and
   165.78 MHz) with the routed crossing check and the I/O budget met. Seeds 1, 2 and 4 of the same
   netlist did not route: router1 stalled on congestion on seeds 2 and 4 and stopped converging with
   543 arcs left on seed 1. The requirement of a second seed that meets every clock is therefore
   not met. The worst core path (17.75 ns) runs from camera 1's template builder's reply into the
   result queue's write enable, across the device, and a second register stage at the queue is the
   next step; the floorplan by rows, placed on the same netlist, did not legalize its block RAMs in
   35 minutes (`runs/pnr-all-units.md`).
2. **LUT estimates exceeded.** The whole design takes 55,732 LUT equivalents by `make utilization`
   (64,098 placed logic cells, 76.6% of the LFE5U-85F) against the requirements' 47,400, 144 block
   RAMs against 138 and 106 multipliers against 114 (c85a03f). Per unit: engines 29,988 against
   24,000, the IMU unit 5,595 against 4,500, the store 4,802 against 3,500 and the host group with
   the record receivers 3,181 against 1,500. The figures are estimates, and the design was neither
   padded nor cut to meet them.
3. **Inner path of a fully registered multiplier cell.** nextpnr times a MULT18X18D's input and
   output registers but not the path between them when both are used. The specification bounds it
   from the timing data at 6.51 ns against the 20 ns core period, and nextpnr ignores the block's
   pipeline register altogether, so the cell does not use it.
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
    takes 528 flip-flops and 288 LUTs, 262 and 133 of them on the host rows, which a limit on pixel
    reads during a host read would free.
14. **208 features per camera are not shown with every unit.** At b2879ff, before the IMU
    units and trace capture, the 104-slot build's frame pair reached the pins in 4.139 ms with every
    record equal to the model and seed 1 met every clock. With every unit CI synthesizes and packs
    the 104-slot build and `make floorplan-fit` places its block RAMs in the floorplan's rows, but it
    has not been placed and routed or run at full length. The pass-start wait of the predictor at
    208 features was measured (1,139 cycles, `runs/projection-sequencer.md`).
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
    latency of its neighbours, and the order of an IMU reset or a ring write against a predictor's
    ring walk comes from probes inside the RTL. `imu_reset` and `gyro_ring_write` aim at camera 0's
    jobs with camera 1 off, forecasting each job from its last pixel, and a job still varies by a
    few cycles, so a landing takes several frames.
21. **Frame gap of the pyramid builder.** With the packers in LUT RAM a frame must start at least 24
    core cycles after the previous frame's last pixel, against 21 before. That held at the seven
    geometries swept, and the sensor's assumed blanking gives more, but a sensor with a shorter
    vertical blank is not shown.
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
25. **Release checks not repeated on the release commit.** The netlist smoke test, with the IMU
    pins and trace readout, passed on the RTL of 3ec0cc1 only; its run on the release tree takes
    about 50 minutes to build and was not finished. The coverage run over the 52 CI tests of the
    release RTL was started on ef6eebd and had not finished when the release was landed, so the
    coverage figure is that of a48b4fe. `make pnr SEED=3` from a clean checkout was not
    run; the routed figures come from the netlist of c85a03f, whose RTL is the release's.
26. **Top-level CI set under load.** With three jobs on a machine loaded by other runs the CI set of
    the top-level testbench took up to 21 minutes, so its limit is 1,800 s and each test's 1,200 s.
27. **Stamp checks in simulation.** The synchronizer never resolves late in simulation, so only the
    t+2 stamp is seen and t+3 is not exercised. `gyro_ring_write` covers a ring write against a
    predictor job of camera 0 alone; the second camera's case is covered by `tb/imu_math` only.
28. **Record and trace link bounds are argued.** That trace capture's holding register is never
    overwritten and that a record waits at most 11 cycles at the queue are derived in the
    specification and exercised by the tests at their bounds, not proven.
