Feature matcher hand-off
========================

The feature matcher is built as ASIC RTL with SRAM macros, clock-gate cells and divided clocks, and
it is prototyped on an LFE5U-85F, where only the wrappers change. The product build tracks 208
features per camera with 104 slots per engine, and the parameter ``SLOTS`` of ``vio_top`` and
``vio_asic_top`` gives the 96-slot build of 192 features. The board team gets the pins,
banks, clocks, resets and interface budgets of the prototype, and the ASIC team the memory macros,
clock cells and clock constraints of the ASIC top. Registers, packets and port timing are given in
the interface document, and the reasons behind the figures in the specification.

Pins and banks
--------------

The prototype is an LFE5U-85F in the CABGA554 package. The two 1.8 V sensor ports sit in banks 7
and 6 on the left, the SDRAM and its 25 MHz reference in bank 3 on the right, the USB FIFO bridge
in bank 2 on the right, and the IMU, the reset button and the LEDs in bank 4 at the bottom. Banks
0, 1 and 8 are unused, and bank 8 keeps the configuration flash. Every clock input is on a
dedicated clock pin (PCLKT or the PLL input), and the complement pins of those clock inputs, the
voltage references and the unused PLL inputs are left free.

The tables below are generated from the pin plan by ``tools/pinplan.py``, and ``make pin-check``
fails when they differ from it. The same plan writes ``flow/vio.lpf``.

.. include:: handoff/pins.rst

The serial clock and data lines of both sensors and the reset button have the FPGA's pull-ups
enabled. The board still needs its own I2C pull-ups, since the internal ones are too weak for
400 pF of bus capacitance. Every SDRAM and bridge output switches at fast slew, because both
interface budgets take the fast-slew clock-to-pad figure.

Clocks and resets
-----------------

Every domain has its own reset, asserted asynchronously and released after two edges of its own
clock by a ``vio_reset_sync``. Each can be reset alone, from a bit of global control's RESET
register or by the clock detector, and the specification's reset table gives the full effect of
each on its peers. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 18 36

   * - domain
     - clock source
     - frequency
     - reset
     - a reset of this domain alone
   * - core
     - PLL CLKOP from the 25 MHz reference on W25
     - 50 MHz
     - button, PLL lock loss
     - Clears every core unit, and with the button or a lock loss the usb and pixel domains too.
       The store drops every buffer, the queue loses its records, templates are lost, and the
       host must set the chip up again.
   * - sdram
     - PLL CLKOS
     - 100 MHz
     - button, PLL lock loss, RESET bit 2
     - Empties both macro FIFOs and ends every outstanding tile read with an error, so the
       features concerned report ``store_error`` and the frame being written is announced as
       dropped. The controller precharges every bank and loads the mode register again.
   * - sdram shift
     - PLL CLKOS2, 202.5 degrees after CLKOS
     - 100 MHz
     - none, drives only the SDRAM clock pin
     -
   * - usb
     - bridge CLKOUT on N21
     - 60 MHz
     - button, PLL lock loss, RESET bit 3, usb clock detector
     - Resets the bridge and empties both byte crossings. The host stream restarts with a zero
       byte, and read answers already taken by the serializer are lost.
   * - pixel 0, pixel 1
     - sensor PIXCLK on N6 and H2
     - 27 MHz (input timing to 36 MHz)
     - button, PLL lock loss, RESET bit c or 5 + c
     - Clears that channel's frame tracker and the write side of its FIFO. A frame in progress is
       announced as dropped, and the other channel is not touched.
   * - camera core side
     - core clock
     - 50 MHz
     - RESET bit c (with its pixel domain)
     - Resets channel c's pipeline and I2C master. Offset tables and registers keep their
       contents.
   * - IMU front end
     - core clock, SPI on a divided clock
     - 50 MHz, 25 MHz
     - RESET bit 4
     - Abandons a transfer in progress, empties the sample ring and rewrites the IMU's
       configuration. A camera whose prediction needs the lost samples has no prediction for
       that frame.
   * - trace capture
     - gated core clock
     - 50 MHz
     - RESET bit 7
     - Clears the trace buffer and its triggers. The engines are not touched.

