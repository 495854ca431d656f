# sargasso-vio feature matcher

The feature matcher of a visual-inertial odometry chip. Two 752x480 global-shutter sensors at 60
frames/s are corrected for column fixed-pattern noise and reduced to a four-level pyramid in SDR
SDRAM. Every frame, up to 208 features per camera (104 slots per engine, the product build; 192 on
the 96-slot build) are aligned by inverse-compositional Lucas-Kanade on stored 8x8 patches and
reported through a USB FIFO bridge. The RTL is written for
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
| `make ci` | lint, unit testbenches, model tests, the top-level testbench on the 104-slot build, synthesis and pack check of the 104-slot and 96-slot builds, the floorplan against both, the ASIC top in generic gates with its clock and port constraints read by OpenSTA, the ASIC top's bridge bench, pin, I/O and crossing checks, the routed-report checks on planted reports, planted faults | CI |
| `make -C tb/top run-test TEST=name` | one test of the top-level testbench | outside CI |
| `make model` | the Murphi models | outside CI |
| `make pnr`, `make pnr-seeds`, `make pnr-table` | place and route of the whole design on the committed seed (`PNR_SEED=n` for another), with the routed crossing check, the I/O budget, each clock's worst paths and a placement picture coloured by unit; `pnr-seeds` runs four seeds side by side and fails unless two meet every clock; `FLOORPLAN=flow/floorplan.tsv` adds the floorplan | outside CI |
| `make hold-plants` | nextpnr's hold analysis on four planted designs | outside CI |
| `make utilization` | resource use per unit against the requirements' estimates, and the engine by part | outside CI |
| `make ooc UNIT=m FREQUENCY=f [INSTANCE=path]` | one unit out of context (INSTANCE when the unit has crossings) | outside CI |
| `make -C model accuracy`, `accuracy-208` | 300-frame accuracy run of the model at 192 and 208 features per camera | outside CI |
| `make -C tb/top fullsize` (`fullsize-208`, `fullsize-192`) | frame pair at 752x480 with every slot at the iteration cap, on the build that SLOTS names (104 by default) | outside CI |
| `make -C tb/top projection-time` | pass-start wait of the predictor at 752x480 in gyro mode, 192 and 208 features | outside CI |
| `make -C tb/top fullrun` (`fullrun-208`, `fullrun-192`) | 300 frames per camera at 752x480 at the iteration cap in gyro mode, with worn templates rebuilt, a pixel clock stop and a trace trigger | outside CI |
| `make -C tb/top coverage` | the CI tests of the top-level testbench with line, branch and toggle coverage | outside CI |
| `make four-state [SLOTS=96]` | Icarus four-state run of vio_top after reset, with a planted unknown | outside CI |
| `make netlist-smoke [SLOTS=96]` | pin-level bench of the synthesized netlist: builds, tracking, IMU records and trace readout against the model, with three plants | outside CI |

The hand-off for the board and ASIC teams (pins and banks, clocks and resets, floorplan, interface
budgets, memory macros, clock cells and constraints) is `doc/handoff.rst`.

## Release 1.2

Release 1.2 is the 104-slot product build, 208 features per camera, with every unit, at commit
fa9b7b6. It mends four faults of release 1.1 at the pins and resets (the ASIC top's bridge
registers, the I2C master's bus clear, LED 3 during a usb clock stop, the lock loss that now resets
the bridge and pixel domains) and constrains the ASIC top's ports. Its RTL is that of 1b61a29. The
place-and-route runs were made from a clean clone of a commit with the same RTL, whose synthesized
netlist is byte for byte that of 1b61a29 (`runs/pnr-release-1.2.md`). The 300-frame run, the
four-state run and the netlist smoke test ran on a clean clone of that same RTL, and the coverage
run on a clean clone of 1b61a29. The commits after 1b61a29 change the benches' shared code, the
documents and the records. Each figure below names the commit of the run that made it and the record
that holds it. Release 1.1 (aeb0bc0) and release 1.0 (3318844, 96 slots) are described in the
records they name.

