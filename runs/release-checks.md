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

## IMU port and trace capture in the netlist bench

The pin-level bench now drives every interface of the netlist, not only the register bus. Both
cameras get the top-level testbench's sensor model with 128x128 frames of the model's test texture,
and the IMU port gets its IMU model with 1 kHz data-ready events, both compiled from the top-level
testbench's own source. The bit-exact model is linked in, so every build reply, frame header,
feature record and trace entry is compared with it bit for bit.

After power-up the bench reads the trace registers at reset, checks which bits the trigger
registers keep, waits for the IMU front end to write its configuration table and clears ENABLE. It
writes the geometry, both column offset tables and the tracking settings, triggers frame 0 and
builds eight templates on it, two on each engine. It commits the valid masks and arms trace
capture with ARM and FORCE in one write. The first interrupt must be counted with no sample, and
ENABLE is then set. Frame 1 is the texture moved by (1.3, -0.7) px and is tracked in hold mode.
Capture is stopped after its records, its state is read, and the ring is read through READ_INDEX
and DATA0 to DATA2. The entries of each engine slot, in ring order, must equal the model's trace of
that feature. The next three interrupts must give three type-5 records with the values the IMU
model sent, stamped 49,900 to 50,100 cycles apart. The trigger stamps of the two frames map the
chip's timebase onto the bench's core cycles, and every IMU stamp must lie within 20 µs after its
interrupt pin.

The first run on the netlist of 3ec0cc1 failed on the bench itself: it expected STATUS 0x1 after
the ARM and FORCE write, but trace capture sets the triggered bit at the write, with TRIGGER_INDEX
already 0, and not when the first entry arrives. The interface document fixes the trigger entry
but not when the bit rises, so the bench now expects STATUS 0x3 with nothing captured. The run
after that fix, on the same netlist:

```
PASS trace after STOP: STATUS 0x2, WRITE_INDEX 114, TRIGGER_INDEX 0, ENTRY_COUNT 114, PRE_COUNT 0, FIRST_INDEX 0, LOST 0
PASS trace: 114 entries read through READ_INDEX and DATA0 to DATA2, 8 engine slots equal to the model in order
PASS 3 IMU records with the part's values, stamped 2 to 2 core cycles after the interrupt pin
PASS IMU registers: STATUS 0x30303, SAMPLES 3, INTERRUPTS 4, OVERRUNS 0, RECORDS_SKIPPED 0, LATEST 0x31247 0xd8b71678 0x2d60
96 slots per engine, 4052.5 us simulated, 202527 core cycles in 206.4 s (981 core cycles/s)
netlist smoke: passed
planted lost-byte: caught
planted imu-miso: caught
planted trace-readout: caught
```

| figure | before | now |
|---|---|---|
| simulated | 140 µs, 6,918 core cycles | 4,052 µs, 202,527 core cycles |
| units with traffic | bridge, global control, capture tables, SDRAM controller | every unit |
| compared with the model | nothing | 8 build replies, 4 headers, 8 feature records, 114 trace entries |
| planted faults | 1 | 3 |

Each planted fault runs the whole bench and must fail it on the check that names the fault.

| plant | fault | failure that names it |
|---|---|---|
| `lost-byte` | the FT232H model loses the first byte of the first answer | `1 device frames did not decode to a record` |
| `imu-miso` | MISO inverted between the IMU model and the pin | `IMU sample 0: the part sent (5206, -9543, 21518), the record abf12546eba918b8e5 holds (-5207, 9542, -21519)` |
| `trace-readout` | the readout starts at FIRST_INDEX + 1 | `trace engine 0 slot 0: 15 entries, the model has 14` |

Synthesis and the Verilator build took 48 minutes on a loaded machine, of which Verilator took
39, and a change to the bench alone rebuilds in 90 s. The four runs take 9 minutes, three at a
time.

With SLOTS=104 both release checks build the 208-feature top level in folders of their own. On
3ec0cc1 `make netlist-smoke SLOTS=104` passed with every record and all 114 trace entries equal to
the model, and caught all three plants (built in 44 minutes, 813 core cycles/s).
`make four-state SLOTS=104` passed with 23,184 clock edges checked and its planted unknown caught,
as did `make four-state` at 96 slots on the same commit.

The bench covers one tracked frame in hold mode with eight features. It has no reset, no bridge
back-pressure, no gyro prediction and no trace trigger from a register comparator.

## The 104-slot product build

Both checks now default to the 104-slot build and were run on f569847, whose RTL is the 104-slot
release candidate's (tile buffers in block RAM, the shared update, the registered reservation,
set-wins clears, the store's host rows on bare block RAM).

`make four-state` passed with its plant caught:

```
PASS EXPOSURE pulse of 10.000 us on both cameras
PASS no unknown pin value at 23184 clock edges from 5.2 to 35.0 us
no pin unknown from power-up to 5.2 us
23184 clock edges checked, 23 bridge bytes written, 0 SDRAM writes
four-state: passed
planted unknown exposure register: caught
```

The first `make netlist-smoke` of the tree did not compile. The bench builds the top-level
testbench's IMU part, which has taken a seed since the IMU reset test was made to land on several
seeds, and the bench had not been built since. It now gives the part the seed of its old default.
The netlist was not synthesized again for that change, and the run then passed with its three
plants caught (Verilator model of the netlist built in 625 s):

```
PASS frame 1 of both cameras, 8 feature records equal to the model
PASS trace: 114 entries read through READ_INDEX and DATA0 to DATA2, 8 engine slots equal to the model in order
PASS 3 IMU records with the part's values, stamped 2 to 2 core cycles after the interrupt pin
PASS ERROR_FLAGS clear at the end
104 slots per engine, 4052.5 us simulated, 202527 core cycles in 148.0 s (1369 core cycles/s)
netlist smoke: passed
planted lost-byte: caught
planted imu-miso: caught
planted trace-readout: caught
```

The 96-slot build was not run through either check on this tree.

## Release 1.2

Both checks ran on a clean clone of a commit with the RTL of 1b61a29 (the same synthesized
netlist, `runs/pnr-release-1.2.md`), whose four-state and netlist benches are those of 1b61a29.
`make four-state` passed in 12 s of simulation with its plant caught:

```
PASS no unknown pin value at 23184 clock edges from 5.2 to 35.0 us
no pin unknown from power-up to 5.2 us
23184 clock edges checked, 23 bridge bytes written, 0 SDRAM writes
four-state: passed
planted unknown exposure register: caught
```

`make netlist-smoke` passed with its three plants caught (netlist model built in 810 s):

```
PASS frame 1 of both cameras, 8 feature records equal to the model
PASS trace: 114 entries read through READ_INDEX and DATA0 to DATA2, 8 engine slots equal to the model in order
PASS 3 IMU records with the part's values, stamped 2 to 2 core cycles after the interrupt pin
PASS ERROR_FLAGS clear at the end
104 slots per engine, 4052.5 us simulated, 202527 core cycles in 140.5 s (1441 core cycles/s)
netlist smoke: passed
planted lost-byte: caught
planted imu-miso: caught
planted trace-readout: caught
```

Neither bench exercises a lock loss, an I2C transfer or LED 3, the parts of the RTL that changed.
The 96-slot build was not run through either check.