On the ASIC the slow interfaces run on divided clocks and idle units on gated clocks:

=====================  ============================  ================================================
clock                  cell                          runs
=====================  ============================  ================================================
SPI (IMU front end)    ``vio_clock_divider``, /2     always, the master acts on every divided edge
I2C (each camera)      ``vio_clock_divider``, /125   always, a tick every 2.5 µs
template builder c     ``vio_clock_gate``            while a build command is pending or running
tracking engine e      ``vio_clock_gate``            from the pass start to its end, and while its
                                                     camera's builder runs
trace capture          ``vio_clock_gate``            while armed, in reset, or accessed by the host
=====================  ============================  ================================================

On the FPGA the same cells become enables of the core clock, so only the clocks of the first table
exist there.

Floorplan
---------

The LFE5U-85F has its multipliers in three full-width rows (R10, R34, R58) and its block RAMs in
four (R22, R46, R70, R82), so the floorplan is drawn by rows. Camera 0's engines share multiplier
row R34 and keep their memories in R22 and R46, camera 1's share R58 with their memories in R70 and
R82, the predictor's multipliers sit in R10, the host interface and result queue at the right end of
R22 beside the bridge pins, and the store and SDRAM controller at the right end of R82 beside the
SDRAM pins. ``flow/floorplan.tsv`` holds the floorplan as a table of units and their block RAM and
multiplier groups, sized so that the 104-slot build fits, and the specification's "Floorplan"
section gives every unit's sites and the checks that guard them.

The floorplan binds only block RAMs and multipliers. nextpnr's static placer does not keep logic
inside regions, and its legalizer did not finish the constrained logic of this design. The routed
104-slot build (seed 1, ``make pnr``) was placed without the floorplan, because on the earlier,
fuller design the floorplan left more routing overuse than the placer's own layout
(``runs/pnr-floorplan.md``). The picture below is that routed placement, coloured by unit. It
keeps to the rows, with the cameras the other way round from the table: camera 1's engines in the
upper half, camera 0's in the lower, the predictor along the top right, and the store and SDRAM
controller at the lower right (``runs/pnr-104-slots.md``).

.. image:: ../runs/pnr-104-slots-routed-seed1.png

Interface budgets
-----------------

Each external interface has a timing budget in the interface document, with the figures taken
from part data sheets marked as assumed. ``make io-check`` recomputes them from the placed pin
shell and the clock constraints, and ``make pnr`` recomputes the bridge's falling-edge inputs from
the routed design.

The least slack of each check, as ``make io-check`` gives it from the pin plan and the placed pin
shell. A sensor or bridge check fails below 1.0 ns, an SDRAM check below zero.

=====================================================  =========  =================================
check                                                  slack      assumed part
=====================================================  =========  =================================
SDRAM command setup and hold (phase 202.5 degrees)     1.73 ns,   MT48LC16M16A2-75 class, CL 2
                                                       1.18 ns
SDRAM read setup and hold                              0.98 ns,
                                                       0.93 ns
bridge outputs, setup and hold                         1.67 ns,   FT232H synchronous FIFO
                                                       6.00 ns
bridge RXF#, TXE# and D on the falling edge            3.19 ns,
                                                       5.34 ns
sensor D, LINE_VALID, FRAME_VALID at 36 MHz            9.00 ns,   MT9V034 class, launching on the
                                                       6.00 ns    falling PIXCLK edge
IMU MISO at four ticks per SCLK half-period            see the    MPU-6500 class
                                                       interface
                                                       document
=====================================================  =========  =================================