| target of the requirements | figure | commit | record |
|---|---|---|---|
| every position, iteration count and status flag equal to the bit-exact model | 55 top-level CI tests on the 104-slot build with 0 mismatches, among them planted RTL faults and misled expectations that must fail; the 300-frame run at 208 features, 157,712 records compared, 0 mismatches | 1b61a29 | `runs/fullrun.md`, `runs/planted-faults.md` |
| 208 features per camera on two cameras, every feature at the iteration cap, on the bridge pins within 8 ms of the last pixel | worst 4.196 ms over 300 frames per camera at 752x480 in gyro mode; the frame pair 3.03 and 3.12 ms (f569847, the same tracking RTL) | 1b61a29 | `runs/fullrun.md`, `runs/fullsize-208.md` |
| full-length RTL runs: 300 frames on both cameras at worst-case load, a pixel clock stopped mid-frame, a trace trigger | 303 frames per camera, 208 of 208 features in every measured frame and at least 188 of them at the cap on every level, camera 1's frame 150 dropped by its stopped clock and frame 151 tracking 200 of 208 across the gap, the trace trigger on a feature that chip and model report lost as diverged, 4,096 trace entries equal to the model, 97.98% of tracked features within 0.1 px of ground truth | 1b61a29 | `runs/fullrun.md` |
| the model places 90% of features within 0.1 px of ground truth, misses listed | at 208 features 97.81%, 97.77% with every feature at the cap, 97.84% with the fixed-point gyro prediction; misses in the record | 8cc9679 (model) | `runs/model-accuracy-208.md` |
| core 50 MHz, SDRAM 100 MHz, bridge 60 MHz on the LFE5U-85F, every clock met on the committed seed and one other | seeds 1, 3 and 4 of four meet every clock: seed 1 core 59.94, sdram 131.10, usb 156.49, pixel clocks 124.94 and 166.56 MHz; seed 3 core 55.86, seed 4 core 53.53; seed 2 routed with the core at 48.99 MHz (known issue 1) | 1b61a29 | `runs/pnr-release-1.2.md` |
| hold | nextpnr printed no hold violation on the routed seeds, which it would report as an error; its hold analysis is partial, as its section of the floorplan record shows on planted designs (known issue 6) | 1b61a29 | `runs/pnr-release-1.2.md`, `runs/pnr-floorplan.md` ("Hold") |
| every clock crossing listed, synchronized and bounded in the routed delays | 113 routed crossing nets against the specification's list on seeds 1, 3 and 4, no problem; `make crossing-check` in CI with three planted crossings, and the routed check fails on a missing synchronizer or no crossing net | 1b61a29 | `runs/pnr-release-1.2.md` |
| every port with its pin and I/O standard, sensors at 1.8 V on the left, SDRAM and bridge at 3.3 V on the right, about 100 of 259 I/O | 101 pins, `make pin-check` and `make io-check` in CI, generated board tables | 1b61a29 | `doc/handoff.rst` |
| each external interface budgeted, assumed figures marked | SDRAM 0.93 ns least slack, bridge 1.67 ns, sensor 6.0 ns; bridge falling-edge inputs at least 5.90 ns in the routed design, 10 of 10 checks; the ASIC top's ports constrained from the same budgets | 1b61a29 | `doc/interface.rst`, `runs/pnr-release-1.2.md` |
| both cameras triggered in the same core cycle, IMU stamps on the core timebase to 20 µs | every top-level test times both EXPOSURE pins and every IMU stamp, which must lie at t+2 to t+3 from the edge that samples INT; `planted_exposure`, `planted_imu`, `planted_stamp_at_end` caught | 1b61a29 | `doc/design_review.rst` |
| a stopped pixel clock drops only that camera's frame | `gyro_pixel_stop` in CI and the 300-frame run's stopped clock | 1b61a29 | `runs/fullrun.md` |
| each reset alone, in mid-traffic, with an access in the first cycle after it | core, PLL lock (`lock_loss_link` with each split of the bridge forced), SDRAM controller, bridge, each channel (an I2C transfer cut in its acknowledge and in a read bit), each pixel domain, IMU and trace resets in the top-level or unit testbenches | 1b61a29 | `doc/design_review.rst` |
| testbench line coverage of 90% | 92% of lines (1,944 of 2,099), 91% of branches, over the 55 CI tests of the top-level testbench at 104 slots | 1b61a29 | `runs/coverage.md` |
| smoke test on the synthesized netlist | the pin-level bench passes at 104 slots with builds, one tracked frame pair, IMU records and the trace readout equal to the model, three plants caught | 1b61a29 | `runs/release-checks.md` |
| no unknown control output after reset (Icarus four-state run) | no unknown pin value at 23,184 clock edges over 30 µs at 104 slots, planted unknown caught | 1b61a29 | `runs/release-checks.md` |
| the bitstream packs | ecppack wrote the bitstream of every seed that routed; CI packs both builds | 1b61a29 | `runs/pnr-release-1.2.md` |
| planted faults in copies of the design and the constraints, caught by their checks | 12 RTL and constraint rows (11 caught, 1 shown equivalent) with each row's verdict line, 7 constraint faults, 3 crossing faults, 8 planted routed reports, ASIC constraint faults (8 to the parser, 5 to OpenSTA), floorplan tables and each unit testbench's plants; every row runs in CI | 10fa1ec (verdict lines), 7edadca (CI) | `runs/planted-faults.md` |
| protocols model-checked | frame buffer, store pipeline and bridge replay in Murphi, no error | 261335c | `runs/murphi-models.md` |
| the ASIC top builds | `make asic-synth` in CI: the 104-slot ASIC top in generic gates with the macros and clock cells as black boxes, clock and port constraints in standard SDC checked against the netlist and read by OpenSTA; `make asic-test` runs the bridge at its pins | 1b61a29 | `doc/handoff.rst` |
| CI at about twenty minutes | a fresh clone with an empty HOME passed 28 checks in 454 s | 7edadca | `runs/ci-time.md` |
| about 47,400 LUTs, 138 RAMs, 114 multipliers (estimates) | 51,329 LUT equivalents, 172 block RAMs, 106 multipliers; 57,539 placed logic cells (68.8%) | 1b61a29 | `runs/pnr-release-1.2.md` |
| 208 features per camera at the same clocks and latency | the product build: the rows above are of 208 features per camera | 1b61a29 | `runs/fullrun.md` |

