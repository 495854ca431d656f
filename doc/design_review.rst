Design review
=============

The architecture was reviewed against the requirements before the RTL was written, by working
concrete cases through it: rates, buffer depths, clock crossings, resources and pins. Each row gives
the failing case, its severity, the fix now in the design and the test or run that covers it.
Tests named with ``tb/top`` are cases of the top-level testbench (``make -C tb/top ci``), and the
others are unit testbenches (``make -C tb/<unit> test``). A row whose test does not exist yet says
so, and the README lists it as open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The SDRAM controller alone is reset 2 ms after the last pixel with tile reads queued. The
       core keeps counting the flushed tags as outstanding, so the contexts never finish, the
       buffer is never released and the camera stops. A reset 50 µs after the last pixel could
       also publish a frame with lost writes, and the first ACTIVATE may hit a bank with a row
       still open.
     - serious
     - Outstanding tags end with an error and their features finish with ``store_error``. A frame
       is published only after the macro reports its last write issued at the pins. Every reset is
       followed by PRECHARGE ALL and a mode-register load.
     - ``tb/top`` ``sdram_reset`` (controller reset in the pass and half-way through a readout,
       under the timing-checking SDRAM model), ``tb/sdram`` macro-test (nine resets in mid-traffic,
       each followed by a request in the first cycle after it), ``tb/store`` ``reset_write``,
       ``reset_read``, ``split_reset``, ``flush_reset`` and ``core_reset``, and ``make model``.
   * - DR-2
     - Camera 0's pixel clock stops in frame N. Integrating only N to N+1 misses a frame of
       rotation, 35 px at level 0 at 300 deg/s, beyond a level-3 tile.
     - serious
     - Each camera integrates from the trigger of its last tracked frame, with a 256-sample ring
       and slots lost after a 128 ms gap.
     - ``tb/top`` ``gyro_pixel_stop`` (camera 0's pixel clock stopped in frame N under fast
       rotation, frame N+1 integrated from N-1's trigger with the samples that reached the chip
       through the IMU pins, its features surviving, against a hold-mode copy of the model),
       ``imu_gap`` (an IMU silent for 135 ms and a camera without triggers for 135 ms, every slot
       of the frames concerned reporting ``no_prediction``), ``pixel_stop`` in hold mode, and the
       model's "gyro across a dropped frame" test for the arithmetic. The front end's 256-entry
       ring is tested in ``tb/imu`` ``ring_wrap``.
   * - DR-3
     - A template build for a free slot arrives 0.3 ms into the pass. Whether the slot is tracked
       depends on SDRAM arbitration, so the model cannot follow it.
     - serious
     - Staging set, COMMIT with a generation number, latch at publish, builds live from the next
       frame, builds of a live slot rejected.
     - ``tb/top`` ``random_writes`` (builds, frees, threshold, mode and table changes with
       COMMIT at random times, builds naming a frame whose pass is still running, seen to fail on
       ``planted_generation``), ``tb/engine`` tracking control checks and ``make -C model
       test``.
   * - DR-4
     - A feature at (24, 240) is at (3, 30) on level 3, so its window spans columns -2 to 7.
       Block-linear addressing wraps a negative block index into another block.
     - serious
     - Every template and tile fetch is clamped and edge pixels are replicated. Loss is judged on
       the level-0 position.
     - ``tb/top`` ``borders`` (64 features per camera within 64 px of the four edges and four
       corners), ``tb/builder`` (positions near and outside every border, saturated origins) and
       ``tb/store`` ``pyramid``.
   * - DR-5
     - CI frames of 48 lines give a 6-row level 3, so no template fits and the coarse-to-fine
       hand-off never runs in CI.
     - serious
     - The CI window is 288 x 320, so level 3 is 36 x 40.
     - ``tb/top`` ``tracking`` (at least 80% of feature records converge at every level, seen to
       fail on ``planted_convergence``).
   * - DR-6
     - The model takes the RTL's timestamps as inputs, so a late stamp or a late EXPOSURE output
       passes unnoticed.
     - serious
     - The testbench checks both EXPOSURE edges in one core cycle and every IMU stamp within
       20 µs of its interrupt.
     - ``tb/top`` in every run: the EXPOSURE check, seen to fail on ``planted_exposure``, and the
       IMU stamp check, which pairs every IMU record with the testbench's own record of its
       interrupt time and checks its rates against the sample the IMU model sent, seen to fail on
       ``planted_imu`` (the INT pin 40 µs late at one interrupt, 2 µs late at another).
       ``imu_stamps`` runs it with the IMU's oscillator 420 ppm slow and 0.4 µs of jitter, and
       ``imu_model`` checks the IMU model against a testbench SPI master. ``tb/imu`` checks
       every stamp against its interrupt edge within 2 to 3 core cycles, with both cell sets, and
       fails on the planted ``stamp_at_end`` (the stamp taken when the burst ends, 758 cycles
       late).
   * - DR-7
     - DQ captured on a shifted clock while its output register runs on ``sdram``. An ECP5 I/O
       cell has one clock, so packing fails on all 16 DQ pins.
     - serious
     - Every DQ register on ``sdram``. Only the SDRAM clock pin is driven from ``sdram_shift``
       through ODDRX1F, with the phase (202.5 degrees) set by the interface budget.
     - ``make pack-check`` in CI, the macro packed with the project's SDRAM pins (every pin
       register in its IOLOGIC, no clock conflict), and the SDRAM budget in the interface
       document, section "SDRAM".
   * - DR-8
     - With registered TXE# and WR#, the bytes driven in the two edges after TXE# rises are not
       taken. 384 records exceed the bridge's 1 KB buffer, so this happens every frame.
     - serious
     - The bridge retires a byte only when WR# and TXE# were both low at the same edge and sends
       it again otherwise. With the fix of DR-13 it keeps one byte in flight.
     - ``tb/top`` ``bridge_backpressure`` and ``bridge_single_edge``, ``tb/host`` ``txe_random``
       and ``txe_single_edge``, and the bridge replay model in ``make model``.
   * - DR-9
     - The host stops reading for 25 ms. Frame N+1's header is dropped while its records get in,
       so the host files them under frame N.
     - moderate
     - A frame's header and records are reserved at publish, or the frame joins its camera's
       results-dropped marker (DR-17). Build replies have reserved entries.
     - ``tb/top`` ``host_stall`` (seen to fail on ``planted_header``) and ``tb/host``
       ``queue_stall`` and ``queue_keepout``.
   * - DR-10
     - At odd alignment a tile moves 288 bytes, so a frame pair reads 442 KB. A read-data FIFO of
       one word per core cycle caps reads at 100 MB/s.
     - moderate
     - Budget redone (5.1 ms at 192 features, 5.6 ms at 208). Two SDRAM words per read-data entry.
     - ``make -C tb/top fullsize`` (3.68 ms from last pixel to last record at 192 features per
       camera, one frame pair), ``make -C tb/top fullsize-208`` (3.03 and 3.12 ms at 208 features
       on f569847), the 300-frame run at 208 features (worst 4.196 ms, ``runs/fullrun.md``),
       ``tb/sdram`` throughput (175 MB/s of tile rows) and ``tb/store`` ``tile_rate``.
   * - DR-11
     - A 16-cycle turn needs ten template rows. At one row every two cycles the compute takes
       1.54 ms rather than 1.23 ms.
     - moderate
     - One template row per cycle, with the next context's first rows fetched during the current
       turn.
     - ``tb/engine`` full load with every feature at the cap (lane occupancy 99.2% with tiles at
       once, 87.7% with tiles after 100 to 200 cycles).
   * - DR-12
     - Engine, slot, level, iteration, position, update and residual need 90 bits against a 72-bit
       trace entry.
     - moderate
     - The update is dropped, since it is the difference of successive positions, and a
       level-start event records the starting position. That leaves 66 bits.
     - ``tb/top`` ``trace_diverging`` (under fast rotation in hold mode the first iteration whose
       error has grown twice triggers capture, that feature is then lost as diverged, and the whole
       ring read back through window 0x9 is compared entry by entry with the model's trace of each
       feature, every update rebuilt from two successive points, seen to fail on a point moved by
       1/256 pixel) and the trigger of the same kind in ``make -C tb/top fullrun``.