The board must route the SDRAM clock, commands and data with matched lengths, because the SDRAM
budget has no term for board skew. The bridge's output setup rests on the assumed fast-slew
clock-to-pad delay of the ECP5. If the data sheet gives more than 4.17 ns, the usb clock needs a
PLL with a leading phase.

ASIC memory macros
------------------

The core uses four kinds of macro. A two-port SRAM (``vio_sram_dp``) has one write port and one
synchronous read port on one clock. A two-clock SRAM (``vio_sram_2clock``) carries the data of each
asynchronous FIFO. A register file (``vio_regfile``) has one write port and two asynchronous read
ports. The pyramid macro is the frame store, which the prototype maps onto SDRAM. The list below
is generated from the elaborated ASIC top of the 104-slot build by ``flow/asic_check.py``, and
``make asic-synth`` fails when it differs. The 96-slot build has two template banks per engine
instead of three, 384 x 78 inverses and 96 x 40 slot positions.

.. include:: handoff/macros.rst

An instance whose ports never meet on one word says so, and its simulation model stops any test in
which they do. The FPGA wrapper maps such an instance to bare block RAM. The others return the old
word on a collision, as the ASIC macro does, and the FPGA wrapper emulates that: the flat-field sums
and the IMU ring, whose walk reads the entry the next sample overwrites. The specification's "Memory
macros" gives the reason for each.

Clock cells and constraints
---------------------------

The ASIC top instantiates these library cells, each with a behavioural model in ``rtl/asic``:

=====================  =============================================================================
cell                   function
=====================  =============================================================================
``vio_clock_gate``     latch-based integrated clock gate with a test enable, tied low in the core
``vio_clock_divider``  divided clock from a counter, rising every DIVIDE input cycles
``vio_sync_cell``      two-flop synchronizer, one per crossing bit or Gray-coded pointer
``vio_reset_sync``     asynchronous assertion, release after two edges of the domain's clock
=====================  =============================================================================

The constraints of the ASIC top are in ``flow/asic/vio_asic_top.sdc`` and use only standard
SDC. The four primary clocks are the core, usb and pixel clock inputs, the pixel clocks
constrained at 36 MHz. The outputs of the three dividers and the seven clock gates are generated
clocks of the core clock.

The core clock with its generated clocks, the usb clock and each pixel clock form four
asynchronous clock groups. Only Gray-coded FIFO pointers, two-flop synchronizers and reset
synchronizers cross between them, and we bound those paths rather than cut them, so the bits of a
pointer cannot arrive a cycle apart. The groups are therefore declared with ``-allow_paths``, and
each crossing direction gets ``set_max_delay -ignore_clock_latency`` at the faster clock's period,
as the table below gives it. Hold is cut between the groups. Note that without ``-allow_paths`` the groups would cut every crossing path, and OpenSTA
then reports the bounded paths as unconstrained.

=====================  ================  ===============
crossing               bound             clock latency
=====================  ================  ===============
core and usb           16.667 ns         ignored
core and pixel 0       20.000 ns         ignored
core and pixel 1       20.000 ns         ignored
=====================  ================  ===============

Every synchronous port has an input or output delay, with a minimum and a maximum, against the
clock of the registers behind it, so a port on a divided clock is timed against that clock. The
figures are the peer's and the board's at the pins, taken from the interface document's budgets
("Sensor port", "USB bridge", "IMU port") without its ECP5 figures, because the chip's own pad and
clock-tree delays come from its library.

=========================================  ======================  ===============  ============
ports                                      clock                   input delay      output delay
=========================================  ======================  ===============  ============
bridge RXF#, TXE#, D in                    usb_clock               1.0 to 7.15
bridge RD#, WR#, OE#, SIWU#, D out, drive  usb_clock                                1.0 to 9.0
camera c D, LINE_VALID, FRAME_VALID        pixel clock c, falling  -3.889 to 6.889
IMU SCLK, MOSI, CS#                        imu_spi_clock                            0 to 11.5
IMU MISO                                   imu_spi_clock           5.0 to 129.5
I2C SCL and SDA pull-low of camera c       I2C clock c                              0 to 1250
EXPOSURE                                   core_clock                               0 to 0
=========================================  ======================  ===============  ============

