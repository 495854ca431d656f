Feature matcher specification
=============================

The feature matcher takes two 752x480 global-shutter sensors at 60 frames/s, corrects their column
fixed-pattern noise, builds a four-level pyramid per frame in SDRAM, and aligns up to 208 features
per camera by inverse-compositional Lucas-Kanade. That is the product build of 104 slots per engine.
The parameter ``SLOTS`` of ``vio_top`` and ``vio_asic_top`` also gives the 96-slot build of 192
features per camera. This document fixes the arithmetic, the formats, the protocols and the budgets
that the RTL and the bit-exact model share. Where it gives a width or a rounding rule, the model and
the RTL follow it exactly. The ports, registers and records seen by the host are in the feature
matcher interface document.

Units and clocks
----------------

Every unit is written for an ASIC and lives in ``rtl/core``, except the SDRAM controller, which
sits behind the pyramid macro in ``rtl/fpga``. The core runs at 50 MHz. Only the pixel-clock front
end of each capture channel, the bridge side of the host interface and the SDRAM controller run on
other clocks.

.. list-table::
   :header-rows: 1
   :widths: 34 30 8 28

   * - unit
     - modules
     - copies
     - clocks
   * - global control (geometry, trigger, timebase, COMMIT, reset requests)
     - ``global_control``
     - 1
     - core
   * - host interface (bridge, packet decoder, register bus master, record serializer)
     - ``host_interface``, ``bridge_core``, ``host_packet_decoder``, ``host_bus_master``,
       ``host_transmit``
     - 1
     - usb, core
   * - result queue
     - ``result_queue``, ``record_receiver`` (one per engine)
     - 1
     - core
   * - sensor capture, column FPN correction, I2C master
     - ``sensor_capture``, ``capture_front``, ``capture_pipeline``, ``capture_i2c``
     - 2
     - pixel c, core, divided I2C clock
   * - pyramid builder
     - ``pyramid_builder``, ``pyramid_level``, ``pyramid_packer``
     - 2
     - core
   * - pyramid store
     - ``pyramid_store``, ``store_frame_control`` (one per camera)
     - 1
     - core
   * - pyramid macro (SDRAM controller on the prototype)
     - ``pyramid_macro``, ``sdram_controller``, ``sdram_phy``
     - 1
     - core, sdram
   * - template and inverse-Hessian builder
     - ``template_builder`` (one per camera), ``builder_registers``
     - 2
     - gated core
   * - tracking control (staging set, publish, pass)
     - ``tracking_control``
     - 2
     - core
   * - tracking engine
     - ``tracking_engine``, ``engine_lanes``, ``engine_update``, ``vio_beat_sender`` (trace and
       record buffers)
     - 4
     - gated core
   * - IMU front end (SPI master, interrupt stamp, ring)
     - ``imu_front_end``, ``imu_spi_master``
     - 1
     - core, divided SPI clock
   * - IMU predictor (gyro integration, homography, projection)
     - ``imu_predictor``, ``imu_frame_terms``, ``imu_projection``, ``imu_multiplier``
     - 1
     - core
   * - trace capture
     - ``trace_capture``
     - 1
     - gated core

Engines 0 and 1 serve camera 0 and engines 2 and 3 serve camera 1. The template builder and
tracking control of camera c serve engines 2c and 2c+1.

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 16 18

   * - clock
     - source
     - frequency
     - pin
     - drives
   * - ``reference_clock``
     - board oscillator
     - 25 MHz
     - W25 (LRC_GPLL0T_IN)
     - the PLL (EHXPLL_LR)
   * - ``core_clock``
     - PLL CLKOP, 600 MHz VCO / 12
     - 50 MHz
     -
     - every core unit
   * - ``sdram_clock``
     - PLL CLKOS, VCO / 6
     - 100 MHz
     -
     - SDRAM controller and its I/O registers
   * - ``sdram_shift_clock``
     - PLL CLKOS2, VCO / 6, 202.5 degrees after CLKOS
     - 100 MHz
     -
     - SDRAM clock pin through ODDRX1F
   * - ``usb_clock``
     - bridge CLKOUT
     - 60 MHz
     - N21 (PCLKT2_0)
     - bridge side of the host interface
   * - ``camera0_pixel_clock``
     - sensor 0
     - 27 MHz for whole frames under a full-load pass, input timing to 36 MHz
     - N6 (PCLKT7_0)
     - capture 0 front end
   * - ``camera1_pixel_clock``
     - sensor 1
     - 27 MHz for whole frames under a full-load pass, input timing to 36 MHz
     - H2 (PCLKT6_0)
     - capture 1 front end

The sensors are clocked by their own oscillator, so the two pixel clocks, ``usb_clock`` and
``core_clock`` are mutually asynchronous and may drift. The PLL sets the shifted clock's phase from
the parameter ``SDRAM_SHIFT_DEGREES`` of ``vio_top`` in steps of 7.5 degrees, an eighth of a VCO
cycle. ``vio_top`` sets 202, which rounds to 202.5 degrees. The phase comes from the SDRAM budget
in the interface document, section "SDRAM".

Both tops keep a frame whole up to a 27 MHz pixel clock, the requirements' figure, while a
full-load pass runs over its readout. On ``vio_top`` the 300-frame runs (``make -C tb/top
fullrun``) show it at worst-case load. On ``vio_asic_top`` no run shows it. Its behavioural pyramid
macro serves queued requests in order, so a segment write can wait behind tile reads, and with a
faster pixel clock the pyramid builders can overrun (ERROR_FLAGS bits 10 and 11) and the frame is
dropped. The 36 MHz of the sensor budget in the interface document covers the input registers
alone.

Divided and gated clocks
~~~~~~~~~~~~~~~~~~~~~~~~

On the ASIC the slow interfaces run on divided clocks and idle units have their clocks stopped by
clock-gate cells. Every such unit has a ``clock`` port and a ``clock_enable`` port and advances its
state only when ``clock_enable`` is high. The ASIC cells drive the divided or gated clock with the
enable tied high. The FPGA cells pass ``core_clock`` through and turn the divider into a one-cycle
enable pulse and the gate into a level enable. Either way every edge of the unit's clock is an edge
of ``core_clock``, so the ports between such a unit and its core neighbours need no synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - cell
     - enable
   * - I2C master
     - ``vio_clock_divider``, DIVIDE = 125
     - a tick every 2.5 µs. The command stays stable from the command toggle until the master's
       done toggle follows it.
   * - template builder
     - ``vio_clock_gate``
     - the builder's own ``clock_request``, high while a command is pending or a build runs and
       held until every output pulse has ended
   * - tracking engine
     - ``vio_clock_gate``
     - from ``pass_start`` until the cycle after ``pass_done``, while the camera's builder
       requests its clock, and while its link buffers hold anything (``link_busy``)
   * - SPI master (IMU front end)
     - ``vio_clock_divider``, DIVIDE = 2
     - a tick every 40 ns. The transfer command stays stable from the command toggle until the
       master's done toggle follows it.
   * - trace capture
     - ``vio_clock_gate``
     - while armed or in its own reset, and for every access to window 0x9

The engine's clock must also run while its camera's builder runs, because the builder writes
templates, inverses and ready bits straight into the engine. ``test_enable`` is tied low in the
core.

Multiplier cells
~~~~~~~~~~~~~~~~

Every multiplication in the core whose operands come from registers goes through
``vio_multiplier``, a cell with a register on each operand and an optional register on the
product, each with its own enable. A cell takes the place of exactly the registers it replaces, so
every product arrives in the same cycle as before. The ASIC cell is a behavioural model of the
multiplier macro. The FPGA cell is one MULT18X18D whose own input registers hold the operands and
whose output register holds the product, so none of them sits in the fabric.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 20 26

   * - site
     - cells
     - operand bits
     - product register
     - operand enables
   * - engine lanes, horizontal interpolation
     - 2 per lane
     - 9 x 9
     - no, the sum with the left pixel is registered
     - ``clock_enable``
   * - engine lanes, vertical interpolation
     - 1 per lane
     - 9 x 17
     - no, the sum is registered
     - ``clock_enable``
   * - engine lanes, gradient times error
     - 2 per lane
     - 9 x 13
     - yes
     - ``clock_enable``
   * - engine update, 2x2 product
     - 4
     - 18 x 18
     - yes
     - the inverse with the turn's read, the reduced mismatch every cycle
   * - template builder
     - 3
     - 18 x 18
     - no, the product register shifts in place
     - in the two operand states and while gradients issue
   * - IMU frame terms and projection
     - one per ``imu_multiplier``
     - 18 x 18
     - yes
     - always

Every operand in the core is signed. ``A_SIGNED`` and ``B_SIGNED`` take an operand as unsigned,
and a product always has exactly the operand widths added.

