# Four-state run and netlist smoke test

## Four-state run

`make four-state` converts vio_top to plain Verilog with Yosys (`read_slang`, `proc`, `bwmuxmap`,
no optimization), because Icarus cannot parse the RTL's struct patterns and genvar-indexed port
connections, and simulates it in Icarus with the testbench's ECP5 primitive models. Registers and
memories without a reset start unknown, and an unknown multiplexer select propagates, so the run is
slightly stricter than RTL simulation. The bench drives the 25 MHz reference, the PLL outputs, the
60 MHz usb clock and both pixel clocks, pulls the button and lock low at 1 ns and releases them at
2 and 5 µs, and then checks every output pin for an unknown or floating level about 10 ps after
every edge of every clock for 30 µs. A floating pad is allowed only where the design releases it.
The SDRAM data bus is left floating, so any control output that depended on undriven data would
show. The bench also writes LED and TRIGGER and reads IDENTITY and LED back through the bridge.

The first run, on commit b2879ff, failed:

```
usb_data[7:0] unknown on 27 edges from 5.228 us to 5.261 us, WR# and OE# high
```

After a bridge reset the bridge sends a zero byte and stays in its write mode for two more cycles,
driving D from the second entry of its transmit buffer, which had never been written. No device
samples D then, but an unknown level on a driven pin is what the check forbids. The buffer now has
a reset. The run after the fix:

```
PASS no unknown pin value at 23184 clock edges from 5.2 to 35.0 us
no pin unknown from power-up to 5.2 us
23184 clock edges checked, 23 bridge bytes written, 0 SDRAM writes
four-state: passed
planted unknown exposure register: caught
```

The planted copy resets the exposure register to an unknown value, and both EXPOSURE pins are then
reported at every edge. The target takes about 5 minutes, mostly the Icarus compile.

## Netlist smoke test

`make netlist-smoke` synthesizes vio_top as the flow does, writes the netlist, and simulates it
in Verilator with the installed ECP5 cell library for LUT4, CCU2C, TRELLIS_FF and TRELLIS_DPR16X4,
the testbench's PLL, DDR and delay models, and block RAM, multiplier and I/O models of its own for
the configurations the netlist uses. A pin-level bench powers it up with the timing-checking SDRAM
model and the FT232H model and talks to it in COBS host packets.

On the RTL of b2879ff it passed: the SDRAM controller was ready at 109 µs with no timing error,
IDENTITY and VERSION read as specified, WIDTH, HEIGHT and EXPOSURE_LENGTH read back what was
written, both offset tables (block RAM) read back with sign extension, TIMEBASE advanced 1,041 in
1,040 core cycles and ERROR_FLAGS stayed zero. With a byte of the first answer dropped by the
FT232H model the run failed, as it must. A clean build took 30 minutes (synthesis 405 s, Verilator
349 s, C++ 1,006 s) and the netlist ran at about 1,000 core cycles/s, fifty times slower than the
RTL. On commit 87efa54, after the bridge buffer got its reset, it passed again:

```
PASS TIMEBASE advanced by 1041 over 1040 core cycles
PASS ERROR_FLAGS clear
SDRAM commands: 1 mode loads, 6 refreshes, 5 precharges
140.4 us simulated, 6918 core cycles in 5.1 s (1346 core cycles/s)
netlist smoke: passed
planted lost bridge byte: caught
```

The top-level testbench's own smoke test was also run on the same netlist, in a copy of the
testbench changed to derive its reset nets from the pins, since the netlist keeps none of the
internal names it probes: 18.77 ms simulated in 882 s, two whole frames per camera and 418 records,
every one equal to the model. That change is not in the repository, so `make netlist-smoke` runs the
pin-level bench only.

## With every unit

`make four-state` was run again at a48b4fe, with the IMU front end, the IMU predictor and trace
capture in the design. The IMU pins are now driven by the unit, and every output pin stayed known:

```
PASS no unknown pin value at 23184 clock edges from 5.2 to 35.0 us
no pin unknown from power-up to 5.2 us
23184 clock edges checked, 23 bridge bytes written, 0 SDRAM writes
four-state: passed
four-state run: 21 s
planted unknown exposure register: caught
```

`make netlist-smoke` was run again at a48b4fe, with every unit in the netlist (model built in
1,833 s on a loaded machine), and passed, its planted lost byte caught:

```
PASS SDRAM controller ready for use by 109.0 us
PASS IDENTITY and VERSION
PASS WIDTH and HEIGHT written and read back
PASS EXPOSURE_LENGTH written and read back
PASS camera 0 offset table written and read back
PASS camera 1 offset table written and read back
PASS TIMEBASE advanced by 1041 over 1040 core cycles
PASS ERROR_FLAGS clear
netlist smoke: passed
planted lost bridge byte: caught
```

The pin-level bench does not exercise the IMU port or trace capture, so the netlist of those units
is synthesized but not simulated.