Second review
-------------

A second reading of the plan against the requirements worked five more cases through it. Each one
held for the plan as first written, and the design now handles all five.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-13
     - The bridge drives bytes A, B and C on consecutive edges, and TXE# is high at the edge that
       presents A only. B is on the pins before the bridge sees the refusal, so the FT232H takes B,
       and the replay then sends A after it. Nothing in the FT232H's protocol gives TXE# a minimum
       high time.
     - serious
     - One byte in flight. A byte is driven only after a cycle with WR# high and is judged two
       edges later, so nothing follows a refused byte. Writes run at 30 MB/s, and a frame pair's
       records leave in 0.14 ms.
     - ``tb/top`` ``bridge_single_edge`` (seen to fail on ``planted_byte_swap``), ``tb/host``
       ``txe_single_edge``, ``txe_random`` and ``write_rate``, and the bridge replay model in
       ``make model``, which finds the reordering with the earlier rule.
   * - DR-14
     - A build on frame N for a free slot is granted 2 µs before N+1 is published and runs past the
       publish, so the slot would be written while it is live, or go live with a position of N and
       a gyro interval that starts at N+1.
     - serious
     - Already in the design. A hold on N postpones the publish of N+1, and once N+1 is complete
       and N's pass is over the publish goes ahead of any new hold, so it waits for at most one
       build. The build's slot is live from N+1, and the command behind it is refused as stale.
     - ``tb/top`` ``build_straddle`` (GO swept from 300 µs before to 200 µs after the last pixel
       of N+1, with no publish while a hold is active), ``tb/store`` ``hold`` and the store
       pipeline model in ``make model``.
   * - DR-15
     - The bridge alone is reset half-way through a bulk write of 192 predictions. The rest of the
       payload is read after the reset, and a payload byte equal to the sync byte starts a packet
       that can write any register. Bytes lost from the record stream misframe the host's side
       in the same way.
     - serious
     - Both directions are framed in COBS with a zero-byte delimiter that cannot occur inside a
       frame, and the decoder checks each frame's length against its count. After a bridge reset
       the decoder discards everything up to the next zero byte, and the chip starts its stream
       with a zero byte.
     - ``tb/top`` ``bridge_reset_packet`` (seen to fail on ``planted_misframe``) and ``tb/host``
       ``bulk_write_reset``, ``framing`` and ``transmit_reset``.
   * - DR-16
     - The SDRAM controller is reset during the pass of frame N, and slot 2 ends with a store
       error while slot 1 has finished. Slot 2 keeps its position of N-1, but gyro prediction
       integrates from N's trigger for every slot of the camera, so slot 2 misses a frame of
       rotation, 39 px at 300 deg/s with a 450 px focal length.
     - serious
     - A store error makes the slot's prediction for the frame its position, so every slot of a
       camera refers to the same frame after each pass. The model follows the same rule.
     - ``tb/top`` ``gyro_store_error`` (store errors in frame E under fast rotation, frame E+1 in
       gyro mode projecting each such slot from its stored prediction and integrating from E's
       trigger), ``store_error_prediction`` (a model that keeps the old position disagrees with
       the chip), ``tb/engine`` with store errors in gyro mode followed by hold mode, and the
       model's "gyro after a store error".
   * - DR-17
     - The host stops reading for 40 ms. Both cameras' reservations for N+1 fail in the same
       microseconds, the single kept marker entry goes to camera 0, and camera 1's N+1 and both
       N+2 frames reach the host with neither header nor marker.
     - moderate
     - Each camera keeps one pending marker outside the queue, with its first and last frame
       numbers, their generations and counts of flagged frames and unsent records. Later drops
       extend it, and it is written as soon as a general entry is free, ahead of that camera's
       next header.
     - ``tb/top`` ``host_stall_both`` and ``tb/host`` ``queue_stall``, ``queue_markers`` and
       ``queue_marker_race``.