On the FPGA every register of the block is clocked by CLK0, operand A is enabled by CE0, operand B
by CE1 and the product by CE2, and the resets are tied low. nextpnr times a MULT18X18D from one of
four settings of the ECP5 timing data: no registers, input registers, output register, or all
registers, the last taken with the pipeline register in use. It chooses the setting from the input
and output registers alone and ignores the pipeline register, so a block with only a pipeline
register is timed as combinational, and one with input and pipeline registers as if the pipeline
register were not there. The cell therefore uses the input registers alone or together with the
output register. Out-of-context runs of one block between fabric registers give these figures at
grade 7:

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - registers in the block
     - timed as
     - figures
   * - none (Yosys's own mapping)
     - no registers
     - A to P 3.50 ns
   * - input (cells without product register)
     - input registers
     - setup at A 0.06 ns, CLK0 to P 3.45 ns through the array
   * - output
     - output register
     - setup at A 3.06 ns, through the array
   * - input and output (cells with product register)
     - all registers
     - setup at A 0.06 ns, CLK0 to P 0.66 ns

With input and output registers, the path from the operand registers through the array to the
product register lies inside the block, and nextpnr does not time it. The block's own figures bound
it. The input-register clock-to-P delay covers the operand register and the array, and the
output-register setup covers the array and the product register's setup, so their sum of 6.51 ns
exceeds the inner path. That is a third of the 20 ns core period and under half of the 14.9 ns of
the 67 MHz out-of-context runs. The bound holds only as far as the ECP5 timing data does.
``make ooc`` lists the worst routed paths into and out of the registers of every block from
nextpnr's SDF, and fails when a block has a register that nextpnr does not time.

Clock crossings
~~~~~~~~~~~~~~~

Data crosses between domains only in ``vio_async_fifo`` instances, and single bits only through
``vio_sync_cell`` or ``vio_reset_sync``. The table below lists every such instance of the FPGA top
level by its path, and ``flow/crossings.py`` reads it from here, so it must keep its columns.
Domains are named by their clocks (core, sdram, usb, pixel 0 and pixel 1), and pin stands for an
asynchronous input pin. A row whose path holds ``[c]`` stands for both cameras.

.. list-table:: Crossing instances
   :header-rows: 1
   :widths: 34 14 7 7 14 24

   * - instance
     - cell
     - from
     - to
     - size
     - signal
   * - ``core.video[c].capture.crossing``
     - ``vio_async_fifo``
     - pixel c
     - core
     - 13 bits, 16 words
     - pixel and control beats of camera c
   * - ``core.host.receive_fifo``
     - ``vio_async_fifo``
     - usb
     - core
     - 8 bits, 16 words
     - bytes from the host
   * - ``core.host.transmit_fifo``
     - ``vio_async_fifo``
     - core
     - usb
     - 8 bits, 16 words
     - bytes to the host
   * - ``pyramid.command_fifo``
     - ``vio_async_fifo``
     - core
     - sdram
     - 36 bits, 32 words
     - macro requests and write beats
   * - ``pyramid.response_fifo``
     - ``vio_async_fifo``
     - sdram
     - core
     - 41 bits, 16 words
     - macro responses
   * - ``core.host.bridge_state_sync``
     - ``vio_sync_cell``
     - usb
     - core
     - 1 bit
     - bridge out of reset
   * - ``core.control.heartbeat_sync``
     - ``vio_sync_cell``
     - usb
     - core
     - 1 bit
     - usb heartbeat
   * - ``pyramid.initialized_sync``
     - ``vio_sync_cell``
     - sdram
     - core
     - 1 bit
     - controller initialized
   * - ``core.video[c].capture.i2c_line_sync``
     - ``vio_sync_cell``
     - pin
     - core
     - 2 bits
     - I2C clock and data pins of camera c
   * - ``core.video[c].capture.i2c_state_sync``
     - ``vio_sync_cell``
     - core
     - core
     - 1 bit
     - I2C master of camera c out of reset (divided clock in the ASIC)
   * - ``core.imu.interrupt_sync``
     - ``vio_sync_cell``
     - pin
     - core
     - 1 bit
     - IMU data-ready interrupt
   * - ``core.imu.alive_sync``
     - ``vio_sync_cell``
     - core
     - core
     - 1 bit
     - SPI master out of reset (divided clock in the ASIC)
   * - ``core_reset_sync``
     - ``vio_reset_sync``
     - pin
     - core
     -
     - board reset
   * - ``sdram_reset_sync``
     - ``vio_reset_sync``
     - core
     - sdram
     -
     - board reset, sdram reset request
   * - ``usb_reset_sync``
     - ``vio_reset_sync``
     - core
     - usb
     -
     - reset button, usb reset request
   * - ``camera_reset[c].pixel_reset_sync``
     - ``vio_reset_sync``
     - core
     - pixel c
     -
     - reset button, camera c reset request
   * - ``core.video[c].capture.core_reset_sync``
     - ``vio_reset_sync``
     - core
     - core
     -
     - channel reset, core side
   * - ``core.video[c].capture.pixel_reset_sync``
     - ``vio_reset_sync``
     - core
     - pixel c
     -
     - channel reset, pixel side
   * - ``core.video[c].capture.i2c_reset_sync``
     - ``vio_reset_sync``
     - core
     - core
     -
     - channel reset, I2C master
   * - ``core.imu.unit_reset_sync``
     - ``vio_reset_sync``
     - core
     - core
     -
     - IMU reset request, core side
   * - ``core.imu.spi_reset_sync``
     - ``vio_reset_sync``
     - core
     - core
     -
     - IMU reset request, SPI master
   * - ``core.trace_unit.capture_reset_sync``
     - ``vio_reset_sync``
     - core
     - core
     -
     - trace reset request
   * - ``pyramid.controller_reset_sync``
     - ``vio_reset_sync``
     - core
     - sdram
     -
     - controller reset
   * - ``pyramid.power_reset_sync``
     - ``vio_reset_sync``
     - core
     - sdram
     -
     - core reset, power-up sequence

A FIFO row stands for the five synchronizers inside the FIFO: the write and read pointers, each
one bit wider than the address and Gray-coded, the read side's running flag, and one reset
synchronizer per side. A multi-bit synchronizer is only safe on a Gray-coded pointer, where one bit
changes per write, or on pins whose bits are independent (the I2C lines). A reset request feeds an
asynchronous reset input, so it comes straight from a core flip-flop, combined at most with the
board reset.

``flow/crossings.py`` checks the list on a flattened netlist of vio_top (``make crossing-check``,
a generic Yosys netlist that takes seconds). It traces every flip-flop, memory port and I/O
register back through the logic to its start points, and fails on any of these:

- a synchronizer or reset synchronizer in the netlist but not in the list, or the other way round
- a synchronizer whose width or clock differs from its row, or whose input comes from another
  domain than the row's, or through logic
- a multi-bit synchronizer that does not sample the FIFO's Gray-coded pointer register bit for bit
- an asynchronous reset from another domain on any flip-flop outside a listed reset synchronizer
- any other end point with a start point in another domain, except the storage of a listed FIFO
  and pins into I/O input registers

On a routed design (``make pnr``) the same script also reads nextpnr's report and fails unless
every crossing net ends in a listed synchronizer's first flop or a listed reset synchronizer, and
unless a synchronizer input is routed within half the period of the faster clock. CI plants three
faults in copies of the RTL, and the check must name each one: a FIFO pointer synchronizer fed
from the binary pointer, a core-side flop of the host interface reset by the usb reset, and the
bridge state taken into the core without its synchronizer.

Unit interfaces
~~~~~~~~~~~~~~~

The shared types are in ``rtl/core/vio_pkg.sv``. A valid/ready pair transfers in a cycle in which
both are high. Frame numbers are 16 bits and timestamps 32 bits of the free-running core-cycle
timebase.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - interface
     - rule
   * - global control to all
     - ``width`` and ``height`` (W0, H0), a one-cycle ``trigger`` with ``trigger_tag`` (trigger
       count and the timebase of that cycle), ``timebase``, ``commit`` with the new
       ``generation``, ``camera_enable`` and the reset requests
   * - capture to builder
     - one ``pixel_beat_t`` per ``pixel_valid``, no back-pressure. ``frame_start`` comes with the
       first pixel and the tag of the latest trigger, and ``frame_abort`` pulses after the last
       delivered pixel of a dropped frame. A frame cut before its first pixel is announced by
       ``frame_start`` without a pixel and ``frame_abort`` in the next cycle
   * - builder to store
     - ``segment_t`` on ``segment_valid``/``segment_ready``. ``frame_start`` and its tag come
       before the first segment, and ``frame_end`` after the last segment of all four levels.
       ``frame_abort`` is forwarded and no ``frame_end`` follows it
   * - store to tracking control
     - ``publish_valid`` with buffer, tag and the dropped and overrun flags, answered by one
       ``pass_release`` per announcement
   * - template builder to store
     - ``hold_request`` with a frame number, held until ``hold_grant`` (with ``hold_buffer``) or
       ``hold_deny``, then ``hold_release``
   * - tile reads
     - one port per requester (engines 0 to 3, builders 0 and 1, host). Every
       ``tile_request_t`` is answered by exactly its rows (16, or 10 for a template window) in
       order, ``last`` on the final one and ``error`` on rows ended by a controller reset. No
       back-pressure on rows
   * - builder to engines
     - template rows, inverses and ``slot_ready_set`` or ``slot_ready_clear`` with camera-wide
       slot numbers. Each engine takes the slots it owns. ``slot_live_query`` to tracking control
       is answered in the next cycle with the slot's live bit, which its engine sets at the pass
       start and clears at the slot's write-back
   * - template builder to the result queue
     - ``reply_reserve_valid`` held in the reserve state and taken into the queue's request
       register, ``reply_reserve_ready`` for one cycle per grant and taken into the builder's grant
       register, and the reply on a one-cycle ``reply_valid``, registered once on its way (see
       "Build-reply reservation")
   * - engines and tracking control to the result queue
     - per engine a record link of four 19-bit beats, whose receiver beside the queue offers a
       ranked ``record_t`` (see "Result order"), and at publish a reservation with the header and
       the record count, answered by ``reserve_dropped`` in the cycle of the transfer
   * - engines to trace capture
     - per engine a trace link of four 18-bit beats and a dropped bit, and ``trace_enable`` to
       all engines (see "Capture never stalls an engine")
   * - IMU front end to the predictor and the result queue
     - ``imu_sample_t`` ring entries read with one cycle of latency, ``ring_write`` (an entry is
       written in this cycle), ``ring_write_index`` (the next entry to be written) and
       ``ring_count`` (0 to 256, 0 during an IMU reset), both updated at the end of the write
       cycle. A type-5 ``record_t`` on ``imu_record_valid``, held until ``imu_record_ready``
   * - tracking control to the predictor
     - ``gyro_frame_start`` per camera at a publish in gyro mode, and the latched set (origin flag,
       T0, T1, ``gyro_params_t``) of the camera that ``frame_select`` names, camera 1's passing
       through camera 0's tracking control. One ``gyro_request_valid`` per camera at a time, taken
       on ``gyro_request_ready`` and answered by one ``gyro_response_valid``

Notation
--------

``a >> k`` is an arithmetic shift right (floor division by 2^k) for signed values, ``a << k`` a
shift left. ``bitlen(v)`` for v >= 0 is the number of bits needed to hold v (``bitlen(0) = 0``,
``bitlen(1) = 1``). ``clamp(v, lo, hi)`` limits v to the closed range. A position is held in pixels
with 8 fractional bits (units of 1/256 pixel) unless stated otherwise, and pixel (i, j) of any level
has its centre at x = i, y = j.

Frame geometry
--------------

The level-0 width W0 and height H0 come from registers, so the 752x480 sensor and the 288x320
window used in CI run the same RTL. Both must be multiples of 16, with W0 at most 1008 and H0 at
most 512. Level l+1 has W(l+1) = W(l)/2 and H(l+1) = H(l)/2. The pyramid builder latches the
geometry at each frame start.

=====  =========  =========
level  752x480    288x320
=====  =========  =========
0      752 x 480  288 x 320
1      376 x 240  144 x 160
2      188 x 120  72 x 80
3      94 x 60    36 x 40
=====  =========  =========

In the CI window a level-3 template (10 rows) and tile (16 rows) fit, and tiles cross block rows and
columns at every level.

Sensor capture
--------------

The pixel-clock side of a channel holds only the input registers, a frame and line tracker and the
write side of a 16-word asynchronous FIFO. An active pixel has FRAME_VALID and LINE_VALID both
high. Each pixel is written one pixel clock late, so the last pixel of a line can carry its
end-of-line mark, and the fall of FRAME_VALID follows the pixels as a control beat. The core side
takes one beat per cycle, so the FIFO fills only while the core side is in reset.

The core side checks every pixel against the geometry registers, corrects it and rounds it to 8
bits. It holds the last pixel of a frame until the sensor's frame end arrives. A frame therefore
ends in ``frame_abort``, and never in a frame end, when a line or the row count is wrong, pixels
were lost at the FIFO, a new frame starts inside it, its camera is disabled inside it, or no beat
arrives for ``TIMEOUT`` core cycles. The channel then waits for the next rise of FRAME_VALID. A
stopped pixel clock therefore drops only its own frame, and the other channel shares no logic with
this one. The abort causes are listed with the STATUS register in the interface document.

A channel or pixel-clock reset can also take a frame before its first pixel has left the core
side, and then nothing reaches the builder to be aborted. The front end therefore reports the
sensor's frames as well as its pixels. Every fall of FRAME_VALID becomes a frame-end beat, and on
the first pixel clock after its reset the front end sends a frame end if FRAME_VALID is low and a
cut if it is high, because the tracker waits for the next rise and will never capture that
frame. Pixels that the FIFO could not take also count as a cut outside a frame. The channel keeps,
outside its own reset, whether the start beat of the sensor's current frame has reached the
pipeline. A cut while it has not is announced with ``frame_start`` and the tag of the latest
trigger, and ``frame_abort`` in the next cycle, so the store announces that frame as dropped like
one cut later. It counts as aborted in FRAMES, and STATUS keeps the previous abort cause.

Column FPN correction
---------------------

The correction follows the column offset scheme of "Conception d'une plate-forme d'implémentation
matérielle dédiée aux systèmes de vision active basés sur un imageur CMOS", section 4.3.1.4,
restricted to one offset per column. The sensor pixel p (10 bits, unsigned) at column i is
corrected with the signed 11-bit table entry o(i) and rounded to the 8-bit pyramid format:

.. code-block:: text

   c = clamp(p - o(i), 0, 1023)
   y = min((c + 2) >> 2, 255)

The flat-field accumulator adds the raw pixel p (before correction) of 2^k consecutive rows,
k = 0 to 8, into an 18-bit unsigned sum per column, starting at the first row of the next frame
that starts after the host arms it. When that frame ends before 2^k rows, the count goes on with
the next frame, and an abort during the accumulation ends it with an error. The host derives the
table from the sums as the column mean less the mean of all columns. The model covers only
2^k <= H0.

Both tables are 1024-word macros, because the geometry registers allow 1008 columns.

Pyramid
-------

Level l+1 pixel (i, j) is centred on level-l pixel (2i, 2j). With w = [1, 4, 6, 4, 1] and
indices clamped to the level (edge pixels replicated):

.. code-block:: text

   s = sum over m, n in -2..2 of w[m+2] * w[n+2] * I_l[clamp(2j+m, 0, H_l-1)][clamp(2i+n, 0, W_l-1)]
   I_(l+1)[j][i] = (s + 128) >> 8

The sum is exact (at most 16 bits), so the horizontal and vertical passes may be taken in either
order as long as no intermediate value is rounded.

The builder takes one level-0 pixel per core cycle, 1.85 times the sensor's 27 MHz peak. Each of
its three reduction steps keeps the last four input rows in one macro word per column (1024, 512
and 256 words of 32 bits) and makes output row j of level l+1 while input row 2j+2 streams in. The
last output row is made while the last input row arrives, which then stands in for the missing
rows below. Each level's pixels are packed into 32-pixel row segments, one block row wide. The
level's packer writes every pixel once, into one of two segment buffers of four 64-bit words in a
register file with a byte lane per column mod 8, and keeps the segment's block, row, last column
and last pixel beside it. A partial block at the right edge is padded with the last pixel as the
segment is read out.

Segments and the frame marks leave through one 16-entry queue in stream order, so the store sees
``frame_start`` before the first segment and ``frame_end`` after the last one even while it stalls.
A segment is copied from its packer's older buffer into the queue one word per cycle, four cycles
in all, and level 0 goes first when several levels wait. Marks wait for a copy to end. One entry is
kept for an abort mark, and the other 15 ride out about 500 core cycles (10 µs) of store stall at
a 27 MHz pixel clock. When a level's pixel arrives while the buffer it writes still holds a
segment that the queue has not taken, the frame is overrun, so a level may finish one more segment
before the queue takes the one before. Its remaining pixels are dropped and it ends in
``frame_abort`` after the segments already queued, or without any mark if not even its start was
queued. A ``frame_start`` that arrives while the previous frame is still open aborts the previous
frame, unless that frame finishes in the same cycle. With the store ready, a frame start 24 or more
cycles after the last level-0 pixel leaves the frame whole, as the builder testbench's gap sweep
measures on a 64x48 frame.

Level coordinates
-----------------

A level-0 position x0 maps to level l as

.. code-block:: text

   x_l = x0                         for l = 0
   x_l = (x0 + 2^(l-1)) >> l        for l > 0

which keeps 8 fractional bits at every level. The same rule applies to y.

Template building
-----------------

A template is built for one slot from a level-0 position (x0, y0) in frame N. At each level l
the builder rounds the level position to the nearest pixel and keeps the rounding offset:

.. code-block:: text

   X_l = (x_l + 128) >> 8            integer pixel, ties upwards
   r_l = x_l - 256 * X_l             offset in [-128, 127], 9 bits signed

The 10x10 window W[j][i], i, j = 0..9, is level-l pixel (X_l - 5 + i, Y_l - 5 + j), clamped to the
level like every other fetch. The template is its 8x8 interior, T[v][u] = W[v+1][u+1], so the
template's pixel (4, 4) sits on (X_l, Y_l). The window origin (X_l - 5, Y_l - 5) is saturated to the
signed 12-bit x and 11-bit y of a tile request. A saturated window lies entirely outside the level,
so the store returns the same replicated edge pixels as for the exact origin.

Gradients are central differences without the halving, so they are 9 bits signed:

.. code-block:: text

   gx[v][u] = W[v+1][u+2] - W[v+1][u]
   gy[v][u] = W[v+2][u+1] - W[v][u+1]

The Hessian sums run over the 64 interior pixels. Hxx and Hyy are at most 22 bits unsigned and Hxy
is 23 bits signed.

.. code-block:: text

   Hxx = sum gx^2      Hyy = sum gy^2      Hxy = sum gx*gy

Inverse Hessian
~~~~~~~~~~~~~~~

The Hessian is first reduced to 17-bit magnitudes so that every product fits an 18x18 multiplier:

.. code-block:: text

   s = max(0, bitlen(max(Hxx, Hyy)) - 17)
   a = Hxx >> s       c = Hyy >> s       b = Hxy >> s        (b arithmetic)
   d = a*c - b*b                                                (36 bits signed)

A level with d <= 0 is rejected (status ``low_texture``) and gets an inverse of zeros (m_xx = m_xy
= m_yy = 0, k0 = 0) with its rounding offsets. Otherwise the determinant is normalized to a 17-bit
mantissa and its reciprocal is computed by restoring division, one quotient bit per cycle, which
gives the exact floor:

.. code-block:: text

   n   = bitlen(d)                  1..35
   e_d = n - 17
   m_d = d >> e_d   (or d << -e_d when e_d < 0)       in [2^16, 2^17)
   R   = floor((2^33 - 1) / m_d)                        in (2^16, 2^17)

The inverse is kept in block floating point with 18-bit signed mantissas and one shift per level:

.. code-block:: text

   p_xx = c*R        p_yy = a*R        p_xy = -(b*R)
   t    = max(0, bitlen(max(p_xx, p_yy, |p_xy|)) - 17)
   m_xx = p_xx >> t  m_yy = p_yy >> t  m_xy = p_xy >> t    (arithmetic)
   k0   = clamp(28 + e_d + s - t, 0, 63)                    (6 bits)

The inverse Hessian is then [m_xx m_xy; m_xy m_yy] * 2^(t - 33 - e_d - s). The shift k0 also
folds in the unhalved gradients, the 4 fractional bits of the error and the 8 fractional bits of
the position, as derived under "Iteration" below. Note that k0 can be clamped from below. A window
whose only two gradients are (-254, -255) and (253, 254) gives d = 1, s = 0 and t = 17, so k0 is
clamped from -5 to 0.

Template rejection
~~~~~~~~~~~~~~~~~~

Every level is tested, and the template is rejected if any level fails. Two register thresholds
apply. The determinant test rejects a level when d <= 0 or ``n + 2*s < det_log2_threshold``, which
compares the bit length of the unreduced determinant with a 6-bit register. The eigenvalue test
uses the bound lambda_min >= det / trace and rejects a level when
``(d << s) < eig_threshold * (a + c)``, with eig_threshold a 16-bit register in the units of H
(four times the squared intensity gradient, since the gradients are not halved). Within a level the
determinant test comes first. The levels are built from level 3 down, and the status of the first
failing level, coarsest first, is reported.

Tracking
--------

Each live slot is aligned from level 3 down to level 0. The tracked quantity at level l is q_l,
the position of the template's pixel (4, 4) in the new frame. The feature point itself is
q_l + r_l. A prediction p (level 0, 8 fractional bits) starts level 3, and each finer level starts
from the coarser result:

.. code-block:: text

   q_3 start   = x_3(p) - r_3               (x_3 as in "Level coordinates")
   q_(l-1) start = 2*(q_l + r_l) - r_(l-1)
   result      = q_0 + r_0

Tile
~~~~

At the start of a level the engine fetches the 16x16 tile whose top-left pixel is
(tx, ty) = ((q_x >> 8) - 8, (q_y >> 8) - 8), clamped to the level by edge replication. Before
every iteration the integer position (xi, yi) = (q_x >> 8, q_y >> 8) must satisfy
4 <= xi - tx <= 11 and 4 <= yi - ty <= 11, which keeps all 9x9 bilinear samples inside the tile.
When it does not, the level ends with its tile-exit bit set and the position stays as updated.

Iteration
~~~~~~~~~

With fx = q_x & 255 and fy = q_y & 255, patch pixel (u, v) samples the tile around level pixel
(xi - 4 + u, yi - 4 + v). Writing p00, p01, p10 and p11 for that pixel and its right, lower and
lower-right neighbours:

.. code-block:: text

   h0 = 256*p00 + fx*(p01 - p00)              16 bits, exact
   h1 = 256*p10 + fx*(p11 - p10)
   w  = 256*h0  + fy*(h1 - h0)                24 bits, exact
   Iw = (w + 2048) >> 12                      12 bits, 4 fractional
   e  = Iw - 16*T[v][u]                       13 bits signed, 4 fractional

Over the 64 pixels the engine accumulates

.. code-block:: text

   b_x = sum gx*e       b_y = sum gy*e        28 bits signed
   rho = sum |e|                              18 bits unsigned

and reduces the mismatch vector to 18 bits before the 2x2 update:

.. code-block:: text

   s_b = max(0, bitlen(max(|b_x|, |b_y|)) - 17)
   b_x' = b_x >> s_b     b_y' = b_y >> s_b
   u_x = m_xx*b_x' + m_xy*b_y'
   u_y = m_xy*b_x' + m_yy*b_y'
   k   = k0 - s_b
   D   = (u + 2^(k-1)) >> k   when k > 0,   u << -k   otherwise
   D   = clamp(D, -32768, 32767)
   q   = q - D

The update D is in 1/256 pixel. The shift follows from D = 2 * H^-1 * b * 256 / 16 with
H^-1 = m * 2^(t - 33 - e_d - s), so k0 = 28 + e_d + s - t. The engine forms D with one right shift
for both signs of k, using ((u << 12) + 2^(k+11)) >> (k + 12), which equals the rule above.

Level end and loss
~~~~~~~~~~~~~~~~~~

After each iteration the engine increments the level's iteration count and tests, in this order:

1. Border. The level-0 point P = (q + r_l) << l must satisfy 0 <= P_x <= 256*(W0-1) and
   0 <= P_y <= 256*(H0-1), or the feature is lost (``lost_border``). The same test is applied to
   every level's start position.
2. Divergence. When rho exceeds the previous iteration's rho of the same level, a growth count is
   incremented, and otherwise cleared. The first iteration of a level has no previous rho and
   leaves the count at zero. When the 4-bit register diverge_limit is not zero and the count
   reaches it, the feature is lost (``lost_diverged``).
3. Convergence. When ``max(|D_x|, |D_y|) < conv_threshold`` (16-bit register, 1/256 pixel), the
   level ends. A threshold of zero therefore never converges and every level runs to the cap.
4. Cap. After ten iterations the level ends.

The tile-exit test runs after these four and only when the level continues. At the end of level 0,
a feature whose last rho exceeds the 18-bit register resid_threshold is lost (``lost_residual``).
A tile read that ends with an error finishes the feature at once with ``store_error``.

Status
~~~~~~

======  ==============  =====================================================================
code    name            meaning
======  ==============  =====================================================================
0       tracked         all four levels finished, position valid
1       lost_border     level-0 point left the image
2       lost_diverged   rho grew for diverge_limit iterations in a row
3       lost_residual   final rho above resid_threshold
4       store_error     a tile read ended with an error (SDRAM controller reset)
5       no_prediction   no gyro prediction for this slot and frame (see "Gyro integration and projection")
======  ==============  =====================================================================

When several apply in the same step, store_error wins over lost_border, which wins over
lost_diverged, which wins over lost_residual. A store error on a level's tile therefore wins over
the border test of that level's start position, because the engine decides both when the tile's
last row has arrived.

Every status other than tracked and store_error is a loss. A loss clears the slot's ``ready`` bit,
so the slot stops being tracked. A store error leaves the slot live and makes its level-0 prediction for the
frame its position (the unchanged position in hold mode, the latched table entry in host mode and
the projection in gyro mode). Every slot of a camera then
holds a position of the same frame after every pass, which gyro prediction relies on, because it
integrates the rotation once per camera from that frame's trigger. Keeping the previous position
instead would lose one frame of rotation, about 39 px at 300 degrees/s with a 450 px focal length,
far beyond the reach of a level-3 tile.

The record of a feature carries the level-0 point (q + r_l) << l of the level where it finished,
clamped to the record's fields. For a store error this is the start point of the level whose tile
failed, and for no_prediction it is the slot's stored position. A level that never ran reports an
iteration count of zero.

Slots, predictions and host writes
----------------------------------

Slot s of camera c (s = 0 to 2*SLOTS-1, SLOTS = 104 per engine, or 96) belongs to engine
2c + s / SLOTS as its local slot s mod SLOTS. A slot is tracked in the pass of frame F when its
committed ``valid`` bit, latched at F's publish, is set and its template is ``ready``. A template
built on frame N sets ``ready`` when the build finishes with status ok, so the slot is tracked from
frame N+1 on. A rejected build clears ``ready``, and so does a loss reported by the engine.

Shadow copies and the generation number
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything the host writes that tracking reads goes first to a staging set. A write to the COMMIT
register makes the staging set the committed set and increments the 8-bit generation number. At
each publish a camera latches the committed set, and the frame header carries the generation it
used. The committed set holds, per camera: the valid mask, the prediction mode, the prediction
table, conv_threshold, resid_threshold and diverge_limit, the builder's det_log2_threshold and
eig_threshold, and the gyro settings of "Gyro integration and projection". The builder uses the
thresholds latched by the pass of the frame it builds from. After a reset every staging and
committed field is zero except the prediction tables and FOCAL_X and FOCAL_Y, which are 1024 as in
the model. No reset clears the macro that holds the prediction tables, so they have no defined
value until the host writes them, and the first COMMIT copies the staging table as it stands. A
resid_threshold of zero loses every feature with a nonzero residual, so the host stages every
parameter before its first COMMIT.

Tracking control keeps its prediction tables in one macro of four 256-entry banks. Bank 0 is the
staging table, and the committed and latched tables are two of banks 1 to 3. A commit copies the
staging table into the bank that is neither committed nor latched, two cycles per slot, which is
416 cycles (8.3 µs) at 104 slots per engine and 384 cycles at 96. The bank, the scalars
and the valid bits become the committed set together at the end of the copy. Host writes to the
window wait while the copy runs, so nothing written after the commit leaks into it. A publish also
waits for the copy, so the set it latches always belongs to the generation it reports. A second
commit during a copy only advances the generation, since the staging set cannot have changed in
between.

A dropped or overrun frame is announced with a flagged header (record count 0) and changes no slot.
It does not change the thresholds that builds on the previous published frame use.

Prediction modes
~~~~~~~~~~~~~~~~

``hold`` (0) starts level 3 from the slot's position, which is its last tracked position or its
build position after a build. ``host`` (1) starts from the latched prediction table. ``gyro`` (2)
uses the IMU projection, and a slot with no projection for the frame is reported
``no_prediction``. After tracking, a slot's position becomes the result when the status is tracked
and the prediction when it is store_error. A slot that the host leaves out of the valid mask for
some frames keeps the position of the last frame it was tracked in, while gyro prediction covers
only the camera's interval, so in gyro mode the host rebuilds such a slot before making it valid
again.

Template builds
~~~~~~~~~~~~~~~

A build names camera, slot, level-0 position and frame N. Each camera keeps one pending command
behind the build in progress. The builder first reserves a reply entry in the result queue, which
always succeeds after a wait, and then asks the store to hold frame N. The hold is denied
(``frame_stale``) unless N is the latest published frame of the camera. When the slot is still live
in N's pass, the builder then waits until it is not. It reads the four windows, writes every
template row and inverse to the camera's engines, sets or clears ``ready``, writes the build
position as the slot's position when it sets ``ready``, sends its reply and releases the frame. A
read error stops the build at that level with ``store_error`` and clears ``ready``.

While a build holds frame N the store does not publish N+1, and once N+1 is published builds naming
N are stale. A build that is granted N shortly before N+1 is complete therefore ends before the
publish of N+1, which waits for it, and the slot is live from N+1 as for any other build on N.
Once N+1 is complete and N's pass is over, the publish goes ahead of any new hold request, so it
waits for at most the one build in progress, about 10 µs plus its four window reads. The command
waiting behind that build then asks for its hold after the publish and is refused as stale. A
flagged announcement does not publish a frame, so builds on N are still accepted after a dropped or
overrun N+1. The only outcome that depends on timing is therefore the hold itself, which the reply
reports and which the model takes as an input.

Rebuilding a tracked slot
~~~~~~~~~~~~~~~~~~~~~~~~~

A slot is live in the pass of frame N from the pass start until its engine has handed its record
to the result queue and written back its ``ready`` bit and position. The engine clears the slot's
live bit in that write-back cycle, and tracking control answers the builder's query one cycle
later. A builder holding N waits while the answer for its slot is live. No live bit rises while N
is held, because the pass of N+1 starts only after N+1 is published. So a build on N always writes
the slot after the engine's last read and write of it in N's pass, and the new template is used
from N+1 on, whatever the order in which the GO, the hold grant and the record arrive. The model
applies a build on N after its whole pass of N, which gives the same outcome record for record.

For example, the host sees frame N's header and sends a rebuild of slot 150 at once. The build is
granted N while engine 1 is still tracking slot 150 with its old template, so it waits. The engine
sends the slot's record of N, written from the old template, and clears the live bit. The builder
then fetches the windows of N, and from N+1 on slot 150 is tracked from the build position with the
new template. Had the GO come after the record, the build would have run at once with the same
outcome.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - slot not tracked in N's pass (``valid`` clear in the set latched for N, or ``ready`` clear)
     - built at once
   * - build granted before the slot's record of N has left its engine
     - waits for the record, which uses the old template. The new template is tracked from N+1
   * - build granted after the slot's record of N
     - built at once, with the same outcome as when it waits
   * - slot lost in N's pass
     - the engine clears ``ready`` at its write-back, and a build with status ok sets it again, so
       the slot is tracked from N+1 from the build position. A rejected build leaves it clear
   * - slot ends N's pass with ``store_error``
     - the build position replaces the prediction that the store error left in the slot
   * - slot freed by a COMMIT while its build waits
     - the build is written. The slot is tracked again from the first frame whose latched set has
       its ``valid`` bit, as the generation in the header shows
   * - build naming N after N+1 is published
     - ``frame_stale``, and nothing is written

A build that waits holds N at most until the end of N's pass, which has to end before N+1 can be
published anyway, so the wait delays no publish. The engine's write-back follows the record's
handshake by one cycle, or by two when a builder writes the camera's ready bits in that cycle.

The model's accuracy runs on the 300-frame 752x480 scene show that the host must rebuild templates
under rotation, because a translational 8x8 template misfits by a tenth of a pixel after a few
degrees. The host loop rebuilds a tracked feature on frame N, once its record of N is in, at its
tracked position, when the rotation extrapolated to the trigger of N+1 would move the template's
corners by more than 0.2 px beyond a translation. The model then places 97.9% of its 112,629
records within 0.1 pixel of the truth and loses no frame to a rebuild. Near the image edges the
level-3 window and tile hold replicated edge pixels that do not move with the scene, and the same
run shows 40 false locks of 2.8 to 27.2 px, all within 64 px of a border.

IMU front end
-------------

The IMU front end writes the sensor's configuration after every reset and then reads the gyro on
each data-ready interrupt. We assume an MPU-6500-class part in SPI mode 3, whose figures are listed
under "IMU port" in the interface document. The sequencer runs in the core domain and hands one
transfer at a time to the SPI master, which runs on the divided SPI clock (40 ns ticks) and drives
SCLK, MOSI and CS# from its own registers.

A transfer lowers CS#, waits one SCLK half-period, and shifts its bytes out most significant bit
first. SCLK idles high, MOSI changes as SCLK falls, and MISO is sampled at the end of each high
phase, just before the next falling edge, which gives the part a whole SCLK period to answer
through both pin registers. CS# rises 13 ticks (520 ns) after the last high phase and stays high
for at least 25 ticks (1 µs) before the next transfer. The master's own gap is 25 ticks, and the
sequencer's hand-off of the next command adds to it.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - transfer
     - bytes
     - SCLK
   * - configuration write
     - table address with bit 7 clear, value
     - CONFIG_HALF_PERIOD ticks per half-period, at least 13 (961.5 kHz), at least 18.68 µs a
       write
   * - burst read
     - BURST_ADDRESS with bit 7 set, then six bytes read (x, y, z, high byte first)
     - DATA_HALF_PERIOD ticks, at least 2 (6.25 MHz). The default 3 (4.17 MHz) keeps CS# low
       for 14.08 µs

After a reset the seven default table entries take at least 130.8 µs, and interrupts are not sampled
until they are done. An INT rise is synchronized by a ``vio_sync_cell`` and stamped at once. If the
synchronizer's first flop sees INT high at the edge that ends the cycle whose timebase is t, the
stamp is t + 2, or t + 3 when that flop resolves a cycle late. The burst starts a few cycles later,
and the sample enters the ring and is offered to the result queue 1 µs after CS# rises, about
15.1 µs after the edge at the default SCLK. Stamps are therefore within 60 ns of the pin and never
depend on the transfer. The top-level testbench checks every stamp against t + 2 and t + 3, with t
found from the first core edge that samples the INT level it drives, and against the requirement's
20 µs as the outer limit.

An edge is accepted when the table has been written, CONTROL.ENABLE is set and no rerun is
pending. An edge that comes while an accepted one still waits for its sample (from the accepted
edge up to and including the cycle its sample is written) is an overrun. It is counted in
OVERRUNS and gets no burst and no stamp, and the sample in flight keeps its own stamp. An edge in
the cycle after the ring write is accepted. At 1 kHz the part cannot overrun a 15 µs burst, so the
counter shows a glitching INT line. Edges during configuration or with ENABLE clear are counted in
INTERRUPTS only.

Each sample is written to entry ``ring_write_index`` of the 256 x 80-bit ring (a ``vio_sram_dp``
macro) in a cycle with ``ring_write`` high, and ``ring_write_index`` and ``ring_count`` (saturating
at 256) take their new values at the end of that cycle. A read of entry ``ring_write_index - 1``
issued in the next cycle returns the new sample, and a read of the entry being overwritten returns
the old one. The same sample becomes a type-5 record held on ``imu_record_valid`` until the queue
takes it. The queue grants IMU records after every other request and drops them when no general
entry is free, so a record can wait behind engine records. A sample written while the previous
record still waits gets no record and is counted in RECORDS_SKIPPED. It is still in the ring.

Gyro integration and projection
-------------------------------

In gyro mode each live slot starts level 3 from its last position moved by the rotation that the
gyro measured since the camera's last tracked frame. The rotation is integrated from the IMU ring,
turned into a homography of the camera, and every slot position is mapped through it. This runs at
the frame's publish, when every sample stamped before its trigger has long reached the ring, and
the arithmetic below is what the model computes.

IMU samples
~~~~~~~~~~~

A sample holds three 16-bit signed rates g[i] in IMU axes and the 32-bit core timebase at its
data-ready edge. We assume a sensor range of ±2000 deg/s, so one unit is 1/16.4 deg/s. The ring
keeps the latest 256 samples in the order of their stamps, which increase strictly.

The host writes these registers for each camera. They belong to the committed set and are latched
at publish like the thresholds.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - register
     - bits
     - meaning
   * - GYRO_BIAS[i]
     - 16 signed
     - bias in gyro units, i = x, y, z
   * - IMU_ROTATION[r][i]
     - 16 signed
     - camera axis r from IMU axis i, Q1.14
   * - GYRO_SCALE
     - 16 unsigned
     - radians per gyro unit and core cycle, in units of 2^-51
   * - FOCAL_X, FOCAL_Y
     - 16 unsigned
     - focal lengths in 1/16 pixel, 1024 to 65535 (64 to 4096 px), with FOCAL_X / FOCAL_Y
       between 1/2 and 2
   * - CENTRE_X, CENTRE_Y
     - 14 unsigned
     - principal point, level 0, in 1/16 pixel

The centre registers keep the low 14 bits of a write, as every register keeps the bits of its
field. Focal lengths are stored as written, and a camera whose latched FOCAL_X or FOCAL_Y is below
1024, or whose ratio lies outside 1/2 to 2, has no prediction for that frame, so every live slot
reports ``no_prediction``. The check is made on the set latched at the publish, so one COMMIT with
valid intrinsics makes the next frame normal again. Inside this range every intermediate fits the
widths given below, which is why the range exists.

The assumed sensor at a 50 MHz core clock needs GYRO_SCALE = pi / (180 * 16.4 * 50e6) * 2^51,
rounded to 47,928.

Integration
~~~~~~~~~~~

The interval runs from T0, the trigger of the camera's last published frame, to T1, the trigger of
the frame being published. Tracking control sets T0 at every publish of an unflagged frame,
whatever the prediction mode, so switching to gyro mode needs no extra frame. A dropped or overrun
frame is not published, so after one the interval spans two or more frame periods. The first
publish after a reset has no T0 and reports every live slot ``no_prediction``.

A sample stands for the rate from its own stamp to the next stamp. The sample before T0 therefore
gets the partial weight from T0 to the next stamp, and the last sample before T1 the weight up to
T1. Samples stamped after T1 are ignored, and the weights add up to D exactly. With stamps t_k
taken relative to T0:

.. code-block:: text

   D    = (T1 - T0) mod 2^32                     no prediction when D > 6,400,000 (128 ms)
   a_k  = (t_k - T0) mod 2^32, as signed 32 bits
   k0   = newest sample with a_k <= 0              no prediction when the ring holds none
   e_k  = a_(k+1) when a_(k+1) <= D, else D       for k0 <= k and a_k <= D
                                                  no prediction when e_k - a_k > 131,072
   w_k  = e_k - max(a_k, 0)                       18 bits unsigned
   S[i] = sum of w_k * (g_k[i] - GYRO_BIAS[i])    40 bits signed

The span limit of 131,072 cycles (2.6 ms) lets one missing sample of a 1 kHz IMU pass, but not
two in a row. A lost start sample means the ring was overrun or the IMU stopped.

Rotation
~~~~~~~~

The sums are scaled to radians and turned into the camera's axes. The rotation vector theta is
held in units of 2^-20 rad and clamped to ±0.5 rad per axis, far beyond what the tiles can follow.

.. code-block:: text

   phi[i]   = (S[i] * GYRO_SCALE + 2^30) >> 31                  25 bits signed
   theta[r] = clamp((sum over i of IMU_ROTATION[r][i] * phi[i] + 2^13) >> 14,
                    -2^19, 2^19 - 1)                             20 bits signed

The camera turned by theta, so a ray of the earlier frame appears in the current camera rotated
by the inverse. R is the second-order expansion I - [theta]x + [theta]x^2 / 2 of that rotation, in
Q1.16 (18 bits signed). With h_ij = (theta_i * theta_j + 2^24) >> 25 and
t_i = (theta_i + 8) >> 4:

.. code-block:: text

   R = |  2^16 - h_yy - h_zz    t_z + h_xy           -t_y + h_xz        |
       | -t_z + h_xy            2^16 - h_xx - h_zz    t_x + h_yz        |
       |  t_y + h_xz           -t_x + h_yz            2^16 - h_xx - h_yy |

Homography
~~~~~~~~~~

The homography H = K R K^-1 is applied in coordinates centred on the principal point, where it
becomes G = diag(fx, fy, 1) R diag(1/fx, 1/fy, 1). The inverse focal lengths come from restoring
division, one quotient bit per cycle as in the template builder, once per frame:

.. code-block:: text

   a_x  = floor(2^40 / FOCAL_X)            a_y = floor(2^40 / FOCAL_Y)       31 bits
   r_xy = (FOCAL_X * a_y + 2^23) >> 24      r_yx = (FOCAL_Y * a_x + 2^23) >> 24

   G00 = R00                          G01 = (R01 * r_xy + 2^15) >> 16    G02 = R02 * FOCAL_X
   G10 = (R10 * r_yx + 2^15) >> 16    G11 = R11                          G12 = R12 * FOCAL_Y
   G20 = (R20 * a_x + 2^19) >> 20     G21 = (R21 * a_y + 2^19) >> 20     G22 = R22

G00 to G11 and G22 are Q1.16 in 18 bits signed, G02 and G12 are in 2^-20 pixel (34 bits signed),
and G20 and G21 are in 2^-32 per pixel (27 bits signed).

Each live slot's position (x, y) is then mapped as

.. code-block:: text

   u = x - 16 * CENTRE_X          v = y - 16 * CENTRE_Y          21 bits signed, 1/256 px
   X = G00 * u + G01 * v + (G02 << 4)                            2^-24 px, 39 bits signed
   Y = G10 * u + G11 * v + (G12 << 4)
   Z = G20 * u + G21 * v + (G22 << 24)                           2^-40, 47 bits signed

and a slot with Z < 2^38 (a depth below 1/4) has no prediction. A stored position may be anywhere
in the 20-bit format (a store error leaves a clamped prediction in the slot), so u and v need 21
bits. X and Y stay within 39 bits and Z within 47 bits over that whole range, given the clamp on
theta and the range of the intrinsics.

Projection reciprocal
~~~~~~~~~~~~~~~~~~~~~

Z is normalized to an 18-bit mantissa, and its reciprocal starts from a 64-entry seed table
indexed by the six bits after the leading one. Each seed is 2^35 over the midpoint of its interval,
which leaves a relative error below 2^-7. One third-order Newton-Raphson step, q = s (1 + e + e^2)
with e the relative error, then needs only three 18 x 18 products (m * s, e * e and
s * (e + e2)):

.. code-block:: text

   n  = bitlen(Z)                                      39 to 46
   m  = Z >> (n - 18)                                  [2^17, 2^18)
   i  = (m >> 11) - 64
   s  = (floor(2^36 / (2^17 + 2^11 * i + 2^10)) + 1) >> 1     131,586 to 260,112
   e  = (2^35 - m * s) >> 11                           -129,937 to 130,048
   e2 = (e * e) >> 24                                  0 to 1,008
   q  = s + ((s * (e + e2) + 2^23) >> 24)              131,073 to 262,144

The ranges are those over all 2^17 mantissas, so e and e + e2 fit 18 bits signed and q needs 19
bits unsigned. Over all mantissas q is floor(2^35 / m) or the next integer. For example, m = 2^17
gives s = 260,112 and q = 262,144 exactly.

The numerators are rounded to 1/256 pixel before the two quotient products, and the result is
clamped to the 20-bit signed prediction format:

.. code-block:: text

   X' = (X + 2^15) >> 16                               23 bits signed
   P  = (X' * q + 2^(n - 24)) >> (n - 23)
   p_x = clamp(16 * CENTRE_X + P, -2^19, 2^19 - 1)

and the same for y. A prediction outside the image is lost by the border test of the level-3 start
position.

Against the exact homography of the same theta, the fixed-point mapping is within 0.03 px over a
752x480 image for rotations up to 0.06 rad (3.4 degrees in one interval, or 200 deg/s at 60
frames/s). Most of that is the second-order form. For example, theta_y = 10,486 (0.0100 rad) at
fx = fy = 400 px maps the principal point (375.5, 239.5) to x = 95,105/256 = 371.504 px, where
the exact value is 371.500 px.

Predictor
~~~~~~~~~

``imu_predictor`` serves both cameras. It forms one camera's per-frame terms at a time in
``imu_frame_terms`` and loads them into that camera's words of a small register file in
``imu_projection``, which projects the slot positions of both cameras one at a time. Every product
is made on a signed 18x18 multiplier with registered operands and product (``imu_multiplier``),
and a wider product is split into 17-bit unsigned chunks with a signed top chunk, whose partial
products are shifted by 17 or 34 bits and summed. Four multipliers serve the whole unit, three for
the per-frame terms and one for the projection.

A publish in gyro mode pulses ``frame_start`` with T0, T1 and the latched settings, which tracking
control holds until the camera's next publish. The predictor reads one camera's set at a time and
names that camera on ``frame_select``: the camera of the job in progress, or the camera whose job
starts next. Camera 1's tracking control hands its set to camera 0's, which passes it on in place
of its own while ``frame_select`` names camera 1, so a single set crosses the device to the
predictor. The camera's ``frame_ready`` and ``request_ready`` fall at once and rise when its terms
are loaded. Camera 0 goes first when both wait. A second publish of a camera during its own job
makes the job run again with the new inputs.

The per-frame job reads the ring from entry ``ring_write_index - ring_count``, one entry per cycle,
and the entry's stamp relative to T0 is registered before the pair of the previous and the current
sample is weighed. The span check decides only whether the pair's three products (one per axis,
w[16:0] times the rate less bias, plus the rate shifted by 17 when w = 2^17) enter the sums. The
walk stops at the first sample after T1 or at the end of the entries and then runs a fixed program
on the three multipliers, where each lane's accumulator starts from the rounding constant of its
result, so every result is a bit field of the accumulator.

==========  ===================================================  =======  ======
step        products, one per lane and cycle                     cycles   lanes
==========  ===================================================  =======  ======
phi         S[i] in three chunks times GYRO_SCALE                3        3
theta       phi[i] in two chunks times IMU_ROTATION[r][i]        6        3
h           theta_i in two chunks times theta_j in two chunks    8        3
r_xy, r_yx  a_y or a_x in two chunks times FOCAL_X or FOCAL_Y     2        2
G           G01, G10, G20 in two chunks, G02, G12, G21           4        3
==========  ===================================================  =======  ======

The job takes the ring as it stands at the end of its start cycle, up to 321 cycles after the
publish (one job of the other camera at N = 256, below). The pointers do not yet show a write in that cycle, so the job adds it when ``ring_write``
is high. Without that, a sample written in the start cycle of a job on a full ring would already
sit in the entry the walk reads first, the walk would find no sample before T0, and every live slot
of the camera would report ``no_prediction``. A sample written after the start cycle goes to an
entry that the walk has read or does not read, and it is stamped after T1 anyway. A sample written
between the publish and the start of a job on a full ring replaces the oldest entry, which changes
the result only when that entry is the one that covers T0, that is when the 256 samples of the ring
span less than the interval (an IMU faster than 2 kHz at 128 ms). The model must be given the ring
as the job found it.

The restoring dividers for a_x and a_y take 41 cycles from the start of the job and run during the
walk. R is formed from theta and h by adders. With N entries in the ring a camera's terms are
formed N + 48 cycles after its ``frame_start`` and loaded in the next 16, so ``frame_ready`` rises
after N + 64 cycles, 320 at N = 256. The job holds the frame terms and ``frame_select`` until the
load ends. A job that finds no T0, an interval beyond 6,400,000 or intrinsics out of range finishes
in four cycles without reading the ring, and its load follows.

Projection
~~~~~~~~~~

The projection takes one position at a time and answers 51 cycles after taking it. When both
cameras wait, they take turns. Its datapath is one multiplier, one 48-bit accumulator and a
register file of 32 words of 18 bits (a ``vio_regfile`` macro, LUT RAM on the FPGA), 16 words
per camera. The words hold the camera's terms in the form the multiplier takes them:

=============================  ===============================================
words                          content
=============================  ===============================================
G00, G01, G10, G11, G22        as formed, 18 bits signed
G02, G12, G20, G21             bits 16:0 unsigned, and the rest signed
CENTRE_X, CENTRE_Y             14 bits unsigned
=============================  ===============================================

The load writes one word per cycle, 15 in all. u and v are formed from the centre words in the
first two steps, and a fixed program then issues one product per cycle. In the table, (17) marks a
product shifted by 17 bits on top of the shifts of its chunks. A product enters the
accumulator two cycles after its operands, so a result is in the accumulator from the third cycle
after the last product of its step, and it stays there until the first product of the next step
arrives. Each step starts the accumulator from the rounding constant of its result, so every result
is a bit field of the accumulator.

=======  ===============================================================  =======================  ====
steps    products, one per cycle (shift)                                  result                   read
=======  ===============================================================  =======================  ====
0, 1     none, u and v from the centre words
2-10     G20, G21 in two words times u, v in two chunks, G22 x 128 (17)   Z                        13
11-16    G00, G01 times u, v in two chunks, G02 in two words x 16         X', bits 38:16           19
17-22    the same for Y                                                   Y', bits 38:16           25
23-25    m' s', m' x 1 (17), s' x 1 (17)                                  -e, bits 28:11           28
28, 29   (-e) (-e), (-e) x (-128) (17)                                    e + e2, bits 41:24       32
32-34    s' (e + e2), (e + e2) x 1 (17), s' x 128 (17)                    q, bits 42:24            37
37-41    X' in two chunks times q - 2^18, X' in two chunks x 2 (17),      p_x, shifted by n - 23   44
         CENTRE_X x 2^(n - 36) (17)
42-46    the same for Y'                                                  p_y                      49
=======  ===============================================================  =======================  ====

Here m = 2^17 + m' and s = 2^17 + s', with m' and s' below 2^17. At step 13, Z is tested against
2^38, and the leading one among bits 38 to 45 gives n and the 17 bits below it m'. The seed s comes
from the 64-entry table, which is computed at elaboration by the formula above, so it cannot drift
from the model's ``reciprocal_seed``. The accumulator holds these sums:

- X + 2^15 and Y + 2^15, whose bits 38:16 are X' and Y'.
- 2^35 - m s is 2^34 - m' s' - 2^17 (m' + s'), so the accumulator holds its negation plus 2047,
  whose bits 28:11 are -e exactly. That field is the operand of the next step.
- (-e)^2 is e^2, and (-e) x (-128) at 2^17 adds 2^24 e, so bits 41:24 are e + e2.
- 2^24 s + s (e + e2) + 2^23 is 2^41 + 2^23 + 2^24 s' + 2^17 (e + e2) + s' (e + e2), so bits
  42:24 are q. q - 2^18 lies between -131,071 and 0 and is bits 41:24, an 18-bit signed
  operand, and X' q is 2^18 X' + X' (q - 2^18).
- The quotient step starts from 2^(n - 24) and adds CENTRE_X x 2^(n - 19), an integer multiple
  of 2^(n - 23), so the accumulator shifted right by n - 23 is 16 CENTRE_X + P. It is clamped to
  the 20-bit prediction format, and a slot whose Z was below 2^38 answers ``no_prediction``.

Every intermediate is an exact integer, so the reciprocal's error is that of the formula, q is
floor(2^35 / m) or the next integer, and every output equals the model's bit for bit. The
multiplier is idle for two cycles after each of the error, e + e2 and q steps, and a new position
can be taken in the cycle the answer leaves.

The whole unit out of context, at 67 MHz on the LFE5U-85F speed grade 7 (``make ooc
UNIT=imu_predictor``), reaches 92.6 MHz with seed 1 and 90.6 MHz with seed 2, on the ring walk's
pair stage, and takes 4,420 TRELLIS_COMB cells, 2,160 flip-flops, no EBR and 4 multipliers, against
the requirements' 12 for the IMU front end, integration and projection.

Result order
------------

Results are ordered deterministically. The result queue is a ring of 512 entries of 72 bits, which
are allocated in order and sent in order. At publish, tracking control reserves the header and one
entry per live slot, and the header is written at once. Each record goes to the entry of its rank
among the tracked slots of its camera, in increasing slot order, and engine 2c+1 ranks its records
after the live count of engine 2c. The reader waits at the first entry not yet written, so every
camera's stream is its header followed by its records in slot order, whatever order the engines
finish in. A record carries its rank but not its frame, so a camera's next frame is reserved only
after both engines have handed over every record of the previous one. The store's rule that no
frame is published while a pass is open guarantees this.

The queue performs one operation per cycle, granted in this order: the results-dropped marker of
camera 0, then of camera 1, the reservation of camera 0, then of camera 1, build-reply
reservations, build-reply writes, engine records round robin and IMU records. A marker is granted
only while a general entry is free, so it goes ahead of its camera's reservation whenever it can
be written, and a reservation waits at most two cycles. It is answered in the cycle of its transfer,
and the queue never waits for the host, so tracking is never blocked by it. Register read records
from the host interface go ahead of the queue's entries, but only between records.

One entry is kept for each builder's reply, and the rest is the general space. A reply takes a
general entry while there is one and its kept entry otherwise. A kept entry is free again only once
the record that used it has been sent.

Each camera has one pending results-dropped marker outside the queue. When a reservation does not
fit, the frame's records are dropped and the frame joins the marker. An empty marker starts with
the frame as its first and last frame, and a pending one takes the frame as its new last frame. The
marker counts the flagged frames and the feature records it stands for, and keeps the generations
of its first and last frames. It is written as soon as a general entry is free, so it always
lands after the records of the frame before its first and before the header of the frame after its
last.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - operation
     - needs
     - when it does not fit
   * - reservation of a frame with n records (n = 0 for a flagged frame)
     - n + 1 general entries
     - ``reserve_dropped``, and the frame joins the camera's pending marker
   * - results-dropped marker
     - one general entry
     - stays pending
   * - build-reply reservation
     - one general entry, else the builder's kept entry
     - waits until the host has read the builder's previous reply
   * - IMU record
     - one general entry
     - accepted, dropped and counted

The records of a dropped frame are accepted and discarded. A build-reply reservation is never
refused, because a builder has at most one reply outstanding. A frame pair takes 386 entries at 192
features per camera and 418 at 208, so the queue holds a complete frame pair and the engines do not
stall while the host reads at the bridge's normal rate.

Build-reply reservation
~~~~~~~~~~~~~~~~~~~~~~~

The template builders sit across the device from the result queue, so their reservation handshake
is registered at both ends and neither side answers the other from its own decode. A builder
raises ``reply_reserve_valid`` in every cycle of its reserve state. The queue takes it into a
request register and arbitrates on that register. Its answer ``reply_reserve_ready`` is high for
exactly the cycle of the grant, in which the entry is allocated, and the builder takes it into a
grant register and leaves the reserve state on that register. The reply record is registered once
on its way to the queue as well.

Counting from the first cycle t in which a builder requests, with no other operation granted
meanwhile:

=====  =========================================  ==============================================
cycle  builder                                    result queue
=====  =========================================  ==============================================
t      reserve state, ``reply_reserve_valid``
t+1    still requesting                           request register set, grant, entry allocated
t+2    grant register set, still requesting       request register set, ignored
t+3    hold request to the store                  request register set, ignored
t+4                                               request register clear
=====  =========================================  ==============================================

The builder therefore sees its grant two cycles after its request and asks for its hold in the
third. The queue never grants a builder whose reply has an entry but has not been written, so the
request that stays in its register for two cycles after the grant is ignored. Every cycle in which
the queue grants a higher-priority operation instead delays the grant, the grant register and the
hold request by one cycle each. A build takes about 10 µs, so the two cycles that the registers
add to a build are of no account, and no new wait arises.

The store answers a hold request one cycle later at the earliest, and the builder's reply state
follows the answer, so a reply reaches the queue's input no earlier than five cycles after its
grant. A reply therefore always has its reserved entry. One that arrived without it would count
in RECORD_ERRORS of the queue, and the queue would drop it, which makes it a design fault.

When requests meet, the priority order above decides. A frame reservation goes ahead of both
builders, and builder 0 ahead of builder 1, one grant per cycle. For example, camera 0's
reservation is offered in cycle c while both builders' request registers are set. Camera 0's
header and records are reserved in c, builder 0's entry in c+1 and builder 1's in c+2, and the
builders see their grants in c+2 and c+3. The reply entries follow camera 0's records in the ring,
so the host receives the two replies after that frame's last record, builder 0's first. A
pending marker with a general entry free goes ahead of all of these. A builder's request is also
held while its previous reply is still unwritten, or while neither a general entry nor its kept
entry is free.

Record links
~~~~~~~~~~~~

Each engine sends its records to the queue over a narrow link, as its trace events go to capture.
A record leaves the engine without its constant fields, as the 73-bit ``record_payload_t`` (rank,
tile exits, status, iteration counts, point and the engine's own slot), in four beats of 19 bits,
least significant first, with a valid bit and a first-beat bit. A ``record_receiver`` beside the
queue assembles the beats, adds the type, camera and camera-wide slot, and offers the ``record_t``
with its rank to the queue from a holding register. The link needs 21 wires forward and 2 back
where the engine's record port had 83.

The engine sends a record only while fewer than two of its records are at the receiver, one being
assembled and one held. It knows how many the queue has taken from the receiver's 2-bit taken
count, so no beat ever meets a full receiver and the link has no ready signal. Records wait at the
engine in a buffer of three (``RECORD_BUFFER_WORDS``), which the manager fills in
``MANAGER_RECORD``. A pass ends only once the queue has taken every record of the engine, so a
camera's next reservation still comes after both engines have handed over every record.

The buffer is sized so that the manager never waits for it. The manager spends four cycles on a
finish (idle, record prepare, record, write-back), and every finish needs a dispatch of at least
five cycles, apart from the four features already in the contexts. An engine therefore finishes at
most

.. code-block:: text

   F(W) = min(ceil(W/4), (W + 24)/9)

features in W cycles, a burst of four at one per four cycles and then one per nine. The queue
grants records round robin, so a held record waits at most three cycles behind the other engines,
plus one cycle for each marker, reservation, build-reply reservation or reply granted meanwhile.
Each camera has at most one marker and one reservation per frame and each builder one reply
reservation and one reply per build, so no record waits more than 11 cycles. With the records that
F allows, three buffered records keep the manager from waiting when every record waits 8 cycles at
the receiver, or when one waits 17 and the rest 3. The record link testbench drives F with both and
with the late record at each place in the opening burst. With a buffer of two the same stream makes
the manager wait (plant ``record-buffer``), and a simulation of the same timing shows the wait
already when one record waits 11 cycles.

With every feature at the cap, which is the worst case for the latency, a finish follows a level-0
iteration, at most one per 16-cycle turn and in practice one every few hundred cycles, so the link
is nearly idle. The engine testbench's passes, at the cap and in the ordinary mixes, never hold
more than one record in the buffer. The host's reading rate plays no part, because records go into
entries reserved at publish and never wait for the host.

For example, the host stops reading for 40 ms while the queue holds frame pair N, 386 of its 510
general entries. Both frames N+1 are published a few cycles apart and neither reservation fits, so
each camera's marker for N+1 is written at once into the free entries, and so is each one for N+2.
Once build replies or IMU records have used up the general space, a failed frame stays in its
camera's pending marker, and later drops extend it. When the host resumes, each pending marker is
written as soon as the reader frees an entry, and the next header of that camera follows it. Every
frame number of a camera thus reaches the host either in a header or inside exactly one marker, in
order, and no feature record arrives without its header.

Bridge replay
-------------

The bridge registers its outputs in the I/O cells, so it learns whether the FT232H took a byte two
edges after driving it. It therefore keeps one byte in flight: a byte is driven only after a cycle
with WR# high, it is retired when WR# and TXE# were both low at the same edge, and it is driven
again otherwise, as the interface document's "USB bridge" describes. The FT232H may raise TXE# for
any number of edges, one included, because no second byte is ever on its way behind a refused one.
Writes move one byte every two edges. The earlier rule, which drove a byte every cycle and replayed
the last two, reordered bytes when TXE# was high for a single edge, and nothing in the FT232H's
protocol rules that out.

The rule was model-checked in Murphi cycle by cycle (``murphi/bridge_replay.m``), with the bridge's
pointers, its byte in flight, one I/O register each way and an FT232H whose TXE# may change at
every edge. The bridge may also decline to drive in any cycle, which stands in for reads. With six
and with eleven bytes to send, no byte is taken twice or out of order, at most one byte is in
flight, every retired byte was taken and every byte can still be delivered (160 and 300 states,
each in well under a second). The same model with the earlier rule finds the reordering within
114 states, where byte 0 is refused at a single-edge TXE# pulse and byte 1 is taken first. The host
testbench's ``txe_single_edge`` and the top-level ``bridge_single_edge`` pulse TXE# for exactly
one edge and compare the byte stream. The model leaves out reads, resets and the byte values, which it
replaces by their sequence numbers.

Pyramid store
-------------

The store holds both cameras' pyramids in the pyramid macro, double-buffered and block-linear. It
turns the builders' segments into 16-word writes, answers tile and window reads from the four
engines, the two builders and the host, and decides which buffer each camera's writer and readers
may use.

Block-linear layout
~~~~~~~~~~~~~~~~~~~

A 32x32-pixel block fills one 1 KB SDRAM page (512 columns of 16 bits). Pixel (x, y) of a level is
in block (bx, by) = (x / 32, y / 32) and in word (y mod 32) * 16 + (x mod 32) / 2 of the page, with
the even pixel in the low byte. The 24-bit word address is {row[12:0], bank[1:0], column[8:0]}.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - field
     - bits
     - value
   * - row[12]
     - 1
     - 0
   * - row[11]
     - 1
     - camera
   * - row[10]
     - 1
     - buffer
   * - row[9:8]
     - 2
     - level
   * - row[7:4]
     - 4
     - by
   * - row[3:0]
     - 4
     - bx[4:1]
   * - bank
     - 2
     - {bx[1] xor by[0], bx[0]}, which is (bx + 2 by) mod 4
   * - column[8:4]
     - 5
     - y mod 32
   * - column[3:0]
     - 4
     - word within the block row

Any 2x2 group of blocks therefore touches all four banks, and every (camera, buffer, level, bx, by)
has its own page. Each level gets the space of a full 32 x 16 block grid, which wastes space at the
coarse levels but keeps the row address a plain concatenation. The four buffers use rows 0 to 4095
of the part's 8192. At 752x480 a frame of one camera fills 486 pages (360, 96, 24 and 6 per level),
so the four buffers fill 1,944 of the 32,768 pages of a 256 Mbit part.

Writes
~~~~~~

The store takes a segment into the camera's segment register when the register is empty
(``segment_ready`` is its inverse). A write request is always 16 words at column {y mod 32, 0000}
of the segment's block, and its data leaves as eight 32-bit beats. A segment of a frame that has no
buffer, or whose frame was damaged by a controller reset, is taken and dropped, so the builder never
waits on a lost frame.

Tile reads
~~~~~~~~~~

A request names camera, buffer, level, the top-left pixel (x, y), which may lie outside the level,
and the window (16x16 tile or 10x10 template window of N = 16 or 10 pixels). The store clamps the
span to the level, xa = clamp(x, 0, W-1) and xb = clamp(x + N - 1, 0, W-1), and fetches words xa/2
to xb/2 of each row, at most nine. The fetch is split in two requests where it crosses a block
boundary. Row r is fetched from level row clamp(y + r, 0, H-1), so rows above and below the level
repeat the edge row. Fetched words land in a ring of 16 row slots, and a formatter builds each
output row with pixel i taken from level column clamp(x + i, 0, W-1). Because every fetch is
clamped to the level, no fetch wraps into another block or reads the padding of a partial block.
Pixels 10 to 15 of a window row are zero.

Rows leave in the order they were issued, across all ports, so every port sees its rows 0 to N-1
in order. The row register is shared by all ports, with one ``tile_row_valid`` per port. The macro
answers in request order, so one beat count serves every slot.

========================================================  ============================
figure                                                    value
========================================================  ============================
tile accepted to first fetch                              2 cycles
formatter, per row                                        5 or 6 cycles
256 odd-aligned tiles on four ports, no stalls            26,509 cycles, 6.5 per row
========================================================  ============================

Arbitration
~~~~~~~~~~~

Every cycle in which the request register is free, the arbiter loads one request. A waiting segment
wins when the write-data register is free, and the two cameras alternate when both wait. Otherwise
the tile sequencer issues its next row part if it has a free row slot. The sequencer takes one tile
request at a time, round robin over engines 0 to 3 and builders 0 and 1, and takes the host port
only when none of them waits. So pyramid writes come first at the request register, then tile
reads round robin, then host reads. Both macros serve their queued requests in order, so past the
request register a segment write still waits behind the tile reads queued before it.

Frame-buffer ownership
----------------------

Each camera has two buffers, and each buffer is in one of six states.

=========  ===================================================================================
state      meaning
=========  ===================================================================================
free       holds nothing that will be read
writing    the writer's buffer for the current frame
flushing   frame ended, some writes not yet issued at the pins or still in the segment register
draining   frame lost, waiting for its issued writes before it is freed
complete   every write issued, waiting to be published
published  the latest published frame, read by the pass and by a builder hold
=========  ===================================================================================

These are the messages of one camera.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - message
     - from
     - effect
   * - ``frame_start`` with tag
     - builder
     - takes a free buffer if the other buffer is free or published, otherwise the frame is an
       overrun
   * - segment
     - builder
     - becomes a write request, counted as outstanding for the buffer
   * - ``frame_end``
     - builder
     - writing becomes flushing, or draining with a dropped announcement if the frame was damaged
   * - ``frame_abort``
     - builder
     - writing becomes draining, with a dropped announcement
   * - write issued (response kind 1)
     - macro
     - one fewer outstanding write. Flushing becomes complete at zero, and draining becomes free
   * - controller reset
     - macro
     - outstanding counts are cleared, the writing frame is damaged, a flushing frame is dropped,
       and read rows in flight end with errors
   * - ``publish_valid``
     - store
     - a complete buffer becomes published and the previous published buffer becomes free, or a
       flagged frame is announced
   * - ``pass_release``
     - tracking control
     - the pass of the last announcement is over
   * - ``hold_request`` with frame
     - template builder
     - granted on the published buffer when its frame number matches and no hold is active,
       otherwise denied
   * - ``hold_release``
     - template builder
     - the hold ends

A buffer is published only after the macro has reported its last write issued at the SDRAM pins.
The store publishes only while no pass is open and no hold is active. Every announcement, flagged
or not, needs its ``pass_release``, and a hold on frame N delays the publish of N+1. A frame start
takes a buffer only when no older frame is flushing or complete, so at most one frame waits to be
published and the writer never reaches the published buffer. A frame that starts within the flush
time of the previous one (a few microseconds at most) is therefore an overrun. A lost frame always
passes through draining and is freed one cycle later if nothing is outstanding.

Dropped and overrun frames are announced through ``publish_valid`` with ``publish_dropped`` or
``publish_overrun`` set and no buffer. One flagged announcement waits at a time. A newer flagged
frame replaces a waiting one, and a frame lost in its flush gives way to a newer flagged frame that
waits behind it. Announcements therefore always leave in increasing frame order, and a replaced
announcement shows as a gap in the frame numbers and in the store's replaced count.

``hold_request`` stays high until ``hold_grant`` or ``hold_deny`` pulses, one cycle after the
request, or two when a publish happens in that cycle. A hold is therefore never granted on the
buffer that the publish frees. Frame numbers are compared with the latest published frame, so a
flagged announcement does not end a hold on the frame before it. The core keeps a builder's hold
request from the store from an unflagged publish until that frame's ``pass_start``, so tracking
control has started the pass of frame N by the time a hold on N is granted, and the builder's
thresholds and live answer belong to N's pass. The store keeps no state for a request it has
not answered, so holding the request back is safe.

A controller reset ends every outstanding read with an error. Every row slot still waiting for data
is completed with ``error`` and zero pixels, and the tile being issued hands out its remaining rows
with ``error`` without fetching them, so every request is answered by all its rows. The features
waiting on them finish with ``store_error`` and the pass releases the buffer. A complete or
published buffer keeps its frame, because all its writes were issued before the reset. A frame
whose writes were not all issued is announced as dropped.

Model checking
~~~~~~~~~~~~~~

The protocol was model-checked with two Murphi models before its RTL was written, and the pipeline
model was checked again after the RTL moved every decision onto the cycle's registered state.
``make model`` runs them with rumur, together with the model of "Bridge replay", and fails unless
each prints "No error found" within five minutes.


.. list-table::
   :header-rows: 1
   :widths: 18 54 14 14

   * - model
     - size
     - states
     - time
   * - ``frame_buffer`` (messages)
     - one camera, two buffers, a writer of four frames of two writes that may abort any frame,
       the macro as an in-order queue of three, up to two controller resets at any time, the pass
       and two hold attempts on any frame number
     - 746,201
     - 2 s
   * - ``store_pipeline`` (one core cycle per rule)
     - one camera, three frames of two writes, tiles of two rows of one or two parts, three row
       slots, a macro queue of two on its own clock with responses in any order, two resets
     - 2,097,102
     - 25 s

The models check ownership (one published buffer at most, the writer never in a read buffer), data
(a reader never sees another frame's data or misses a write), order (announcements in increasing
frame order, tile rows in order) and deadlock. Each counterexample they found led to a rule and a
testbench case.

.. list-table::
   :header-rows: 1
   :widths: 38 14 34 14

   * - counterexample
     - model
     - rule
     - test
   * - Frame N flushing, N+1 aborted and announced, then a reset drops N, which is announced after
       N+1.
     - frame_buffer
     - A flagged frame waits behind an older flushing or complete frame, and a frame lost in its
       flush gives way to a newer flagged one.
     - ``flush_reset``
   * - N+1 starts while N flushes, both become complete, and two buffers are published.
     - frame_buffer
     - A frame start takes a buffer only when no older frame flushes or waits.
     - ``flush_start``
   * - A reset falls between the two parts of a split row, and the failed tile allocates the row
       again.
     - store_pipeline
     - A failed tile skips the row whose first part was issued, since the reset ends that slot.
     - ``split_reset``
   * - A reset starts and ends between two store cycles, and a write request survives in the store
       with its data gone.
     - store_pipeline
     - The macro holds ``macro_reset_active`` for at least one core cycle. It does so for about
       0.3 µs.
     - model assumption
   * - An overrun in the cycle of a publish is judged against the buffer being published and
       announced after the next frame.
     - store_pipeline
     - The flag's position is judged on the next state of the buffer table.
     - ``publish_collision``

Every model was also run on copies with a planted fault (a frame complete without waiting for its
writes, a reset that leaves the writing frame undamaged or keeps the outstanding read tags, a
flush that ends without the segment register, a lost frame that keeps its segment register, a reset
that keeps the request register, an overrun judged on the registered table, a failed tile that
allocates every row again), and every copy failed.

The models hold no pixel data (a buffer records the frame of its writes and how many were issued)
and no geometry. The second camera is left out, since the cameras share only the issue arbiter. The
pipeline model has no template-builder hold and no host port, and it delivers a complete head slot
in one cycle where the RTL reads it out over five or six. It lets the macro return responses in any
order, which the macro never does. The hold answer in the cycle of a publish is covered by the
``publish_collision`` testbench case instead.

Pyramid macro
-------------

The store reaches the frame memory through the pyramid macro, a request, write-data and response
interface in the core domain. On the ASIC the macro is a behavioural memory. On the prototype it is
two asynchronous FIFOs into the 100 MHz ``sdram`` domain, the SDRAM controller and its I/O cells.
Both versions have the same core-side ports.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - port
     - dir
     - width
     - meaning
   * - ``clock``
     - in
     - 1
     - core clock
   * - ``reset_n``
     - in
     - 1
     - core reset, asynchronous assertion. It also resets the controller
   * - ``memory_reset_n``
     - in
     - 1
     - controller reset request, asynchronous, active low
   * - ``macro_request_valid``, ``macro_request_ready``
     - in, out
     - 1
     - request handshake
   * - ``macro_request_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``macro_request_address``
     - in
     - 24
     - word address {row[12:0], bank[1:0], column[8:0]}
   * - ``macro_request_length``
     - in
     - 5
     - words, 1 to 16, with ``column + length <= 512``
   * - ``macro_request_tag``
     - in
     - 6
     - returned with every response of the request
   * - ``macro_write_valid``, ``macro_write_ready``
     - in, out
     - 1
     - write-data handshake
   * - ``macro_write_data``
     - in
     - 32
     - two words, bits 15:0 at the lower address
   * - ``macro_response_valid``
     - out
     - 1
     - response entry, no back-pressure
   * - ``macro_response_tag``
     - out
     - 6
     - tag of the request
   * - ``macro_response_kind``
     - out
     - 1
     - 0 read data, 1 write issued at the SDRAM pins
   * - ``macro_response_data``
     - out
     - 32
     - two words, bits 15:0 at the lower address (kind 0 only)
   * - ``macro_response_last``
     - out
     - 1
     - final entry of the request
   * - ``macro_response_error``
     - out
     - 1
     - request refused (length 0, above 16 or crossing a page), sent with ``last``
   * - ``macro_reset_active``
     - out
     - 1
     - controller in reset or initializing, so no transfer is taken or given
   * - ``macro_ready_for_use``
     - out
     - 1
     - the inverse of ``macro_reset_active``

The store uses write tags {1, 000, camera, buffer} and read tags {0, row slot[3:0], part}.

Transfers
~~~~~~~~~

A read of ``length`` words returns ceil(length/2) entries of kind 0, the first word of the request
in bits 15:0 of the first entry. An odd length leaves bits 31:16 of the final entry zero. A write
takes ceil(length/2) beats, in request order, and ignores bits 31:16 of an odd write's final beat.
The prototype takes a write's beats only after the request itself, so the store offers a request
without waiting for its beats to be taken and never holds a beat back waiting for a response. When
the last word of a write has been issued at the SDRAM pins, the macro returns one entry of kind 1
with ``last`` set, and that entry is what lets the store publish a frame.

Responses come back in request order, reads and writes alike. Every accepted request is answered by
exactly its entries, ending with ``last``, unless a controller reset intervenes. Outstanding
requests are limited only by the two handshakes. A refused request takes no write beats and is
answered by one entry with ``last`` and ``error`` and the request's kind. A refusal is a store bug,
never a run-time event.

Macro reset
~~~~~~~~~~~

``macro_reset_active`` rises within four core cycles of ``memory_reset_n`` or ``reset_n`` going low,
and stays high until the controller has initialized again. While it is high both ready outputs and
``macro_response_valid`` are low. A request or beat taken before it rose and not yet answered with
``last`` is never answered. The store ends those tags itself and treats every write without its
kind-1 entry as lost. A request offered in the first cycle after ``macro_reset_active`` falls is
taken in that cycle.

A ``memory_reset_n`` pulse of a few cycles is enough. A pulse longer than about 7 µs postpones more
than one refresh, which the SDRAM model reports as an error, although the data survives because
each row needs a refresh only every 64 ms.

SDRAM controller
~~~~~~~~~~~~~~~~

The controller serves requests in order with burst length 1 and CAS latency 2. Each bank keeps its
row open until a request needs another row of that bank or a refresh is due, so consecutive
requests to one block issue one column command per cycle. While the current request still issues
column commands, the next request's bank is precharged and activated if it differs from the
current bank, so the activations of different banks overlap. A request moves into the current slot
only once the slot is empty, which costs one idle cycle per request and keeps the command choice
short enough for 133 MHz.

A READ enters a record line that meets its data six cycles after the command is chosen, and the
words are paired into entries there. A write's completion entry travels the same line, so it leaves
behind every earlier read and only after its last WRITE was launched at the pins. READs and
completions reserve space in a 16-entry output queue before they are issued, so data already on its
way always has a place.

A bank that a command has just touched is never ready in the next cycle, because every timer a
command sets starts above zero. Every two-cycle minimum (tRCD, tRP, tRRD, tWR) is therefore met by
construction, and the timers matter only for tRAS, tRC, tRFC and the bus turnaround. A WRITE follows
the last READ by at least four cycles.

An AUTO REFRESH is due every 760 cycles (7.6 µs). The controller stops choosing new commands, waits
until every open bank meets tRAS and tWR, precharges all banks and refreshes, so the interval never
exceeds about 770 cycles against the 781 that 8192 refreshes in 64 ms allow.

After every reset the controller waits 8 cycles with NOP, enough for tRAS, tRC, tWR and tRFC of a
command launched just before the reset, because the SDRAM may still hold open rows. It then issues
PRECHARGE ALL, LOAD MODE REGISTER (0x020, burst length 1, sequential, CAS latency 2) and two AUTO
REFRESH commands before it accepts work. A global reset adds the 100 µs power-up wait in front,
and a controller reset skips it once it has run to its end, because a wait that long would then
let refreshes lapse while the part still holds data. The part's timings are parameters of the RTL
and the model, with the assumed figures listed in the interface document, section "SDRAM".

=================================================  ===================================
figure                                             value
=================================================  ===================================
``memory_reset_n`` high to ``macro_reset_active``  at most 14 core cycles
low
global reset to ``macro_ready_for_use``            10,065 sdram cycles (100.7 µs)
command chosen to read word in the controller      6 sdram cycles
tile rows of 9 words, 16 per tile, at the pins     175 MB/s (0.88 words per cycle)
segment writes of 16 words at the pins             163 MB/s (0.81 words per cycle)
=================================================  ===================================

Trace capture
-------------

Trace capture records what the four engines do, iteration by iteration, around a trigger, so that
the host can follow a feature that diverged or was lost. Every level start, iteration and finish
that an engine reports while capture is armed becomes one 72-bit entry of a 4096-entry ring, a
``vio_sram_dp`` macro of 16 EBRs. The host chooses the trigger and how many entries before it to
keep, and reads the ring through register window 0x9 once capture has stopped.

The update D is not stored. An iteration entry holds the level-0 point after its update, and the
entry before it for the same slot holds the point before it, either the previous iteration of the
same level or the level start, which records the start point. Since P = (q + r_l) << l, the update
is rebuilt as

.. code-block:: text

   D = (P_before - P_after) >> l

so a level-2 iteration from x = 40,196 to x = 40,180 has D_x = 16 >> 2 = 4, or 1/64 pixel at
level 2. A point clamped to the field (x = 0 or 2^18-1, y = 0 or 2^17-1) gives no exact
update.

Events
~~~~~~

Each engine reports at most one event per cycle into its trace buffer, in its own order. A level
start and a finish come from the manager and an iteration from the update stage, and when both fall
in one cycle the manager event follows one cycle later. That cycle is always free, because results
come one per 16-cycle turn and manager events at least three cycles apart.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - event
     - when
     - fields
   * - level start
     - level setup, before the tile read
     - level, iteration 0, start point (q + r_l) << l, residual 0
   * - iteration
     - every iteration result
     - level, iteration 1 to 10, point after the update, rho, growth count after the iteration
   * - finish
     - record prepared
     - the level where the feature finished and its iteration count, the record's point, the rho
       of that level's last iteration (0 if it ran none), status

A feature therefore leaves one level start per level that it began, every iteration and one
finish. A ``no_prediction`` slot leaves only its finish, at level 0 with its stored position. Every
point is clamped as the feature record clamps it.

Entry format
~~~~~~~~~~~~

======  ==========  ===========================================================================
bits    field       content
======  ==========  ===========================================================================
1:0     kind        0 level start, 1 iteration, 2 finish
3:2     engine      0 to 3, so camera = engine / 2
10:4    slot        the engine's own slot, camera slot = (engine mod 2) * SLOTS + slot
12:11   level
16:13   iteration   as in the event table
20:17   info        growth count of an iteration, status of a finish, 0 for a level start
38:21   x           level-0 point, unsigned, 8 fractional bits, clamped to 18 bits
55:39   y           as x, 17 bits
71:56   residual    rho, saturated to 65,535
======  ==========  ===========================================================================

Triggers
~~~~~~~~

Every event is compared with the trigger registers when it enters capture, and the result travels
with it. TRIGGER_ENABLE selects the conditions below. The event matches when any selected condition
holds, or with its ALL bit set when every selected one does, so the slot and growth conditions
together catch a diverging iteration of one slot. With no condition selected nothing matches.

==========  ====================================================================================
condition   the event matches when
==========  ====================================================================================
slot        its engine and slot equal TRIGGER_SLOT
status      it is a finish whose status equals TRIGGER_STATUS
iteration   it is an iteration whose number equals TRIGGER_ITERATION
growth      it is an iteration whose growth count is at least TRIGGER_GROWTH
==========  ====================================================================================

The growth count is the engine's own (see "Level end and loss"), so a feature diverges in the trace
before the engine loses it whenever TRIGGER_GROWTH is below diverge_limit. A FORCE write triggers at
once.

Capture and readout
~~~~~~~~~~~~~~~~~~~

An ARM write clears the ring's state and captures the events that the engines report from the
second cycle after it on. The engines keep events in their buffers only while ``trace_enable`` is
high, and it is low in the cycle after every ARM, so no event from before a rearm reaches the ring.
The entries of one engine keep its order, and the entries of different engines are written in the
order that a round-robin arbiter takes them from their holding registers, so events of one cycle
can land in any order. Before the trigger the ring wraps, and ENTRY_COUNT stops at 4096.

The trigger entry is the first entry written after ARM whose event matched. For a forced trigger it
is the next entry written after the FORCE, whatever its event. At the trigger, capture keeps the
last P = min(PRE_DEPTH, entries written so far) entries before it (PRE_COUNT) and then writes until
the ring holds 4096 entries, that is the trigger entry and 4095 - P more, and stops with FULL set. A
STOP write ends capture earlier, and events still waiting in the engines' buffers are then dropped,
as they are when capture stops with the ring full. The
entries in time order are

.. code-block:: text

   entry k = ring[(FIRST_INDEX + k) mod 4096],  k = 0 .. ENTRY_COUNT - 1
   FIRST_INDEX = (WRITE_INDEX - ENTRY_COUNT) mod 4096

and the trigger entry is k = PRE_COUNT, at TRIGGER_INDEX. For example, with PRE_DEPTH 1000 and a
trigger at the 3000th entry after ARM, TRIGGER_INDEX is 2999, FIRST_INDEX 1999, and capture stops
after index 1998 with the ring full. The host writes READ_INDEX, reads DATA0 to DATA2, and each
DATA2 read moves to the next entry, so a whole ring takes one write and 12,288 reads.

Capture never stalls an engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engines sit far from capture, so each one keeps its events in a buffer of its own and sends
them over a narrow link. The buffer is a ``vio_beat_sender`` of nine entries in LUT RAM inside the
engine. An event travels as the 70-bit entry without its engine field (``trace_payload_t`` in
``vio_pkg``), cut into four beats of 18 bits that leave in four consecutive cycles, least
significant first, so a link carries one event every four cycles. Its wires are the beat, a valid
bit and a first-beat bit, 20 in all where the engine's port used to have 77, and one more for a
dropped event.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - signal
     - bits
     - meaning
   * - ``trace_enable``
     - 1
     - from capture to all engines, high while capture is armed, low in the cycle after every ARM.
       While it is low an engine discards its buffer and reports nothing into it
   * - ``trace_beat_valid``
     - 1
     - a beat is on ``trace_beat_data`` in this cycle
   * - ``trace_beat_first``
     - 1
     - the beat is bits 17:0 of an event, and the next three beats carry bits 35:18, 53:36 and
       69:54
   * - ``trace_beat_data``
     - 18
     - the beat
   * - ``trace_dropped``
     - 1
     - an event met a full buffer one cycle earlier and was dropped

Capture keeps the first three beats of each engine until the fourth completes the event, compares
the event with the trigger registers and puts it in that engine's holding register. A round-robin
arbiter writes one held event into the ring per cycle. Four links bring at most one event per cycle
together, and a held event waits at most three cycles behind the other engines' events, while its
engine's next event needs four beats to complete, so no held event is ever overwritten. Capture
therefore drops nothing itself, and only an engine's buffer can overflow.

An engine reports into its buffer, in any window of W cycles, at most

* W/16 + 1 iterations, since results leave at one phase of the 16-cycle turn,
* W/3 + 1 level starts and finishes, since the manager passes through at least three states between
  two of them (level setup, tile request and idle before a record prepare, more in every other
  order), and a manager event held behind an iteration moves by one cycle.

That is 19W/48 + 2 events, the figure that the architecture's review gives for short windows. Over
long windows the manager's time is the tighter limit:

* at most W/16 + 4 level starts, since each start reads a 16-row tile whose rows arrive one per
  cycle on the engine's port, and a context starts its next level only after its tile is in,
* a dispatch takes 6 manager cycles (5 when it is answered ``no_prediction``), a later level start
  5 and a finish 4, and every finish belongs to a dispatch, apart from the four features already in
  the contexts.

The most events per manager cycle come from a dispatch with its level start and its finish, two
events in 10 cycles, as long as the tiles allow one every 16 cycles. Features answered
``no_prediction``, one event in 9 cycles, fill the remaining 6W/16 cycles. With the iterations that
gives W/16 + W/8 + W/24 = 11W/48 events plus at most 9, or 0.229 per cycle. Both figures hold at
once, the first being the smaller below W = 42 and the second above, so the buffer is sized for

.. code-block:: text

   E(W) = min(19W/48 + 2, 11W/48 + 9)

Before the links this section sized central FIFOs with 11W/48 + 9 alone and with 1.39W + 12 for
the four engines together, and the second no longer sizes anything, since the engines no longer
share a buffer. Taken alone, 11W/48 + 9 asks for nine entries as well (nine events in the first
cycle), while 19W/48 + 2 alone grows faster than a link drains and bounds nothing. The two are
therefore kept together, and the architecture's figure decides every window up to 42 cycles.

An event holds its entry from the cycle after it is reported until its fourth beat is loaded, and a
busy buffer frees one entry every four cycles, so after W cycles of a busy period at most
floor(E(W)) - floor((W - 1)/4) entries are held. That is 8 at W = 42 (18 events, 10 sent) and 9 at
W = 44 (19 events, 10 sent) and at W = 48 (20 events, 11 sent), and never more, since E grows by
11/48 per cycle beyond W = 42 and the link drains 12/48. ``TRACE_BUFFER_WORDS`` is therefore 9. A
push that meets a full buffer in the cycle of a pop is taken, since the pop frees the entry.

The trace testbench drives the four links with the earliest event times that E(W) allows, 467
events an engine in 2,000 cycles with 18 in the first 42, and asserts in every cycle that no engine
buffer drops an event. The largest backlog it sees is 9 entries, and a copy with 8 entries loses
events and fails (plant ``buffer_depth``). Its stream that follows the engines' own timing with only
the quickest features, 0.44 events per cycle for the four, reaches 2 entries, and the engine
testbench, with the RTL engine and its own timing, reaches 3. The top-level testbench checks every
engine's dropped signal in every test. LOST counts every event that an engine drops at a full
buffer while capture is armed and every held event that is overwritten, so neither can pass
unseen.

An engine's buffer may still hold events when its pass ends, so its clock runs until the link is
idle (``link_busy``), at most 36 cycles after the last event.

Clock and reset
~~~~~~~~~~~~~~~

Trace capture runs on the core clock through a ``vio_clock_gate``, enabled while it is armed or in
its own reset and during every access to its window.

RESET bit 7 of global control resets trace capture alone. It clears every register of window 0x9,
the receivers, the holding registers and the capture state, so capture stops, ENTRY_COUNT reads 0
and the trigger and depth registers return to zero. ``trace_enable`` falls with it, so the engines
discard their trace buffers. The ring keeps its contents but holds no valid entry. The engines'
tracking is not touched, and their events during the reset are neither captured nor counted. While the reset lasts,
STATUS reads as 8 (resetting) and every other access waits, and an access held through it is
answered in the first cycle after the reset ends.

Resets
------

Each domain has its own reset, asserted asynchronously and released synchronously after two edges
of its own clock by a ``vio_reset_sync``. A domain can be reset alone, and the table gives what
that does to its peers. A write of one to a bit of global control's RESET register requests a reset
of that domain for 64 core cycles. Global control also resets the usb domain when it has seen no
edge of the bridge's heartbeat for 64 core cycles (1.28 µs), which means the usb clock has stopped.
The bridge toggles the heartbeat every four usb cycles, and the request repeats every 128 core
cycles while the clock stays stopped, so the bridge restarts on the first edges of a returning
clock.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - reset
     - asserted by
     - effect on the domain and its peers
   * - core
     - button, PLL not locked
     - Clears every core unit with its registers and the SDRAM controller (with the 100 µs
       power-up wait). The button and a lock loss reset the usb and both pixel domains with it,
       so both sides of every FIFO are cleared, and those domains see no ready FIFO until the
       core is out of reset. The store clears
       every buffer, so no frame is published until a new one has been written, and the queue
       loses every record. The host sees what is described below the table.
   * - camera core c
     - button, PLL not locked, RESET bit c
     - Stretched to at least 16 core cycles and asserted together in the pixel side, the
       core-side pipeline and the I2C master of channel c. Registers, the offset table and the
       sums keep their contents. The flat-field state returns to idle and an I2C transfer stops
       with both lines released. The store announces as dropped every frame whose FRAME_VALID
       rose before the pixel side left reset and whose end had not reached the core side when
       the reset began. A frame already given to the builder ends with ``frame_abort``, and one
       cut before that is announced by the channel, as "Sensor capture" describes. A frame whose
       FRAME_VALID rises later is whole. The other channel is not touched.
   * - pixel c
     - button, PLL not locked, RESET bit c, RESET bit 5 + c
     - RESET bit c resets this domain together with the channel. RESET bit 5 + c resets it alone
       for 64 core cycles. The tracker and the FIFO's write side are cleared, and the joint reset
       empties the FIFO on both sides before either accepts a beat again. The core side of the
       channel keeps its registers, tables, flat-field state and I2C master, and its pipeline
       aborts the frame in progress in the first cycle of the request (cause 7). The frames
       dropped and announced are those of a channel reset. The tracker takes FRAME_VALID as high
       out of reset, so it waits for the next rise instead of starting a frame on the remaining
       lines. The other channel is not touched.
   * - sdram
     - button, PLL not locked, RESET bit 2
     - Empties both macro FIFOs and raises ``macro_reset_active``. The store issues nothing, drops
       its request and write-data registers, ends every outstanding read with an error and
       damages the frame being written. Rows of a tile that were not yet fetched leave with an
       error too. A frame is announced as dropped when the reset or the initialization after it
       overlaps the time from its start at the store to its last write issued at the pins, and
       is whole otherwise. Tracking sees ``store_error`` on the features whose tiles failed, and
       the next frame starts in a clean buffer. The controller reinitializes without the
       power-up wait, within 14 core cycles of the request's end. A controller reset during the
       power-up wait after a global reset starts that wait again.
   * - usb
     - button, PLL not locked, RESET bit 3, the usb clock detector
     - Resets the bridge and empties both byte crossings. The packet decoder abandons a frame in
       progress without a flag and discards every byte up to the next zero byte, and the words of
       a write packet that were complete before the break have been applied. The serializer
       abandons the record in progress, sends a zero byte first, and skips feature records until
       the next header or results-dropped marker, so every feature record the host receives
       afterwards follows its header. A register read waiting in the bus master is sent
       after the reset, but the read records already taken by the serializer are lost. The register bus,
       global control and the result queue are not reset, and the queue keeps every entry that had
       not entered the serializer.
   * - IMU front end
     - button, PLL not locked, RESET bit 4
     - Resets the front end's sequencer, ring pointers, counters and latest sample at once, and the
       SPI master on the divided clock, whose registers raise CS# and SCLK and lower MOSI at
       once, so a transfer in progress is abandoned. ``ring_count`` and ``ring_write_index`` are 0
       from the first cycle of the request, so the predictor sees no samples, and ring reads are
       not performed until the unit is out of reset. A predictor walk that sees the count drop
       to 0 ends at once, and its camera's frame has no prediction. A record not yet taken by the queue is
       withdrawn, and the queue keeps every IMU record it already holds. The configuration table,
       CONTROL, BURST_ADDRESS and the half-periods keep their values. When the master is out of
       reset the table is written again from entry 0 and sampling resumes. The interrupt
       synchronizer runs on, so an INT level that was already high is not taken as a new edge.
   * - trace
     - button, PLL not locked, RESET bit 7
     - Clears trace capture's registers, receivers and capture state, as "Trace capture"
       describes, and the engines discard their trace buffers. Tracking and the register bus are
       not touched.

No port accepts a transfer while the logic behind it is in reset. A FIFO shows not-ready and
not-valid on both sides while either side is in reset, and it is emptied before either side accepts
a transfer again. The write side becomes ready only after it has seen the read side out of reset,
4 to 8 write edges after the later release at comparable clocks and up to 34 write edges when the
read clock is ten times slower. A unit on the far side sees ``write_ready`` or ``read_valid`` drop
without warning when the other side's reset is asserted, and treats that as a flush. A reset of
one domain alone is requested from a core register, so the core side of a FIFO sees the flags drop
at a core clock edge. A lock loss is not, and it resets the bridge and the pixel domains too,
because their side of a FIFO would otherwise see its flags drop inside a cycle and could keep a
transfer half taken (a byte in some flip-flops of the bridge's receive skid and not in others).

After a core reset the host sees the following. The record being sent is cut short, and the
serializer then sends a zero byte, so the host discards the partial frame. No record of the frames
before the reset follows, and the next record is a register read or the header of a new frame. A
host byte that the bridge had not passed to the core is lost, and the packet decoder discards every
byte up to the first zero byte, so the host starts again with a zero byte. Every register reads its
reset value (generation 0, CAMERA_ENABLE 0, FRAME_PERIOD 833,333), and the first trigger after the
reset is numbered 0. The host must write the geometry, the offset tables, the staging sets and a
COMMIT again, and wait 100 µs for the SDRAM controller, before it enables the cameras. Templates are
lost with the core, so tracking starts from new builds. The bridge is reset as well, by the button
and by a lock loss, so the bytes in flight are lost and the first byte the host receives is the zero
byte.

The first access after a reset has these outcomes. The store takes a tile request offered in the
first cycle after ``macro_reset_active`` falls, and keeps ``tile_request_ready`` low until then.
After a core reset no store port takes a transfer in the cycle the reset ends, and segments are
taken from the next cycle on. A frame that starts while the controller is still initializing is
damaged from its start and announced as dropped, which after a core reset means every frame that
starts in the first 100 µs. A pyramid builder builds whole a frame that starts in the first cycle
after its reset. A frame whose FRAME_VALID rises in the first pixel clock after a channel reset or a
pixel reset ends is captured and built whole, provided its first LINE_VALID follows FRAME_VALID by at
least four pixel clocks, because the FIFO's write side is ready within eight pixel clocks of the
release and the first pixel is written into it four pixel clocks after its LINE_VALID. With a
shorter lead the first pixel can reach the FIFO before it is ready, and the frame is then announced
as dropped. A frame whose FRAME_VALID is already high in that first pixel clock is announced as
dropped. A capture register access held during a channel reset is answered in the first cycle after
it ends. An access to I2C_COMMAND or I2C_STATUS also waits for the I2C master, which leaves reset on
its own divided clock up to three divided periods (375 core cycles at DIVIDE = 125) after the
channel, and it is answered in the first cycle after the master's out-of-reset flag reaches the
core. The first host
byte waiting in the bridge reaches the packet decoder within 16 core cycles of the end of a core
reset. The builder's register block keeps ``bus_ready`` low during its reset and in
the first cycle after it.
The result queue clears its written flags in the 128 cycles after a reset, and none of its ports is
ready during them. The IMU front end counts as out of reset only once the SPI master's own
out-of-reset flag has crossed back to the core. Until then a register access other than STATUS
waits, a ring read is ignored and no record is offered. An access issued in the first cycle after
the request ends is answered within 10 cycles at SPI_DIVIDE = 2 (7 with the FPGA cells and 9 with
the ASIC cells in the unit testbench). The first host byte after a bridge reset is read within a few usb cycles of its
end.


Memory macros
-------------

Every single-clock memory with a write port and a registered read port is a ``vio_sram_dp``
macro. Read data appear after the edge that ends the read cycle and stay until the next read. The
ASIC macro returns the old word when a read names the word written in the same cycle. The FPGA
block RAM (DP16KD) leaves that read undefined, so the FPGA wrapper has two forms, chosen per
instance by the parameter ``OLD_DATA``:

- ``OLD_DATA = 1`` (the default) keeps the old-data rule. Yosys delays the write by one cycle and
  bypasses it to the read port, which costs about 157 flip-flops and 88 LUTs on a 2048 x 72
  memory.
- ``OLD_DATA = 0`` maps to the bare block RAM. The instance then claims that its two ports never
  name the same word in one cycle.

Both wrappers check that claim in simulation. A cycle in which an ``OLD_DATA = 0`` instance has
``read_enable`` and ``write_enable`` on the same address ends the simulation with ``$fatal`` and
the message "read and write of word N in one cycle", in Verilator and in Icarus, so every unit and
top-level test checks every claim. The check is left out of synthesis. ``make cell-inference``
checks that an ``OLD_DATA = 0`` instance maps to block RAM alone.

The table gives the rule of every instance. The two-clock macros of the asynchronous FIFOs need
none, because their read side never reaches a word that the write side has not finished, and the
register files (``vio_regfile``) read asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 22 12 26 8 32

   * - memory
     - words x bits
     - ports
     - OLD_DATA
     - rule
   * - engine templates, ``template_bank[b].bank_memory`` (three banks, two at 96 slots)
     - 2048 x 80, the third bank 64 x 80
     - builder writes rows, the lanes read rows of a valid turn or a chosen next turn
     - 0
     - Reads name only slots live in the pass and the builder writes only slots that are not, so
       they never meet on a word.
   * - engine tile buffer, ``tile_buffer``
     - 64 x 128
     - the store writes the rows of a context waiting for its tile, the lanes read rows of a valid
       turn or a chosen next turn
     - 0
     - A context takes a turn only after the last row of its tile, and asks for its next tile only
       after its turns on this one have ended, so a read never names a word that the store is
       writing.
   * - engine inverses, ``inverse_memory``
     - 416 x 78 (384 at 96 slots)
     - builder writes, the update reads at each turn's sum and the manager at a level start
     - 0
     - as the templates
   * - engine slot positions, ``position_memory``
     - 104 x 40 (96)
     - builder and manager write-back write, the manager reads at dispatch
     - 0
     - The builder writes only slots that are not live, and the manager reads and writes back in
       different states.
   * - prediction tables, ``tracking_control.prediction_memory``
     - 1024 x 40
     - host writes bank 0 and the commit copy writes the free bank, the engines read the latched
       bank and the copy and the host read bank 0
     - 0
     - Host writes wait while a copy runs, and the copy writes a bank that is neither committed
       nor latched.
   * - result queue, ``entries``
     - 512 x 72
     - records written at their entries, the reader reads in order
     - 0
     - An entry is written once per lap and read only after its written flag shows the write, at
       least one cycle later.
   * - pyramid line buffers, ``line_buffer`` (three per builder)
     - 1024, 512, 256 x 32
     - a column is written one cycle after its read, the read takes the next column
     - 0
     - Two successive columns differ whenever a row holds two or more pixels, which the geometry
       rule guarantees at every level.
   * - column offsets, ``offset_table``
     - 1024 x 11
     - host writes, pixels and host reads read
     - 0
     - Writes are taken only while the channel is disabled and no frame is in progress, when no
       pixel reads, and the host has one access at a time.
   * - flat-field sums, ``flat_sums``
     - 1024 x 18
     - each pixel's sum written one cycle after its read, the next pixel and host reads read
     - 1
     - A host read in a cycle without a pixel can name the column written in that cycle and
       returns the sum before that pixel.
   * - store row slots, ``even_words`` and ``odd_words``
     - 128 x 16
     - macro responses write slots waiting for data, the formatter reads complete slots
     - 0
     - A slot is read only once all its data have arrived and is freed after its last read.
   * - store host rows, ``host_rows``
     - 16 x 128
     - rows of the host's window read written, host reads of the pixel words (0x100 to 0x13F) read
     - 0
     - A pixel read that names the row written in its cycle waits one cycle and returns the new
       row, as the interface document's "Pyramid store, window 0x3" states. Other registers of
       the window do not read the memory.
   * - trace FIFOs, ``engines[e].fifo``
     - 64 x 70
     - push at the tail, pop at the head
     - 0
     - Head and tail name one word only when the FIFO is empty, with no pop, or full, with no push.
   * - trace ring, ``buffer``
     - 4096 x 72
     - capture writes, READ_INDEX writes and DATA2 reads read
     - 0
     - A host read that names the entry written in its cycle waits one cycle, as the interface
       document's "Trace capture, window 0x9" states.
   * - IMU ring, ``ring``
     - 256 x 80
     - samples written, the predictor's walk reads
     - 1
     - A read of the entry being overwritten returns the old sample, as "IMU front end" states.

For example, a host that rebuilds slot 108 while engine 1 tracks slots 104 and 105 writes the rows
of slot 108 while context 2 may still name it from an earlier pass. That context takes no turn, so
the lanes never read slot 108, and the bank needs no bypass. The tile buffer follows the same rule.
While the busy contexts wait for the store, a turn goes idle and may still name context 1, whose
tile (words 16 to 31) the store is writing. The lanes read no tile row in that turn, because the
turn is not valid.


Budgets
-------

Latency and bandwidth
~~~~~~~~~~~~~~~~~~~~~

A sensor line is 846 pixel clocks (752 active and an assumed 94 of blanking), or 31.3 µs, and a
frame's readout of 480 lines takes 15.04 ms. At 60 frames/s that leaves 1.63 ms between one frame's
last pixel and the next frame's first. A camera's pyramid is 360,960 + 90,240 + 22,560 + 5,640 =
479,400 bytes, so the two cameras write 57.5 MB/s on average and 63.8 MB/s during readout.

A tile at even alignment is eight words per row, but at odd alignment its 16 pixels span 17 bytes,
so each row takes nine words and the tile 288 bytes. A frame pair of 384 features on four levels
reads 1,536 tiles, or 442 KB. Tile reads average 23.6 MB/s over a second but all fall inside the
latency window. They start 0.15 ms after the last pixel, once the frame is published and projected.
At the 140 MB/s usable (70% of the 200 MB/s peak) the 1.48 ms left before the next frame serve
207 KB, and the remaining 235 KB are served at the 76 MB/s that readout writes leave, in 3.1 ms.

==============================================  ============  ============
step after the last pixel                       192 features  208 features
==============================================  ============  ============
last pyramid rows written and frame published   0.1 ms        0.1 ms
projection of every feature                     0.05 ms       0.05 ms
tile reads, compute overlapped                  4.57 ms       5.06 ms
last contexts finish                            0.05 ms       0.05 ms
result records through the bridge               0.3 ms        0.33 ms
total                                           5.1 ms        5.6 ms
==============================================  ============  ============

Both totals are within the 8 ms of the requirements. A record is 11 bytes on the wire and the
bridge writes one byte every two edges, so the 386 records of a frame pair leave in 0.14 ms (418 in
0.15 ms), inside the 0.3 ms allowed for them, and a full queue of 512 records in 0.19 ms. The top-level testbench measures, at 752x480
with 192 features per camera on all slots and conv_threshold 0, 3.68 ms from camera 0's last pixel
to its last record at the bridge pins and 3.64 ms for camera 1, in one frame pair. Nearly every
feature ran to the cap on every level. With 208 features per camera on the 104-slot build the same
frame pair took 3.03 ms and 3.12 ms on f569847 (``make -C tb/top fullsize-208``), because the tile
buffers in block RAM and the registered reservation moved the pass's timing, and the 300-frame run
at 208 features gives the worst latency over a long run (``runs/fullrun.md``). The measured
controller rates, 175 MB/s for tile rows and 163 MB/s for segment writes at the pins, are above the
140 MB/s assumed. Each read-data entry holds two SDRAM words, so the core side can take the full 200
MB/s. The store's formatter delivers a 16-pixel row every 6.5 cycles, or 1,536 tiles in 3.2 ms,
inside the tile-read time.

Compute is not the limit. A turn of 16 cycles is one iteration of one context on the four lanes, and
an engine whose 104 features all hit the cap on all four levels needs 104 x 4 x 10 x 16 = 66,560
cycles, or 1.33 ms (61,440 cycles or 1.23 ms at 96 slots). The loop of one context (address, tile
read, bilinear, error, products, lane sum, accumulation, 2x2 update, tests) is 48 cycles, three
turns, so three ready contexts keep the lanes full and the fourth covers a tile fetch. Each turn
reads ten template rows at one row per cycle, and the next context's first rows are read during the
current turn, so the template port never idles the lanes. The engine's testbench measures, at 96
slots, a full-load pass of 61,976 cycles (lane occupancy 99.2%) with tiles delivered at once, and of
70,088 cycles (87.7%, 1.40 ms) with tiles arriving 100 to 200 cycles after the request. Two contexts
then sometimes wait for tiles together, and the other two cannot fill every turn because a context
takes at most one turn in three. Both are well inside the 4.57 ms of tile reads.

The pyramid builder's queue rides out 10 µs of store stall during readout at 27 MHz. A template
build takes about 10 µs of computation plus four window reads, at most 601 cycles without the
reads.

Projection time
~~~~~~~~~~~~~~~

The budget gives projection 0.05 ms, or 2,500 cycles at 50 MHz, after the publish. An engine asks
for a position when it dispatches a feature into a free context, and tracking control passes one
request of its camera at a time to the predictor, whose projection takes one position at a time.
Both cameras publish within microseconds of each other, and one camera's terms are formed at a
time, so the second camera's requests wait for the first camera's job. The predictor's own times,
at the worst case of 256 ring entries, are:

=====================================================  ======  ======
step                                                   cycles  µs
=====================================================  ======  ======
terms of the first camera after its publish             320     6.4
terms of the second camera after the first publish      639     12.8
one position, taken to answered                        51      1.0
one request from the engine, the projection idle       53      1.1
one request behind a position of the other camera      104     2.1
=====================================================  ======  ======

A request from the engine takes one cycle in tracking control before it reaches the predictor,
51 in the projection and one for tracking control's registered answer. The cameras take turns when
both wait, so a request waits for at most one position of the other camera.

Only the start of a pass waits on the projection. There every engine asks for its four contexts in
turn, eight requests per camera (the first wave), whatever the number of slots. The second camera's
terms are ready at most 639 cycles after the first publish. Each camera has two engines, so one
of them asks again as soon as the other is answered, and each of the eight requests then takes at
most 104 cycles. The first wave is therefore answered at most 639 + 8 x 104 = 1,471 cycles
(29.4 µs) after the first publish, and the first camera's earlier. That is within the 2,500 cycles
of the budget, at 192 and at 208 features alike.

The top-level testbench measures this in gyro mode at 752x480 with every slot live and every
feature at the cap (``make -C tb/top projection-time``). It runs 20 frames per camera, so the IMU
ring is full in the last six, and times each pass in core cycles from the store's publish (run on
f569847):

=============================================================  =================  =================
figure, worst over 19 passes per camera, cycles                192 features       208 features
=============================================================  =================  =================
first request from an engine after the publish                 106                114
terms ready after the publish                                  600                593
last answer of the first wave after the publish                1,156 (23.1 µs)    1,126 (22.5 µs)
request to answer in the first wave, with the wait for terms   660                645
request to answer after the first wave                         197                197
=============================================================  =================  =================

The first wave ends within half of the budget in every pass, and every one of the 7,830 records
at 192 features and 8,475 at 208 equals the model's.

Once the pass runs, a context asks again only when it takes a new feature. A tile takes the store
about 103 cycles (288 bytes at 140 MB/s), and each feature needs four, so a camera dispatches a
feature about every 1,200 cycles, and its request channel is busy about 5% of the time. A
prediction is then answered long before the store could serve the feature's first tile. The
engine's testbench confirms that the answer time does not hold up a pass: its full-load pass at
752x480 with tiles 100 to 200 cycles late takes 70,088 cycles with predictions answered in 1 to 7
cycles, 69,256 with 53 cycles, 71,496 with 104 and 74,633 with 208, with the same 3,840 iterations,
all well inside the 4.57 ms of tile reads.

Resources
~~~~~~~~~

The LFE5U-85F has 83,640 LUTs, 208 EBR blocks and 156 18x18 multipliers. The requirements'
estimates total 47,400 LUTs, 138 EBR and 114 multipliers, or 57%, 66% and 73%. The table gives the
Yosys figures per copy for the whole of ``vio_top`` at 96 slots, with every unit kept as its own
hierarchy level for the count. LUT counts LUT4 cells plus two per carry cell, without LUT RAM, and
LUT RAM blocks are DPR16X4 cells (16 x 4 bits each).

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 10 8 10 28

   * - unit
     - copies
     - LUT
     - LUT RAM blocks
     - EBR
     - multipliers
     - estimate LUT / EBR / multipliers
   * - tracking engine
     - 4
     - 7,485
     - 192
     - 23
     - 24
     - 6,000 / 23 / 24
   * - template builder
     - 2
     - 1,567
     - 36
     - 0
     - 3
     - 2,000 / 2 / 3
   * - builder registers
     - 1
     - 87
     - 0
     - 0
     - 0
     -
   * - tracking control
     - 2
     - 968
     - 0
     - 3
     - 0
     -
   * - pyramid builder
     - 2
     - 2,710
     - 69
     - 4
     - 0
     - 2,500 / 4 / 0
   * - sensor capture
     - 2
     - 740
     - 0
     - 3
     - 0
     - 1,200 / 2 / 0
   * - pyramid store
     - 1
     - 3,566
     - 13
     - 6
     - 0
     - 3,500 / 8 / 0 with the macro
   * - pyramid macro (prototype)
     - 1
     - 717
     - 19
     - 3
     - 0
     -
   * - host interface
     - 1
     - 708
     - 4
     - 2
     - 0
     - 1,500 / 2 / 0 with the queue and global control
   * - result queue with its four record receivers
     - 1
     - 1,510
     - 16
     - 2
     - 0
     -
   * - global control
     - 1
     - 586
     - 0
     - 0
     - 0
     -
   * - core glue and top level
     - 1
     - 33
     - 0
     - 0
     - 0
     -
   * - IMU front end
     - 1
     - 1,185
     - 0
     - 3
     - 0
     - 4,500 / 4 / 12 with the predictor
   * - IMU predictor
     - 1
     - 4,138
     - 10
     - 0
     - 4
     - 4,500 / 4 / 12 with the front end
   * - trace capture
     - 1
     - 950
     - 0
     - 16
     - 0
     - 2,500 / 16 / 0

The IMU rows come from the units synthesized alone (``make ooc``), and tracking control's figure
is the mean of its two copies, which together hold the 333-bit mux of the set on its way to the
predictor. The predictor's LUT RAM is the projection's register file. The front end's ring takes
three EBRs because 80 bits need three 36-bit ports, and the table, the latest sample, the waiting
record and the counters take most of its 913 flip-flops. Trace capture keeps no FIFO, since each
engine buffers its own events, so its 16 EBRs are the ring alone, and out of context it meets
67 MHz at 91.8 MHz (91.6 MHz on a second seed). Each engine gains 37 LUT RAM blocks for its trace
buffer (nine events) and record buffer (three records), about 450 placed cells together out of
context.

The rows of the pyramid builder, the engine, the template builder and the IMU units predate the
LUT RAM packers and the multiplier cells, and the run record "Multiplier registers in the
MULT18X18D, and packers in LUT RAM" gives their figures since. The packers took the builders from
4,936 to 3,033 flip-flops and the multiplier cells took 3,615 flip-flops out of the fabric, while
the builders' LUT RAM grew from 138 to 322 DPR16X4 cells.

Before the changes of this section were made, the whole design with every unit took 66,656
TRELLIS_COMB cells (79.7%, logic, carry and LUT RAM together), 152 EBRs (73.1%) and 113
multipliers (72.4%), and ``make utilization`` attributed 59,268 LUT equivalents against the
requirements' 47,400. The LUT figure is well above the requirements' estimate and fills the
device so far that its routing does not converge, as the known issues record. The engines account for
most of the excess. Of an engine's logic LUTs the lanes take about 1,250, the update about 1,230 and the tile buffer's read port about 390. The old-data bypass
that the FPGA ``vio_sram_dp`` then added to the four engine memories took about 330 LUTs and 600
flip-flops, and the context registers, manager and slot state take the remaining 2,200 or so. The
store exceeds its estimate by the formatter's per-pixel edge replication and its per-slot state.

These figures still carry the FPGA wrapper's old-data emulation on every memory. With the
instances of "Memory macros" on bare block RAM, ``make utilization`` gives 57,306 LUT equivalents
and 39,743 flip-flops for the whole design, against 59,268 and 43,048 before. Out of context an
engine drops from 8,765 to 8,465 logic cells and from 4,671 to 4,160 flip-flops, and trace capture
from 1,613 to 1,394 cells and from 1,290 to 540 flip-flops (run record
``runs/old-data-emulation.md``).

An engine's 30 EBRs at 104 slots (27 at 96) follow from its memories. The templates take 4,160
rows of 80 bits (104 slots, four levels, ten rows). Two banks of 2048 rows take nine 2K x 9 blocks
each, and the third bank holds only the last 64 rows, so it is cut to 64 words and takes three
512 x 36 blocks, 21 EBRs in all. At 96 slots the 3,840 rows fit in the two full banks, 18 EBRs. The
inverses (416 words of 78 bits, 384 at 96 slots) take three blocks and the slot positions (104
words of 40 bits) two. The tile buffer (16 rows of 16 pixels for each of four contexts, 64 words of
128 bits) takes four 512 x 36 blocks. Tracking control's prediction table, one 1024 x 40 macro,
takes three EBRs per camera. Capture uses a third EBR because its 16-word pixel FIFO maps to block
RAM, and so do the host interface's two byte crossings. The whole design takes 172 EBRs at 104
slots and 160 at 96, of the device's 208 (``make synth`` and ``make synth-96``, run record
``runs/engine-memories.md``). The multiplier count does not change.

On the 104-slot product build of af4effd, with the tile buffers in block RAM, the engine's shared
update and the store's host rows on bare block RAM, ``make utilization`` gives 51,373 LUT
equivalents, 30,649 flip-flops, 172 EBRs and 106 multipliers for the whole design, and the engine
alone with its hierarchy kept 6,665 LUT equivalents against its 6,000 (run records
``runs/engine-memories.md``, ``runs/engine-logic.md`` and ``runs/store-host-rows.md``). The placed
figures of the routed runs are in "Cell budget".




Floorplan
---------

The LFE5U-85F keeps its multipliers and block RAMs in full-width rows, so the floorplan is drawn
by rows. nextpnr and the Trellis database number the device in columns X0 to X126 and rows Y0 to
Y95, and the logic tiles fill X2 to X124 and Y2 to Y93 apart from the seven rows of hard sites.
Each of those rows holds 52 sites in 13 groups of four, numbered G1 to G13 from the left. Group g
starts at column 4 + 9(g - 1), two columns further right from G8 on, where the centre clock spine
lies. The rows and columns were read from the device database (``tilegrid.json`` of the
LFE5U-85F) and from nextpnr's own site list, and the pre-place script checks every group against
nextpnr's sites before it sets a region.

=====  ===========  ======================================  ==================================
row    sites        columns of a group starting at c         holds
=====  ===========  ======================================  ==================================
R10    multipliers  c, c + 1, c + 4, c + 5                   the IMU predictor
R22    block RAMs   c, c + 2, c + 4, c + 6                   camera 0, trace capture, host
R34    multipliers  as R10                                   engines 0 and 1, template builder 0
R46    block RAMs   as R22                                   camera 0
R58    multipliers  as R10                                   engines 2 and 3, template builder 1
R70    block RAMs   as R22                                   camera 1
R82    block RAMs   as R22                                   camera 1, store, SDRAM, IMU
=====  ===========  ======================================  ==================================

Camera 0's units lie in the upper half of the device and camera 1's in the lower half. The two
engines of a camera sit side by side on their multiplier row, the even engine in G1 to G6 and the
odd one in G7 to G12, and the camera's template builder takes G13. Each engine keeps its block
RAMs in the block RAM rows above and below its multipliers, in the same half of the row where it
can. The host interface and result queue take the right end of R22, next to the bridge pins of
bank 2 (rows 20 to 44 of the right edge), and the SDRAM controller the right end of R82, next to
bank 3. The predictor's multipliers are in the middle of R10.

``flow/floorplan.tsv`` holds the floorplan as a table of units. Each unit names its cells by
instance prefix and its block RAM and multiplier sites by row and groups. The pre-place script
constrains every block RAM and multiplier to its unit's sites, and the placer then draws each
unit's logic to them. Logic cells carry no region, because nextpnr's static placer spreads them
without regard to regions, and its legalizer had not placed this design's constrained logic after
50 minutes.

======================  ===========================  ==========================
unit                    block RAM sites              multiplier sites
======================  ===========================  ==========================
engine 0                R22 G3-G4, R46 G1-G6         R34 G1-G6
engine 1                R22 G11-G12, R46 G7-G12      R34 G7-G12
engine 2                R70 G1-G6, R82 G2-G3         R58 G1-G6
engine 3                R70 G7-G12, R82 G6-G7        R58 G7-G12
template builder 0                                   R34 G13
template builder 1                                   R58 G13
tracking control 0      R22 G2
tracking control 1      R70 G13
IMU predictor                                        R10 G3-G10
trace capture           R22 G5-G10
host and result queue   R22 G13
capture 0               R22 G1
capture 1               R82 G1
pyramid builder 0       R82 G4
pyramid builder 1       R82 G5
pyramid store           R82 G9-G10
SDRAM controller        R82 G13
IMU front end           R82 G12
======================  ===========================  ==========================

The sites are sized for the 104-slot build, in which an engine takes 30 block RAMs of the 32
sites in its eight groups (27 of them at 96 slots). The block RAM rows are used as follows, by
``make floorplan-fit`` on the synthesized netlists of both builds:

==================  =================  ==============  ==============
rows                holds              96 slots        104 slots
==================  =================  ==============  ==============
R22, R46            camera 0           80 of 104       86 of 104
R70, R82            camera 1           80 of 104       86 of 104
all                                    160 of 208      172 of 208
==================  =================  ==============  ==============

The four blocks of each engine's tile buffer are paid for at 104 slots by the last template bank,
which takes three blocks where a full bank takes nine. Each camera's rows keep 18 sites free at
104 slots. Of them, the four of R46 G13 and the eight of R82 G8 and G11 belong to no unit.

Each constrained cell carries the attribute ``FLOORPLAN_REGION`` with its unit's name into the
placed design. Two checks guard the floorplan. ``make floorplan-fit`` in CI compares every unit's
sites with its block RAM and multiplier counts in the 96-slot and 104-slot netlists, and requires
every block RAM and multiplier to belong to a unit and no site to belong to two. ``make pnr``
checks that every cell carrying ``FLOORPLAN_REGION`` lies on one of its unit's sites. Each check
must also reject planted tables: a block RAM group taken from an engine, a multiplier group given
to two units and an engine left out for the first, the table mirrored left to right for the
second.

Cell budget
~~~~~~~~~~~

The 104-slot design with every unit places at 57,603 logic cells (68.9% of the LFE5U-85F) and was
routed on four seeds side by side from a clean checkout of af4effd, so the fill it is routed at is
the budget (run record ``runs/pnr-104-slots.md``). Each unit's share is its ``make utilization``
figure in LUT equivalents on the same tree, rounded up, and a change that takes a unit over its
share must take the cells back elsewhere or show a routed run at the new fill. Placed cells run
about 12% above LUT equivalents, because nextpnr packs carry and LUT RAM cells into whole slices.
The script gives a cell of the flattened netlist to the unit whose net it drives, so a unit's row
can move by several hundred LUTs between runs without a change to its RTL, and only the total is
firm.

============================================  ======  ===============  ==========  ==============
unit                                          copies  LUT equivalents  budget      requirements'
                                                      (af4effd)                    estimate
============================================  ======  ===============  ==========  ==============
tracking engine                               4       25,274           25,300      24,000
IMU front end, integration and projection     1       6,094            6,100       4,500
pyramid builder                               2       4,751            4,800       5,000
template and inverse-Hessian builder          2       4,665            4,700       4,000
pyramid store and SDRAM controller            1       4,215            4,300       3,500
tracking control, global control, top level   1       1,985            2,000       0
host interface, result queue, record links    1       1,937            2,000       1,500
sensor capture, FPN correction, I2C           2       1,567            1,600       2,400
trace capture                                 1       885              900         2,500
total                                                 51,373           51,700      47,400
============================================  ======  ===============  ==========  ==============

The budget's 51,700 LUT equivalents come to about 58,000 placed cells, 69.3% of the device. The
96-slot build is synthesized and packed in CI and was not placed on this tree.
