# Constraints of the ASIC top, vio_asic_top

# Primary clocks
create_clock -name core_clock -period 20.000 [get_ports core_clock]
create_clock -name usb_clock -period 16.667 [get_ports usb_clock]

# The sensors run at 27 MHz, but a pixel clock may reach 36 MHz
create_clock -name camera0_pixel_clock -period 27.778 [get_ports {pixel_clock[0]}]
create_clock -name camera1_pixel_clock -period 27.778 [get_ports {pixel_clock[1]}]

# Divided clocks
create_generated_clock -name imu_spi_clock -source [get_ports core_clock] -divide_by 2 \
  [get_pins {core/imu/spi_divider/clock_out}]
create_generated_clock -name camera0_i2c_clock -source [get_ports core_clock] -divide_by 125 \
  [get_pins {core/video\[0\].capture/i2c_divider/clock_out}]
create_generated_clock -name camera1_i2c_clock -source [get_ports core_clock] -divide_by 125 \
  [get_pins {core/video\[1\].capture/i2c_divider/clock_out}]

# Gated clocks
create_generated_clock -name builder0_clock -source [get_ports core_clock] -divide_by 1 \
  [get_pins {core/tracking\[0\].builder_gate/clock_out}]
create_generated_clock -name builder1_clock -source [get_ports core_clock] -divide_by 1 \
  [get_pins {core/tracking\[1\].builder_gate/clock_out}]
create_generated_clock -name engine0_clock -source [get_ports core_clock] -divide_by 1 \
  [get_pins {core/engines\[0\].engine_gate/clock_out}]
create_generated_clock -name engine1_clock -source [get_ports core_clock] -divide_by 1 \
  [get_pins {core/engines\[1\].engine_gate/clock_out}]
create_generated_clock -name engine2_clock -source [get_ports core_clock] -divide_by 1 \
  [get_pins {core/engines\[2\].engine_gate/clock_out}]
create_generated_clock -name engine3_clock -source [get_ports core_clock] -divide_by 1 \
  [get_pins {core/engines\[3\].engine_gate/clock_out}]
create_generated_clock -name trace_clock -source [get_ports core_clock] -divide_by 1 \
  [get_pins {core/trace_gate/clock_out}]

# Crossings
#
# The core group, usb and the two pixel clocks are asynchronous. Only Gray-coded
# FIFO pointers, two-flop synchronizers and reset synchronizers cross between
# them. The groups keep their paths (-allow_paths), and every such path is
# bounded by the faster clock's period without clock latency, so a pointer bit
# can never arrive a cycle behind its neighbours. Without -allow_paths the groups
# would cut these paths and the bounds would never be timed.
set core_group {core_clock imu_spi_clock camera0_i2c_clock camera1_i2c_clock builder0_clock
  builder1_clock engine0_clock engine1_clock engine2_clock engine3_clock trace_clock}
set other_groups {usb_clock camera0_pixel_clock camera1_pixel_clock}

set_clock_groups -name asynchronous_inputs -asynchronous -allow_paths -group $core_group \
  -group usb_clock -group camera0_pixel_clock -group camera1_pixel_clock

set_max_delay 16.667 -ignore_clock_latency -from [get_clocks $core_group] -to [get_clocks usb_clock]
set_max_delay 16.667 -ignore_clock_latency -from [get_clocks usb_clock] -to [get_clocks $core_group]
set_max_delay 20.000 -ignore_clock_latency -from [get_clocks camera0_pixel_clock] -to [get_clocks $core_group]
set_max_delay 20.000 -ignore_clock_latency -from [get_clocks $core_group] -to [get_clocks camera0_pixel_clock]
set_max_delay 20.000 -ignore_clock_latency -from [get_clocks camera1_pixel_clock] -to [get_clocks $core_group]
set_max_delay 20.000 -ignore_clock_latency -from [get_clocks $core_group] -to [get_clocks camera1_pixel_clock]

# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks $core_group] -to [get_clocks $other_groups]
set_false_path -hold -from [get_clocks $other_groups] -to [get_clocks $core_group]

# Ports
#
# The peer's and the board's figures at the pins, from the interface document's budgets
# without its ECP5 figures. Loads and drives are left to the pad library, because the
# generated Liberty's delays depend on neither.

# USB bridge against usb_clock (interface document, "USB bridge"). The FT232H drives
# CLKOUT, so the 0.5 ns traces of clock and data cancel on the inputs, valid 1.0 to
# 7.15 ns after CLKOUT, and add up on the outputs, which need its 8.0 ns setup and 0 ns
# hold. The falling-edge capture of the inputs comes from the netlist.
set bridge_inputs {usb_data_in[*] usb_receive_full_n usb_transmit_empty_n}
set bridge_outputs {usb_data_out[*] usb_data_drive usb_read_n usb_write_n usb_output_enable_n
  usb_send_immediate_n}