Third review
------------

The design as built was read again, without running anything, for the mistakes that design and
verification engineers make: checks that cannot fail, expectations taken from the design under test,
per-domain resets, I/O budgets and claims that the run records do not support. Each case below held
for the design as read, and each row names the test or check that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-18
     - The top-level testbench turns every record with ``store_error`` into a store-error input
       of the model, takes a build's ``frame_stale`` from the reply and copies the header's dropped
       and overrun bits. An engine that reports ``store_error`` on a healthy feature, or a builder
       that refuses every build as stale, gives 0 mismatches.
     - serious
     - Store errors come from tile reads that a controller reset ended with an error row, header
       flags from the sensor model's own frames, resets and disables, and stale builds from the
       publishes against each GO and reply. The chip's answer is taken only in the races that the
       specification leaves to timing, and the testbench counts them.
     - ``make -C tb/top ci`` builds a copy of the engine that reports ``store_error`` for one
       slot and level on a clean tile and fails unless ``tracking`` then reports the mismatch.
       ``planted_expectations`` misleads each derived expectation once.
   * - DR-19
     - The 300-frame run fell to about 54 features per frame and still passed, because the fewest
       features and the frames at the cap were printed but not checked.
     - serious
     - The run fails on any mismatch, when fewer than the requested frames per camera are measured,
       when a header's count differs from its records, when a frame has fewer than 90% of its
       features at the cap, and when the latency exceeds 8 ms.
     - ``make -C tb/top fullrun``, seen to fail with a lowered latency limit and a raised cap share.
   * - DR-20
     - The README counted register read answers among the records compared with the model, and no
       read answer was compared with anything. It claimed CI synthesis of the 104-slot build, which
       CI did not run.
     - moderate
     - Only compared records are counted. Every read answer is checked against what the host
       wrote, the register's reset value or its bounds. CI synthesizes and packs the 104-slot
       build.
     - ``tb/top`` ``registers`` and ``planted_expectations`` (a read answer with a flipped bit),
       ``make ci`` ``synth``, which builds 104 slots, and ``synth-96``.
   * - DR-21
     - Every planted fault of the top-level testbench corrupts the testbench side. The planted-fault
       runner and the store bench count any failing exit as a catch, a crash or link error
       included, and the constraint fault is caught by a plain diff of the LPF.
     - serious
     - Each row of the fault table names the failure its fault must produce, and a crash, a
       time-out or another message is not a catch. RTL faults are checked by the top-level
       testbench, and the constraint fault by comparing every placed I/O cell with the pin plan.
     - ``make planted-faults``, ``make constraint-mutants`` and each unit testbench's plants, as
       ``runs/planted-faults.md`` records.
   * - DR-22
     - The core domain is never reset after power-up in the top-level tests, the SDRAM first-cycle
       check passes with zero offers, the frame after a channel reset may be dropped, and no pixel
       domain can be reset alone.
     - serious
     - A core reset and a PLL lock loss in mid-pass have a specified outcome for the host. The
       SDRAM reset is timed so that a tile request waits at its end. RESET bits 5 and 6 reset one
       pixel domain, and capture aborts the frame in progress at once (cause 7). The frame after a
       channel reset must be built whole.
     - ``tb/top`` ``core_reset``, ``pixel_reset``, ``sdram_reset`` (fails on zero offers in the
       first cycle) and ``domain_resets``, ``tb/video`` pixel reset step.
   * - DR-23
     - The SDRAM clock pin is left at the default slew, while its budget assumes the clock-to-pad
       of the command pins, and read setup has 0.98 ns left.
     - serious
     - The SDRAM clock pin switches at fast slew like the commands, which gives 0.98 ns of read
       setup, and the LPF states the slew of every driven pin.
     - ``make pin-check`` and ``make io-check``, which compare every pin's slew with the plan and
       recompute the budgets from the placed pin shell, and the constraint fault
       ``slow_sdram_clock``.
   * - DR-24
     - The pixel inputs are captured on the rising pixel clock with no budget, the structure that
       needed a falling-edge capture at the bridge, and the LPF constrains 27 MHz where the
       interface allows 36 MHz.
     - moderate
     - A budget at 36 MHz for a sensor that launches on the falling PIXCLK edge keeps the rising
       capture edge (9.0 ns setup, 6.0 ns hold on assumed figures), and the LPF constrains both
       pixel clocks at 36 MHz.
     - ``make io-check`` and the constraint fault ``slow_pixel_clock``.
   * - DR-25
     - The bridge budget leaves 0.67 ns of output setup at the FT232H with the outputs at the
       default slew, and 0.2 ns of input hold on 127 DELAYG taps that nextpnr does not time. A
       late WR# retires a byte that the FT232H never took.
     - serious
     - RD#, WR#, OE#, SIWU# and D switch at fast slew (1.67 ns of output setup), and D is sampled
       on the falling edge in its own I/O cell and retimed, like RXF# and TXE# (3.2 ns setup,
       5.3 ns hold). The DELAYG is gone, and the routed half-cycle nets are checked.
     - ``make io-check``, the constraint fault ``slow_bridge_write``, ``make pnr`` and the bridge
       tests of ``tb/host`` and ``tb/top``.
   * - DR-26
     - The crossing check recognises a synchronizer by a flop name and accepts any cross-domain
       endpoint on a reset pin, so an 8-bit synchronizer on a binary counter, or a core flop reset
       directly by the usb reset, passes.
     - serious
     - The check runs on a flattened netlist against the specification's crossing list by
       instance, with widths, Gray-coded sources for multi-bit synchronizers and reset endpoints
       only on reset synchronizers.
     - ``make crossing-check`` with three planted crossings, all caught, and the routed check in
       ``make pnr``.
   * - DR-27
     - With the ASIC's divided clock the I2C reset synchronizer releases up to about 250 core cycles
       after the channel reset, but the register window waits only two cycles, so a command can
       reach a master still in reset.
     - serious
     - The master's out-of-reset flag is synchronized back into the core and gates the window.
       The IMU front end's SPI master follows the same rule for its window, ring port and records.
     - ``tb/video`` with the ASIC cells (a planted two-cycle gate fails by name) and ``tb/imu``
       ``reset`` on both cell sets (a planted ungated window fails by name).
   * - DR-28
     - WIDTH or HEIGHT written while a camera is enabled or a pass is open leaves the outcome
       undefined. The loss of a register read record at a bridge reset is specified but untested,
       and the specification says one record where up to three are lost.
     - moderate
     - Geometry writes are refused with the geometry flag while a camera is enabled, a pass is open
       or a build runs. The interface document states that every read the serializer holds is lost.
     - ``tb/top`` ``geometry_lock``, ``tb/host`` global control checks, ``tb/top``
       ``bridge_reset_read`` (seen to fail on ``planted_cut_read``).
   * - DR-29
     - The placement picture shows no units, so the floorplan cannot be read against the block RAM
       and multiplier columns.
     - minor
     - The picture colours each tile by the unit that holds most of it, with a legend.
     - ``make pnr`` placement picture, ``runs/`` records.
   * - DR-30
     - An IMU reset during a predictor's ring walk leaves the walk reading a ring that no longer
       answers, and intrinsics outside their range have no defined outcome.
     - moderate
     - A walk that sees the ring count drop to zero ends without a prediction. Intrinsics outside
       the specification's range give ``no_prediction`` for the frame, in the RTL and the model.
     - ``tb/top`` ``imu_reset``, ``tb/imu_math`` out-of-range cases and the model's "gyro
       intrinsics out of range".
   * - DR-35
     - A channel or pixel-clock reset takes camera 0's frame N before its first pixel has left
       capture's core side: FRAME_VALID rises during the reset, or the first pixel sits in the
       front end, the crossing FIFO or the pipeline's first two stages. Nothing reaches the
       builder, so no header or marker names N and the host sees a gap in the frame numbers.
     - moderate
     - The front end reports every FRAME_VALID fall and, on leaving reset, whether FRAME_VALID is
       high. The channel keeps outside its reset whether the current frame's start beat reached
       the pipeline, and announces a frame cut before that with ``frame_start`` and
       ``frame_abort``, so the store announces it as dropped.
     - ``tb/top`` ``cut_before_first_pixel`` (a pixel-clock and a channel reset in each of the five
       windows, read from the channel as the reset begins, seen to fail on the design before the
       fix with no header for any of the ten frames), ``tb/video`` lead steps (a reset in the
       FRAME_VALID lead and a first pixel lost at the FIFO after a channel reset, seen to fail
       before the fix).
   * - DR-36
     - The top-level testbench accepts clean, dropped or overrun for any frame that a core,
       controller, channel or pixel-clock reset comes within about 100 µs of, so a frame dropped
       by a reset that cannot touch it passes. After a core reset it looks a frame number up among
       the frames before the reset, so a header of a frame never sent passes, and a dropped header
       of an unsent frame is always accepted. No test shows that rows not yet fetched at a
       controller reset leave with an error.
     - moderate
     - Header flags follow the specification's reset table. A channel or pixel-clock reset drops
       a frame from its FRAME_VALID rise to its end at the core side, a controller reset from its
       start at the store to its last write issued. Timing decides only within 0.2 µs before and
       2 µs after the first span and 3 µs before and 20 µs after the second. A core reset decides
       no flag, lookups stay in one epoch and a header of an unsent frame fails. Rows that the
       store had not issued when a controller reset began must carry an error.
     - ``tb/top`` ``reset_windows`` (four resets just outside those spans, frames whole),
       ``planted_reset_windows`` (their headers flagged dropped, each reported by name),
       ``planted_reset_lookup`` (a dropped header after a core reset naming a frame from before
       it), ``unfetched_rows`` and ``planted_unfetched_rows`` (those rows seen without their error
       bit).

