proc slack_ps {corner side kind} {
  set scene [sta::find_scene $corner]
  if {$kind == "worst"} {
    set value [sta::worst_slack_scene $scene $side]
  } else {
    set value [sta::total_negative_slack_scene_cmd $scene $side]
  }
  return [expr {$value * 1e12}]
}

proc report_timing_summary {file title} {
  set channel [open $file w]
  puts $channel "$title\n"
  foreach corner {slow fast} {
    puts $channel [format "%-5s setup wns %7.1f ps  tns %9.1f ps  hold wns %7.1f ps  tns %9.1f ps" $corner \
      [slack_ps $corner max worst] [slack_ps $corner max total] [slack_ps $corner min worst] [slack_ps $corner min total]]
  }
  close $channel
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -scenes slow -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file

  # hold of the shift paths, as the flow repaired it
  set channel [open $file a]
  puts $channel "\nscan enable at 1\n"
  set_case_analysis 1 [get_ports scan_en]
  foreach corner {slow fast} {
    puts $channel [format "%-5s hold wns %7.1f ps" $corner [slack_ps $corner min worst]]
  }
  set_case_analysis 0 [get_ports scan_en]
  close $channel
}

# Insertion is read late at the slow corner from the block pin: to each tile
# clock pin, and to the top's own flops. The tile's flops add the spread of
# its own tree from the tile's report, which gives the skew over both levels.
proc tile_tree {} {
  set report [open $::env(TILE_CLOCK_REPORT)]
  set text [read $report]
  close $report
  if {![regexp {insertion from the tile pin: min ([0-9.]+) ps .*, max ([0-9.]+) ps .*, mean ([0-9.]+) ps} $text -> low high mean]} {
    error "no insertion line in $::env(TILE_CLOCK_REPORT)"
  }
  return [list $low $high $mean]
}

proc report_insertion {file} {
  lassign [tile_tree] inside_min inside_max inside_mean

  set port 1e9
  foreach root [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
    set port [expr {min($port, [get_property $root arrival_max_rise])}]
  }
  set channel [open $file w]
  puts $channel "slow corner, late arrivals from the block pin\n"
  puts $channel [format "pin to the trunk %.1f ps\n" $port]
  puts $channel [format "%-28s %8s" "tile clock pin" "ps"]
  set tile_low 1e9
  set tile_high -1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] != "ssbic_tile"} {
      continue
    }
    set arrival [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] - $port}]
    set tile_low [expr {min($tile_low, $arrival)}]
    set tile_high [expr {max($tile_high, $arrival)}]
    puts $channel [format "%-28s %8.1f" [$inst getName] $arrival]
  }

  set memories {}
  set low 1e9
  set high -1e9
  set sum 0.0
  set count 0
  set slew 0.0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_pin $pin]
    set master [[[$inst getInst] getMaster] getName]
    set arrival [expr {[get_property $pin arrival_max_rise] - $port}]
    if {$master == "fakeregfile_64x64"} {
      lappend memories [format "%.1f" $arrival]
    }
    if {[string match ICG* $master] || $master == "ssbic_tile" || $master == "fakeregfile_64x64"} {
      continue
    }
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    if {$arrival < $low} {
      set low $arrival
      set early [get_full_name $pin]
    }
    if {$arrival > $high} {
      set high $arrival
      set late [get_full_name $pin]
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }

  set all_low [expr {min($low, $tile_low + $inside_min)}]
  set all_high [expr {max($high, $tile_high + $inside_max)}]
  puts $channel ""
  puts $channel [format "tile clock pins      min %6.1f ps  max %6.1f ps  spread %5.1f ps" $tile_low $tile_high [expr {$tile_high - $tile_low}]]
  puts $channel [format "top flops (%d)     min %6.1f ps  max %6.1f ps  mean %6.1f ps  slew at most %.1f ps" \
    $count $low $high [expr {$sum / $count}] $slew]
  puts $channel "  earliest $early"
  puts $channel "  latest   $late"
  puts $channel "memory clock pins    [join $memories {, }] ps"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] != "fakeregfile_64x64"} {
      continue
    }
    set name [$inst getName]
    set clock [expr {[get_property [get_pins $name/wclk] arrival_max_rise] - $port}]
    set first 1e9
    foreach start [get_fanin -to [get_pins "$name/wdata_in* $name/waddr_in* $name/wen_in"] -startpoints_only -only_cells -flat] {
      set clock_pin [get_pins -quiet [get_full_name $start]/CLK]
      if {$clock_pin ne ""} {
        set first [expr {min($first, [get_property $clock_pin arrival_max_rise] - $port)}]
      }
    }
    if {$first == 1e9} {
      error "no register found ahead of $name"
    }
    puts $channel [format "  %-26s write clock %6.1f ps, its write registers from %6.1f ps, lead %5.1f ps" \
      $name $clock $first [expr {$first - $clock}]]
  }
  puts $channel [format "tile's own tree      min %6.1f ps  max %6.1f ps  mean %6.1f ps (tile report)" $inside_min $inside_max $inside_mean]
  puts $channel [format "tile flops           min %6.1f ps  max %6.1f ps" [expr {$tile_low + $inside_min}] [expr {$tile_high + $inside_max}]]
  puts $channel [format "both levels          min %6.1f ps  max %6.1f ps  skew %5.1f ps" $all_low $all_high [expr {$all_high - $all_low}]]
  close $channel
}
