# The ASIC top's constraints read by OpenSTA against its generic netlist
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

# Port paths
#
# A timed port needs a setup and a hold path, each launched and captured on the clock of
# its delay. A cut port has no path at all.
set timed 0
set untimed 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set slacks {}
  set clocks {}
  sta::redirect_string_begin
  report_checks $side $port -path_delay min_max
  set text [sta::redirect_string_end]
  foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    if {![regexp {^ \S+\s+\([^)]*clocked by (\S+)\)} $path - launch]
        || ![regexp {Endpoint: \S+\s+\([^)]*clocked by (\S+)\)} $path - capture]
        || ![regexp {Path Type: (max|min)} $path - delay]
        || ![regexp {(-?[0-9.]+)\s+slack} $path - slack]} {
      puts "Warning: port $name: path report not understood"
      continue
    }
    if {$launch ne $capture} {
      puts "Warning: port $name: $delay path launched by $launch and captured by $capture"
    }
    lappend clocks $capture
    if {![dict exists $slacks $delay] || $slack < [dict get $slacks $delay]} {
      dict set slacks $delay $slack
    }
  }
  if {[dict size $slacks] == 0} {
    puts "port $name: no path"
    incr untimed
  } elseif {![dict exists $slacks min]} {
    puts "Warning: port $name: a setup path without a hold path"
  } elseif {![dict exists $slacks max]} {
    puts "Warning: port $name: a hold path without a setup path"
  } else {
    puts "port $name: [lsort -unique $clocks], setup slack [dict get $slacks max] ns,\
          hold slack [dict get $slacks min] ns"
    incr timed
  }
}
puts "port paths: $timed ports timed, $untimed without a path"
puts "constraints read: [llength [all_clocks]] clocks"