Review of the IMU path
----------------------

The IMU front end, the predictor's ring walk and the testbench's stamp check were read again
without running anything. Each case below was then shown by a test on the design as it stood,
and the row names the test that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-31
     - A sample is written to the full IMU ring in the cycle a predictor job starts. The job took
       ``ring_write_index`` and ``ring_count`` as they stood before the write, so its first read
       returned the new sample, stamped after T1. The walk found no sample before T0, and every
       live slot of the camera reported ``no_prediction``.
     - serious
     - The front end shows the write on ``ring_write``, and the job adds it to the pointers it
       takes, so it walks the ring as it stands at the end of its start cycle. A write in a later
       cycle lands on an entry the walk has read or does not read.
     - ``tb/imu_math`` (a write in the job's start cycle and in each of the three cycles after
       it, on partly filled and full rings, bit for bit against the model, and the planted
       ``stale_pointers`` caught) and ``tb/top`` ``gyro_ring_write`` (the same eight cases at
       the IMU pins, every frame compared with the model). On the design as it stood both
       reported a full-ring frame without prediction that the model predicted.
   * - DR-32
     - The top-level stamp check accepted a stamp up to 1,000 cycles from its interrupt, so a
       stamp taken when the burst ends (about 14 µs late) or one taken before its interrupt
       passed, and ``planted_imu`` showed a stamp 2 µs late passing.
     - serious
     - Every stamp must be t + 2 or t + 3, with t taken from the core edge at which the
       testbench drove INT high, and the requirement's 20 µs stays the outer limit.
     - ``tb/top`` in every run, ``planted_imu`` (the 2 µs late stamp caught by the inner bound,
       the 40 µs late one by the outer) and ``planted_stamp_at_end`` (every stamp read as the
       cycle in which its burst ended, caught by the inner bound).
   * - DR-33
     - An INT edge in the cycle in which the pending sample is written was accepted, stamped and
       started a second burst, because the pending flag cleared a cycle before the ring write,
       while the specification counts that edge as an overrun.
     - moderate
     - An edge in the write cycle is an overrun, as the specification states. The edge in the
       next cycle is accepted.
     - ``tb/imu`` ``overrun_at_write`` (edges a cycle before, in and after the write cycle, with
       both cell sets, and the planted ``late_window`` caught).
   * - DR-37
     - ``imu_reset`` aimed its IMU resets at predictor jobs by extrapolating their delay after
       the trigger, which with both cameras on moves by tens of cycles from frame to frame, so
       another seed could miss the first-cycle case. The IMU model drew the same jitter in every
       test.
     - moderate
     - The IMU model is seeded from each test's seed. With camera 1 off, camera 0's jobs follow
       the frame's last pixel by a delay that varies by a cycle or two, and the test forecasts
       each job from the sensor's remaining pixel edges. Each run fails when none of its attempts
       lands a reset's end in the job's first cycle.
     - ``tb/top`` ``imu_reset``, ``imu_reset_2`` and ``imu_reset_3`` in CI, on three seeds.