Delays are in ns. The bridge figures net out the 0.5 ns trace of CLKOUT, which the FT232H drives.
The sensor figures include the 45 to 55 % high time of the pixel clock, because the clock is
drawn at 50 %, and they count from its falling edge. MISO is sampled four ``imu_spi_clock`` cycles
after the edge that sends SCLK low, at the least DATA_HALF_PERIOD of 2, so it has a multicycle path
of four (hold three). Its 129.5 ns are the 28.5 ns that the IMU outputs may take to the pin, the
part's 100 ns and two 0.5 ns traces. The I2C figures are the I2C-bus specification's standard-mode
rise time (1000 ns) and data setup (250 ns). EXPOSURE has no setup figure, since each sensor
samples it on its own clock, and its zero output delay keeps both pins inside the core cycle that
launches them.

The reset button, INT and the I2C line levels reach only reset synchronizers or two-flop
synchronizers, and RESET_BAR and the LEDs are quasi-static, so these twelve ports are cut with
``set_false_path``. The constraints set no load or drive. The ports of ``vio_asic_top`` meet the
pad cells that the ASIC team adds, whose pin load and drive come from the pad library, and the
delays of the generated Liberty described below depend on neither.

``make asic-synth``, which CI runs, elaborates the ASIC top, keeps the macros, the clock gates and
the synchronizer cells as black boxes, synthesizes the rest into Yosys's generic gates, and checks
the netlist for undriven and multiply driven nets. It then reads every command of the constraints
and fails on a command or option outside the short list that the file needs. It compares the
constraints with the clock cells of the elaborated design, instance by instance and divider ratio
by ratio, fails on any clock cell without its generated clock, and checks that every clock is in
one group and that each crossing direction has its bound.

It also follows every port through the elaborated netlist to the registers behind it. It fails on
a port delay against a clock other than that of its registers, a delay without both a minimum and
a maximum, a sensor input not launched on the falling edge, a port that is neither timed nor cut, a
cut bridge, sensor or IMU port, a cut port that meets plain registers unless it is RESET_BAR or an
LED, a multicycle path without its hold, and any combinational path from an input port to an
output port, since every timed port must pass a register at the boundary for its budget to hold.
Eight planted copies must fail: a wrong divider ratio, one engine's gated clock missing, the
groups without ``-allow_paths``, an added ``set_max_delay -datapath_only`` line (an option of an
FPGA vendor's format that an ASIC timer rejects), the IMU ports against ``core_clock``,
SIWU# left out, camera 1's inputs launched on the rising edge, and camera 0's inputs without a
minimum.

OpenSTA then reads the netlist and the constraints. The netlist's cell types come from a Liberty
that ``flow/asic/generic_liberty.py`` writes at run time for the generic gates and the black-box
cells, with nominal delays. Any warning or error fails the check. It reports the worst setup and
hold path of every port, and each timed port must have both, launched and captured on the clock
of its delay, while a cut port has none (57 ports timed and 12 cut). Five planted copies must
fail here: the ``-datapath_only`` line, camera 1's pixel clock removed (its registers are then
unclocked), a generated clock on a pin that does not exist, the IMU ports against ``core_clock``
and camera 0's inputs without a minimum.

These runs show that every command, clock and object is accepted, every register is clocked and
every port is constrained against the right clock, not that any of it is met. The generated
Liberty's nominal delays (0.1 ns a gate) time nothing real, the pad cells are not in the netlist,
so their delays are missing from every port path, and the peer and board figures are the
interface document's assumed ones. The ports are timed once the ASIC team's library and pad ring
replace the generic gates.
