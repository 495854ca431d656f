# Clock constraints of the ASIC top, vio_asic_top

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