Rebuilding a tracked slot
-------------------------

The 300-frame RTL run was read against the model's accuracy run, and the case below changed the
build rule. The row names its tests as above.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-34
     - The host refreshes the worn template of slot 40 on frame N while the slot is tracked in N's
       pass. The build is refused as ``slot_live``, so the host must leave the slot out of the
       valid mask for N and loses its record. The model's accuracy run sent 17% fewer records that
       way, and the 300-frame RTL run, which rebuilt only lost slots, placed 30.1% of its features
       within 0.1 px against the model's 98.0%.
     - serious
     - A build of a slot that is live in the held frame's pass waits until the slot's record has
       left its engine, which clears the slot's live bit at its write-back, and then writes the
       slot, with the new template tracked from N+1. No live bit rises while a frame is held, so the
       outcome does not depend on timing, and the model applies every build on N after its pass of
       N. ``slot_live`` is no longer returned.
     - ``tb/top`` ``rebuild_tracked`` (the model's rebuild policy after every frame's records, two
       builds per engine at each publish that wait for their slots' records, a slot lost and a slot
       freed while their builds wait, every record compared with the model, seen to fail on
       ``planted_rebuild``, whose mirror refuses those builds), the harness check in every top-level
       test that no builder writes while its slot is live (seen to fail once on a builder that does
       not wait), ``tb/builder`` (records leaving at random times in a hold, plant
       ``live_answer``), ``tb/engine`` (live bits from the pass start to each write-back, plant
       ``live``), the model's "chip rules" and ``make -C tb/top fullrun`` with the model's rebuild
       policy (97.82% of tracked features within 0.1 px).

Review of the closure change
----------------------------

