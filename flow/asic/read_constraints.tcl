# The ASIC top's clock constraints read by OpenSTA against its generic netlist
read_liberty $::env(LIBERTY)
read_verilog $::env(NETLIST)
link_design vio_asic_top
read_sdc $::env(CONSTRAINTS)

check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
report_clock_properties

# Worst bounded path of each crossing direction
foreach {launch capture} {usb_clock core_clock core_clock usb_clock
                          camera0_pixel_clock core_clock core_clock camera0_pixel_clock
                          camera1_pixel_clock core_clock core_clock camera1_pixel_clock} {
  report_checks -from [get_clocks $launch] -to [get_clocks $capture] -format end
}
puts "constraints read: [llength [all_clocks]] clocks"