## Known issues

Every missed target, failing test, unbuilt part and known weakness is listed here.

1. **One seed of four misses the core clock, on a quasi-static path.** The design fills 68.8% of
   the logic cells. From a clean clone of the release RTL router1 routed all four seeds, and seeds
   1, 3 and 4 met every clock, so the committed seed and two others meet the requirement. Seed 2
   routed with the core at 48.99 MHz, on the fan-out of the quasi-static WIDTH register into the
   pyramid builders, which nextpnr times as a single-cycle path and which a register stage at the
   builders would take out of the worst paths; that RTL change was not made. Seed 3 took 71
   minutes to route, with its last few hundred arcs in batches of over 200 s, and the core's worst
   paths are three quarters routing. On release 1.1 only one seed of four routed, and the routers
   stalled on local congestion whose location was not mapped; the block RAM rows, 82.7% used, are
   the likely place (`runs/pnr-release-1.2.md`, `runs/pnr-104-slots.md`).
2. **LUT estimates exceeded.** The whole design takes 51,329 LUT equivalents by `make utilization`
   (57,539 placed logic cells, 68.8% of the LFE5U-85F) against the requirements' 47,400, and 172
   block RAMs against 138; it uses 106 multipliers against 114 (1b61a29). An engine alone with its
   hierarchy takes 6,665 LUTs against 6,000. Per unit of the flattened design the engines take
   23,758 against 24,000, the IMU unit 5,990 against 4,500, the store 4,279 against 3,500, the
   template builders 5,508 against 4,000, capture 2,786 against 2,400 and the host group 1,929
   against 1,500. These per-unit figures moved by up to 1,500 LUTs between release 1.1 and this
   release although those units' RTL did not, because the split follows the names synthesis leaves
   on shared logic, so they carry that uncertainty (`runs/pnr-release-1.2.md`). The figures are
   estimates, and the design was neither padded nor cut to meet them. The block RAM count is the
   tile buffers' move out of LUT RAM, made to take logic cells out of the engines.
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
7. **Lane occupancy.** With tile reads arriving after 100 to 200 cycles the lanes are busy 87.0% of a
   full-load pass (70,659 cycles, 1.41 ms, in the engine bench), because two contexts can wait for
   tiles at once, and the shared x and y update reaches the manager two cycles later at each level
   end. The loop is 48 cycles deep against the architecture's estimate of about 31. The pass is
   still far inside the tile-read window (`runs/engine-logic.md`).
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
13. **Two memories keep the FPGA wrapper's old-data emulation.** `vio_sram_dp` maps an instance
    with `OLD_DATA = 0` to bare block RAM, and every simulation checks that its ports never meet on
    a word. The flat-field sums and the IMU ring keep the emulation, because a host read or the
    predictor's walk can meet a write there. Their emulation takes about 266 flip-flops and 155
    LUTs, taken as the difference of earlier measurements and not measured again. The store's host
    rows are freed: a window read of the row being written is held one cycle
    (`runs/store-host-rows.md`), and pixel reads made during a window read may return a mix of the
    old and new rows, as the interface document states.