The change that takes logic out of the whole design was reviewed against the requirements and the
changed plan. Two rows are findings on the memories, whose FPGA wrapper may now map to bare block RAM,
which leaves a read of the word written in the same cycle undefined, two on the fill and the
floorplan, and one on the trace buffer's burst bound.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-C1
     - The lanes read the template port on every even phase, valid turn or not, so an idle context
       keeps reading the rows of the last slot it held. Engine 1 tracks slots 96 and 97, context 2
       still names lost slot 100, both busy contexts wait on tiles, and the host rebuilds slot 100,
       which is allowed because it is not live. Builder writes and lane reads then meet on the
       same words.
     - serious
     - A template row is read only for a valid turn or a chosen next turn, so every read names a
       slot live in the pass, which the builder never writes. The banks map to bare block RAM.
     - ``tb/engine`` run with ``--rebuild-idle`` (after a pass that tracks one slot, every other
       slot, among them those the idle contexts name, is rewritten at every phase of the turn and
       then tracked against the model), seen to fail on the plant ``template-read``, the earlier
       read schedule, which the banks' collision check stops. The check runs in every engine and
       top-level test.
   * - DR-C2
     - The host reads trace entries while capture runs. A READ_INDEX write that names the entry
       being written, or the DATA2 pre-read of the next entry as the writer laps the reader,
       returns undefined data once the ring drops its emulation.
     - moderate
     - Such an access is held for one cycle and loads the new entry, as the interface document's
       "Trace capture, window 0x9" states.
     - ``tb/trace`` "readout while armed on the entry being written" (both accesses, the first
       checked to answer one cycle late), seen to fail on the plant ``ring_hold``, which the
       ring's collision check stops.
   * - DR-C3
     - The whole design places 66,656 cells, and two thirds of the device is 55,760. The named
       savings take out about 3,500 to 5,500 cells, which leaves 73 to 75% of the device, a fill
       not yet routed here.
     - serious
     - The changes were measured, not estimated, and the design was routed at the fill they
       reached. The specification's "Cell budget" holds each unit to its share of that fill.
     - ``runs/pnr-all-units.md``: 64,098 placed cells (76.6%), seed 3 routed and meets every
       clock, seeds 1, 2 and 4 do not route, so the fill is at the edge of what routes;
       ``make utilization`` against the budget.
   * - DR-C4
     - An engine's 24 multipliers take six of a row's 13 groups, and at 104 slots its 32 block RAMs
       do not fit beside it in one half row, so a floorplan by columns cannot be drawn.
     - moderate
     - The floorplan is drawn by rows, each camera's engines side by side on one multiplier row
       with their memories in the block RAM rows above and below.
     - ``flow/floorplan.tsv``, ``make floorplan-fit`` in CI against the 96-slot and 104-slot
       netlists with three planted tables, the floorplan check on every floorplanned placement,
       ``runs/pnr-floorplan.md``; the floorplan left more overuse than the placer's own layout and
       is not used by the release flow.
   * - DR-C5
     - Trace events average at most 0.229 per cycle per engine, but over a short window an engine
       can report 19W/48 + 2 events. Sent one every four cycles, 18.6 events against 10.5 sent at
       W = 42 would stall the engine or overflow a two-entry skid buffer, and LOST would not see
       the loss.
     - moderate
     - Each engine buffers its own events, nine of them, sized from min(19W/48 + 2, 11W/48 + 9)
       as the specification's "Capture never stalls an engine" derives it. A drop at the engine's
       buffer counts in LOST, and every simulation checks the engines' drop signals.
     - ``tb/trace`` worst burst at the event bound (18 events in the first 42 cycles, peak
       backlog 9 of 9), seen to fail on the plant ``buffer_depth`` with eight entries; the engine
       bench's trace buffer check and the top-level drop check in every test.

Review of the 208-feature product build
---------------------------------------

