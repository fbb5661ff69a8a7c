proc port_registers {} {
  set clock_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set found {}
  foreach {side pins} [list input [get_fanout -from [get_ports {in_valid in_type in_data*}] -endpoints_only -flat] \
                            output [get_fanin -to [get_ports {out_valid out_type out_data*}] -startpoints_only -flat]] {
    set names {}
    foreach pin $pins {
      if {[get_ports -quiet [get_full_name $pin]] ne ""} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $clock_pins $name]} {
        dict set names $name [dict get $clock_pins $name]
      }
    }
    if {![dict size $names]} {
      error "port registers: no $side register found"
    }
    lappend found [dict values $names]
  }
  return $found
}

proc arrival_range {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

proc port_slack {scene args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no constrained path for find_timing_paths $args -scenes $scene"
  }
  return $worst
}

# The front end and the demapper are timed against their own clock, as the
# flat timing check states it: 590 ps after clk at the slow corner, scaled at
# the fast one by the ratio of the mean clock arrivals. One latency serves
# every corner in a session, so it is set for the corner at hand.
proc outside_clock {corner} {
  set scale 1.0
  if {$corner eq "fast"} {
    set scale [expr {[mean_clock_arrival clk fast] / [mean_clock_arrival clk slow]}]
  }
  if {[get_clocks -quiet outside] eq ""} {
    set ::flat_outside_scale $scale
    source $::env(FLOW_DIR)/checks/flat_timing.sdc
  } else {
    set_clock_latency [expr {590.0 * $scale}] [get_clocks outside]
  }
  return [expr {590.0 * $scale}]
}

# For setup repair, the input ports' budget is counted from the front end's
# clock at the slow corner, 590 ps after clk, instead of from the register
# that the SDC's budgets count from, whose late arrival the budget then
# replaces. One budget serves both corners, so at the fast corner it asks
# about 60 ps more than flat timing does, which that corner has to spare. The
# outside clock at its slow latency asked 230 ps more there, and the repair
# then spent itself on those paths and left input setup at -5.6 ps at the
# slow corner (release build 6, tree stage).
proc front_end_setup {on} {
  set reference [at_mean_arrival clk]
  set budget 356.0
  if {$on} {
    set budget [expr {$budget + 590.0 - [get_property [lindex $reference end] arrival_max_rise]}]
  }
  set_input_delay {*}$reference -max $budget [get_ports {in_valid in_type in_data*}]
  return $budget
}

proc report_ports {file} {
  lassign [port_registers] input_pins output_pins
  set port 1e9
  foreach root [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
    set port [expr {min($port, [get_property $root arrival_max_rise])}]
  }

  set channel [open $file w]
  puts $channel "front end and demapper clock against the top's own registers\n"
  foreach {name pins} [list "input registers" $input_pins "output registers" $output_pins] {
    lassign [arrival_range $pins] low high
    puts $channel [format "%-18s %4d  late arrival at the slow corner %6.1f to %6.1f ps" $name [llength $pins] \
      [expr {$low - $port}] [expr {$high - $port}]]
  }
  puts $channel [format "mean clock arrival of the top's registers: slow %.1f ps, fast %.1f ps" \
    [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
  puts $channel ""
  foreach corner {slow fast} {
    set latency [outside_clock $corner]
    puts $channel [format "%-5s outside latency %6.1f ps  input setup %7.1f  input hold %7.1f  output setup %7.1f  output hold %7.1f ps" \
      $corner $latency \
      [port_slack $corner -from [get_clocks outside] -path_delay max] \
      [port_slack $corner -from [get_clocks outside] -path_delay min] \
      [port_slack $corner -to [get_clocks outside] -path_delay max] \
      [port_slack $corner -to [get_clocks outside] -path_delay min]]
  }
  close $channel

  foreach corner {slow fast} {
    outside_clock $corner
    foreach {direction side} {-from max -from min -to max -to min} {
      report_checks $direction [get_clocks outside] -path_delay $side -scenes $corner -group_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
    }
  }
}