14. **The 96-slot build is not placed or run at full length on this tree.** CI synthesizes and
    packs it, and `make floorplan-fit` places its block RAMs in the floorplan's rows, but its last
    routed and 300-frame runs are those of release 1.0 (c85a03f).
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
22. **The 192-feature full run traces a diverging iteration run, not a lost feature.** The
    208-feature run's scene has a divergence limit of 6 and its trigger catches a feature that the
    chip and the model report lost as diverged. `fullrun` on the 96-slot build keeps its scene
    without a limit and its trigger at a growth of 3.
23. **Crossing check limits.** `make crossing-check` takes a multi-bit synchronizer's Gray coding
    from the pointer register it samples rather than proving it, and accepts logic on a reset
    request into a reset synchronizer without showing that the path cannot glitch.
24. **Stall reports read internal signals.** The store, SDRAM and top-level testbenches name a stalled
    unit from signals inside it, and only when a waiting test times out, so renaming those signals
    breaks the benches. The planted-fault runner accepts any failing exit below 128 from a check
    that names its fault.
25. **Release checks on the release RTL, not on the release commit.** The routed runs, the
    300-frame run, the four-state run and the netlist smoke test are of a clean clone of a commit
    with the RTL of 1b61a29 (the same synthesized netlist), the coverage run of 1b61a29, and the
    planted-fault table's verdict lines of 10fa1ec. The commits after 1b61a29 change the benches'
    shared code, the documents and the records. The frame pair at 752x480 was not run again, since
    its tracking RTL is unchanged since f569847.
26. **Top-level CI set under load.** With three jobs on a machine loaded by other runs the CI set of
    the top-level testbench took up to 21 minutes, so its limit is 1,800 s and each test's 1,200 s.
27. **Stamp checks in simulation.** The synchronizer never resolves late in simulation, so only the
    t+2 stamp is seen and t+3 is not exercised. `gyro_ring_write` covers a ring write against a
    predictor job of camera 0 alone; the second camera's case is covered by `tb/imu_math` only.
28. **Record and trace link bounds are argued.** That trace capture's holding register is never
    overwritten and that a record waits at most 11 cycles at the queue are derived in the
    specification and exercised by the tests at their bounds, not proven. The 11-cycle bound counts
    one marker per camera, but a camera can take three queue operations in a row (marker, failed
    reservation, new marker) while a general entry is free, which would give 13; this was found by
    reading the arbitration and is not checked.
29. **Planted fault M11 depends on the simulator's fill.** Deleting `.sum_valid` leaves an input
    undriven, and the collision that its narrowed text names appears at the check's seed 1 and at
    seed 4 but not at seed 3. A deterministic version of the fault did not build, so the row stays
    as drawn (`runs/planted-faults.md`).
