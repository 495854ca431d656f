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
       camera, one frame pair), ``tb/sdram`` throughput (175 MB/s of tile rows) and ``tb/store``
       ``tile_rate``. The 208-feature latency is not yet measured.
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