set_input_delay -clock usb_clock -max 7.150 [get_ports $bridge_inputs]
set_input_delay -clock usb_clock -min 1.000 [get_ports $bridge_inputs]
set_output_delay -clock usb_clock -max 9.000 [get_ports $bridge_outputs]
set_output_delay -clock usb_clock -min 1.000 [get_ports $bridge_outputs]

# Sensors against their pixel clocks (interface document, "Sensor port"). The sensor
# launches on the falling PIXCLK edge, -2.0 to 5.0 ns after it with 0.5 ns of board skew
# either way. The clocks are drawn at 50 %, so the 45 to 55 % high time (1.389 ns at
# 36 MHz) is added to both figures.
set camera0_inputs {camera_data[0] camera_data[1] camera_data[2] camera_data[3] camera_data[4]
  camera_data[5] camera_data[6] camera_data[7] camera_data[8] camera_data[9]
  camera_line_valid[0] camera_frame_valid[0]}
set camera1_inputs {camera_data[10] camera_data[11] camera_data[12] camera_data[13] camera_data[14]
  camera_data[15] camera_data[16] camera_data[17] camera_data[18] camera_data[19]
  camera_line_valid[1] camera_frame_valid[1]}

set_input_delay -clock camera0_pixel_clock -clock_fall -max 6.889 [get_ports $camera0_inputs]
set_input_delay -clock camera0_pixel_clock -clock_fall -min -3.889 [get_ports $camera0_inputs]
set_input_delay -clock camera1_pixel_clock -clock_fall -max 6.889 [get_ports $camera1_inputs]
set_input_delay -clock camera1_pixel_clock -clock_fall -min -3.889 [get_ports $camera1_inputs]

# IMU against the SPI master's divided clock (interface document, "IMU port")
#
# SCLK, MOSI and CS# leave the master's registers. Each must reach the part within one
# tick less MOSI's 11 ns setup and the 0.5 ns trace, as if the part sampled at the next
# tick. It samples two ticks later at the earliest, and those two ticks also cover its
# 7 ns hold, so -min is zero.
#
# MISO is sampled 2H ticks after the falling SCLK edge that asks for it, which is four
# ticks at the least DATA_HALF_PERIOD of 2. It arrives at most 28.5 ns (SCLK at the pin,
# from the output delay) + 0.5 + 100 + 0.5 ns after that edge, and it holds until
# 0.5 + 4 + 0.5 ns after the next one.
set imu_outputs {imu_serial_clock imu_serial_out imu_chip_select_n}

set_output_delay -clock imu_spi_clock -max 11.500 [get_ports $imu_outputs]
set_output_delay -clock imu_spi_clock -min 0.000 [get_ports $imu_outputs]
set_input_delay -clock imu_spi_clock -max 129.500 [get_ports imu_serial_in]
set_input_delay -clock imu_spi_clock -min 5.000 [get_ports imu_serial_in]
set_multicycle_path 4 -setup -from [get_ports imu_serial_in]
set_multicycle_path 3 -hold -from [get_ports imu_serial_in]

# I2C against each master's divided clock (I2C-bus specification, standard-mode timing
# of SDA and SCL). A line changes at most once a tick, and the next change that depends
# on it comes a tick later. The pull-up's rise time (1000 ns at most) and the data setup
# (250 ns) must fit in between, and the data hold is zero.
set_output_delay -clock camera0_i2c_clock -max 1250.000 \
  [get_ports {camera_serial_clock_pull_low[0] camera_serial_data_pull_low[0]}]
set_output_delay -clock camera0_i2c_clock -min 0.000 \
  [get_ports {camera_serial_clock_pull_low[0] camera_serial_data_pull_low[0]}]
set_output_delay -clock camera1_i2c_clock -max 1250.000 \
  [get_ports {camera_serial_clock_pull_low[1] camera_serial_data_pull_low[1]}]
set_output_delay -clock camera1_i2c_clock -min 0.000 \
  [get_ports {camera_serial_clock_pull_low[1] camera_serial_data_pull_low[1]}]

# EXPOSURE has no setup figure, since each sensor samples it on its own clock. A zero
# output delay keeps both pins inside the core cycle that launches them, which the
# trigger timestamp assumes.
set_output_delay -clock core_clock -max 0.000 [get_ports {camera_exposure[*]}]
set_output_delay -clock core_clock -min 0.000 [get_ports {camera_exposure[*]}]

# Asynchronous and quasi-static ports
#
# The reset button reaches only reset synchronizers, and INT and the I2C line levels
# reach only two-flop synchronizers. RESET_BAR follows CAMERA_ENABLE and the LEDs follow
# the LED register or slow status, and nothing samples either on a clock.
set_false_path -from [get_ports {reset_button_n imu_interrupt camera_serial_clock_level[*]
  camera_serial_data_level[*]}]
set_false_path -to [get_ports {camera_reset_bar[*] led[*]}]