30. **Meetings shown at the top level only in part.** `reservation_meet` gets both builders and a
    frame reservation to request in one cycle only while the host stalls and the queue is full,
    and sweeps each builder's request against a frame reservation rather than all three at once,
    relying on nominal clocks and measured delays. `clear_meets_set` raises the publish overflow by
    showing tracking control the store's last publish again, since a correct store never publishes
    twice, so the exact same-cycle meeting of a STATUS clear and an overflow is shown by the
    `tb/engine` control bench alone.
31. **Tile writes are not gated by the context's state.** The tile buffer's no-collision rule rests
    on the store answering each tile request with exactly its rows. A stray row for a context in a
    turn would stop a simulation at the collision check but is not prevented in hardware. The
    engine bench's `held-tiles` run serves held tiles out of order, which the store never does.
32. **The ASIC constraint checks time nothing.** The ASIC top's constraints give every bridge,
    sensor, IMU, I2C and EXPOSURE port an input or output delay from the interface budgets and
    cut the reset button, INT, the I2C levels, RESET_BAR and the LEDs. OpenSTA reads them against
    the generic netlist with a generated Liberty of nominal delays, so it shows that every
    command, object and clock is accepted, every register is clocked, every timed port has a
    setup and a hold path on its own clock and the crossing bounds apply, not that any of them is
    met. The pad cells are not in the netlist, so their delays are missing from every port path,
    the peer and board figures are the interface document's assumed ones, and no load or drive
    is set, because those come from the ASIC team's pad library. The asynchronous groups use
    `-allow_paths`, an SDC 2.1 option that an older timer would reject. `flow/asic_check.py` knows
    a fixed command list, so a new kind of constraint fails until it is added. It does not
    recompute the delay figures from the interface document, so a mistyped figure passes it.
33. **Routed-report checks in CI run on generated reports.** `make flow-checks` builds its planted
    reports from the specification's lists and the placed pin shell, because CI has no routed
    design; the same plants were applied to a real routed report by hand once. The routed bit count
    of a synchronizer relies on nextpnr's cell names.
34. **Builds take two more cycles.** With the reservation registered at both ends a build waits
    two cycles longer before its hold request.
35. **The memory wrappers' collision check is not gated by reset.** `lock_loss_link` with `--seed 8`
    stops at simulation time 0, before the first reset has taken effect, because the random
    initial state of camera 1's pyramid builder reads and writes one line-buffer word in that
    cycle. The check in `vio_sram_dp` fires on any such cycle. CI runs seed 1, and
    `bridge_reset_read` passes seeds 1 to 24.
36. **The ASIC top is simulated at its bridge only.** `tb/asic` runs host traffic through
    `vio_asic_top` with the cameras and the IMU idle, so whole frames under a full-load pass at 27
    MHz, which the specification states for both tops, are shown on `vio_top` alone. The bench
    checks the bridge's cycle relation at the pins, which a single rising-edge input register
    would also give, not the hold margin that the falling-edge capture buys.
37. **The lock-loss race is shown by forcing its outcomes.** Two-state simulation cannot show the
    race, so `lock_loss_link` forces each split of the bridge's receive skid and transmit fill at
    one position (the first handover after eight replies) and checks that the reset clears it.
    On the release 1.1 RTL the receive splits leave the link shifted, while the transmit splits
    left nothing shifted in simulation, since the stale byte falls inside the record that the
    core reset cuts.
38. **Limits of the new unit tests.** `usb_stop_led` lets the usb clock return at one point of the
    detector's 128-cycle cycle, and its 144-cycle bound for LED 3 to light again is loose (about
    82 by reasoning). The capture bench requests the channel reset for one cycle, which the
    channel stretches, not with the 64-cycle pulse of a RESET write, and its check that SDA never
    falls with SCL high outside a START samples once a core cycle.
39. **Some documented outcomes are read from the RTL only.** The interface document's outcomes of
    EXPOSURE_LENGTH 0, TIMEOUT 0, PREDICTION_MODE 3, a BUILD_SLOT above 2*SLOTS-1 and the periodic
    trigger's schedule after a FRAME_PERIOD write were taken from reading the RTL, and no test
    runs them.