The change that makes 104 slots the product build (the last template bank in 512 x 36 blocks, the
tile buffers in block RAM, a 72% fill and the reservation handshake registered at both ends) was
reviewed against the requirements, the changed plan and the landed RTL. The reservation handshake
was worked through case by case (DR-P5).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-P1
     - The lanes issue a tile address every cycle, valid turn or not. While an engine waits on the
       store, an idle turn selects context 1, whose words 16 to 31 the store is writing, and reads
       its words 20 to 29, about one same-cycle read and write of a word per tile. LUT RAM
       tolerated it, a bare block RAM returns undefined data.
     - serious
     - The tile buffer is read only for a valid turn or a chosen next turn, as the template banks
       are, and both name only contexts whose tile is complete. The buffer keeps no old-data
       emulation, and the specification's memory table states the rule.
     - The wrapper's collision check in every engine and top-level test; ``tb/engine``
       ``held-tiles`` (each context's tile held back for 20 to 6,000 cycles while other contexts
       run, at 96 and 104 slots, every record against the model, failing if no tile row is
       written during an idle turn), seen to fail on the plant ``tile-read``, which reads a row in
       every cycle and which the collision check stops.
   * - DR-P2
     - The turn schedule is fixed to the phase. The tile address was registered at phase 13 and
       the row taken into the staging register at phase 14, so a register after the block RAM
       lands every row at phase 15, a cycle late.
     - moderate
     - The lanes give the block RAM the next cycle's address unregistered, and the block RAM's own
       address register takes the place of the old one, so the row arrives at its old phase.
     - ``tb/engine`` against the model, whose full-load passes keep their cycle counts; a copy with
       the address registered in front of the block RAM failed against the model in its first
       frame (run by hand, ``runs/engine-memories.md``); the engine out of context at 104 slots
       (``runs/engine-memories.md``, ``runs/engine-logic.md``).
   * - DR-P3
     - From 64,098 cells at 96 slots (76.6%), 104 slots add about 633 and the tile buffers take
       out about 3,000, which leaves 73.8% against 60,220 cells at 72%.
     - moderate
     - The engine was counted by part before anything was cut (``make utilization`` prints the
       engine's parts against their share of its estimate). The update shares one datapath
       between x and y, and four smaller changes follow from the count.
     - ``runs/engine-logic.md``; ``runs/pnr-104-slots.md``: 57,603 placed cells (68.9%) on
       af4effd, below the 72% aimed at, with ``make utilization`` at 51,373 LUT equivalents. Seed
       1 routes and meets every clock, the other three seeds do not route, so a second seed is
       still not met at this fill (README known issue 1).
   * - DR-P4
     - The plan gave two block RAMs for the inverse Hessians and one for slot state, while the RTL
       has three (416 x 78 bits) and two (104 x 40 bits).
     - low
     - The specification, the macro table and the floorplan table carry 27 block RAMs per engine
       at 96 slots and 30 at 104 (21 template, 3 inverse Hessian, 2 slot position, 4 tile
       buffer), 160 and 172 for the design.
     - ``make synth`` and ``make synth-96`` (172 and 160 DP16KD), ``make floorplan-fit`` in CI
       against both netlists, ``make asic-synth`` comparing the macro table.
   * - DR-P5
     - The worst core path of the routed release (seed 3, 17.75 ns against 20 ns) starts at a
       state register of camera 1's template builder and ends in the result queue's write
       enable, across the device. The builder's reserve-state decode fed the queue's grant and
       write enable directly, and the queue's ``reply_reserve_ready`` went back into the builder's
       next state in the same cycle.
     - moderate
     - The handshake is registered at both ends, with a request register at the queue input and
       a grant register at the builder. The builder sees its grant two cycles after it asks, the
       queue ignores the request left in its register while the reply is outstanding, and a reply
       reaches the queue at least five cycles after its entry is reserved, so it is never dropped
       or reordered. The timing and the meeting of both builders with a frame reservation are in
       the specification's "Build-reply reservation".
     - ``tb/top`` ``reservation_meet`` (both builders and a frame reservation request in one
       cycle while the host stalls, and each builder's request swept from -3 to +3 cycles around a
       frame reservation, every record and build reply against the model), ``tb/builder`` grant
       timing checks with the plant ``grant`` (the reserve state left on the unregistered grant), ``tb/host``
       early-grant check with the plant ``reserve`` (the queue granting on the unregistered
       request). No path between a builder and the queue is among the worst core paths of the
       routed 104-slot seeds (``runs/pnr-104-slots-paths.md``).

Review after release 1.0
------------------------

Release 1.0 was read again as a sign-off would read it. Each case below was shown on the release
tree, and the row names the check that now fails without the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-R1
     - ``make pnr`` ran seed 1 by default, which did not route the release netlist, while the
       release seed was 3, and ``make pnr-seeds`` passed whatever the seeds gave.
     - low
     - ``make pnr`` runs ``PNR_SEED``, the committed seed, under a 150-minute limit that fails the
       target. ``make pnr-seeds`` prints every clock's routed Fmax and worst path per seed and
       fails unless two seeds, the committed one among them, meet every clock.
     - ``make flow-checks`` in CI (four seed-table cases); the four-seed run of the 104-slot
       build, where ``make pnr-seeds`` failed with one seed of four and the committed seed 3
       stopped at the limit, after which seed 1 became the committed seed
       (``runs/pnr-104-slots.md``).
   * - DR-R2
     - ``flow/report.py`` checked each clock against the constraint in the report, never against
       the specification's, so an edited PLL divider passed. ``flow/crossings.py --report``
       passed with no routed crossing net, and ``flow/io_budget.py --routed`` passed "0 of 0
       checks met".
     - moderate
     - The report check reads the specification's clock table and fails on a differing or missing
       constraint. The crossing check requires every listed synchronizer with its bit count and
       clocks, and the I/O budget requires its stated checks.
     - ``make flow-checks`` in CI: eight planted reports, each rejected (the same plants applied
       by hand to the routed report of release 1.0, which the old scripts passed).
   * - DR-R3
     - The ASIC constraints bounded the crossings with ``set_max_delay -datapath_only``, an
       option of an FPGA vendor's format, and declared no asynchronous clock groups. An ASIC
       timer rejects the line or times core against usb as related clocks.
     - moderate
     - Standard SDC: asynchronous clock groups with ``-allow_paths`` and ``set_max_delay
       -ignore_clock_latency`` on the crossings. ``flow/asic_check.py`` parses every line and fails
       on an unknown command or option, and OpenSTA reads the constraints against the ASIC
       netlist.
     - ``make asic-synth`` in CI: the old line planted fails both the parser and OpenSTA, with
       two more OpenSTA plants (an unclocked register, a missing pin).
   * - DR-R4
     - The expected texts of planted faults M12 and M13 matched any failure of the pyramid bench,
       M10 also accepted a coverage hole, and M11's text had been widened twice after its runs.
     - moderate
     - Each text names only the mismatch its fault causes. ``runs/planted-faults.md`` states that
       M11's text was widened after its run and why, and that M11's outcome still depends on the
       simulator's fill.
     - The planted-fault table rerun on the final tree with each row's verdict line in
       ``runs/planted-faults.md``.
   * - DR-R5
     - The full run's load check compared the capped count with the features each frame carried,
       so a run at 54 features per frame passed.
     - moderate
     - Every measured frame must carry the planned features with 90% of them at the cap, the frame
       after the stopped clock must track 90% of them, and the fewest counts are printed.
     - ``fullrun208`` with ``plant_features=200`` and with ``growth=3`` each fail by name
       (``runs/fullrun.md``); the 300-frame run at 208 features.
   * - DR-R6
     - Camera 0's tracking control raises a publish overflow in the cycle in which a host write
       of 0x4 to its STATUS clears bit 2. The clear won and the overflow was lost, while
       ERROR_FLAGS kept a set that met its clear, so two write-one-to-clear registers disagreed.
       A STATUS write held by a commit copy also cleared the bit in every cycle of its wait.
     - low
     - Every write-one-to-clear bit is set-wins, and a clear acts only in the cycle in which its
       write is taken, as the interface document's "Host clears against hardware sets" lists. A
       result-queue counter counts an event that meets a CLEAR.
     - ``tb/top`` ``clear_meets_set`` (a STATUS clear on a publish overflow and an ERROR_FLAGS
       clear on an error set, both read back set), ``tb/engine`` control (an overflow
       in the cycle of the clear must stay set), seen to fail on the release RTL and on the plant
       ``control-clear``.
   * - DR-R7
     - Records that did not match: the README's hold row cited the floorplan record, which has no
       seed 3 result, the per-unit figures of known issue 2 stood in the specification but in no
       run record, the design review's DR-10 still called the 208-feature latency unmeasured, and
       the specification's cell budget summed to 77.3% of the logic cells, above the one fill that
       had routed.
     - low
     - Each figure of the README names the record that holds it, the per-unit figures are in the
       place-and-route record of the 104-slot build with the run that made them, DR-10 names the
       208-feature runs, and the cell budget is set from the four-seed run of the 104-slot build.
     - Read against the records at release 1.1; no automatic check.

Review after release 1.1
------------------------

Release 1.1 was read again at its pins and resets. Each case below was shown on the release RTL,
and the row names the check that now fails without the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-S1
     - ``vio_asic_top`` wired the bridge pins straight to the core, while the bridge counts its
       replay and read rules from one register each way at the pins. With an FT232H at its
       pins, RD# rose two edges early, the last bytes of a read burst were lost and an IDENTITY
       read got no answer.
     - serious
     - The ASIC top has the bridge's boundary registers: RXF#, TXE# and D taken on the falling
       edge and retimed, every bridge output through one usb_clock register with its reset
       value. The interface document gives the ASIC top's port timing.
     - ``make asic-test`` in CI: ``tb/asic`` with the FT232H model at the ASIC top's pins
       (IDENTITY read, ten reads in one burst, 400 mixed accesses with RXF# gaps and TXE#
       rises, the pin relation at every usb cycle) and two bench plants. ``flow/asic_check.py``
       also fails on a combinational path from a port to a port.
   * - DR-S2
     - A channel reset during a sensor's acknowledge left the sensor holding SDA low, so the
       next START made no SDA edge and the sensor took the address byte as data. Register 0x0D
       was garbled while every byte was acknowledged. A reset during a read's zero bit made the
       next transfer fail.
     - serious
     - Before a START the master checks SDA with SCL high and clocks SCL up to nine times while
       a slave holds it low. A bus still low after that ends the command with I2C_STATUS bit 11.
     - ``tb/video`` capture bench, whose sensor model keeps its state across a channel reset: a
       write cut in its acknowledge and a read cut at a zero bit (each with SCL low and high), a
       bus held low for good, and a check in every test that the master never pulls SDA low with
       SCL high outside a START.
   * - DR-S3
     - With the usb clock stopped, LED 3 went dark and lit again in 96 of every 128 cycles,
       because the bridge reset that the stop detector starts also clears its silent count.
     - low
     - The stop is remembered until a heartbeat arrives outside the bridge reset.
     - ``tb/host`` ``usb_stop_led``: LED 3 sampled 170 times during a 20 µs stop, then lit again
       within a bound after the clock returns.
   * - DR-S4
     - A PLL lock loss reset the core alone. The core side of the bridge's FIFOs dropped
       ``write_ready`` inside a usb cycle, and the bridge's receive skid (or its transmit fill)
       could take a host byte in some flip-flops and not in others, leaving the link shifted by
       a byte until a bridge reset. The pixel side of each capture FIFO saw the same drop.
     - serious
     - A lock loss resets the usb and both pixel domains with the core, as the button does. Every
       other reset of one domain alone is requested from a core register.
     - ``tb/top`` ``lock_loss_link`` (each split forced at a lock loss on a usb edge that takes a
       host byte, then a zero byte and reads that must all be answered in order) and
       ``core_reset`` (a lock loss now restarts the host stream).
   * - DR-S5
     - The ASIC constraints held clocks, groups and crossing bounds only, so no bridge, sensor or
       IMU port was timed, and ``flow/asic_check.py`` rejected any port constraint.
     - moderate
     - Input and output delays, minimum and maximum, from the interface document's budgets: the
       bridge against usb_clock, each sensor against its pixel clock's falling edge, the IMU
       against imu_spi_clock and the I2C lines against their divided clocks. Asynchronous and
       quasi-static ports are cut and listed. The checker follows each port to its registers.
     - ``make asic-synth`` in CI: four parser plants (wrong clock, missing port, wrong edge, no
       minimum) and two OpenSTA plants, and OpenSTA must report a setup and a hold path for each
       of the 57 timed ports.
