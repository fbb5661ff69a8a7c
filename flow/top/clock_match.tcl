proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# the register root net above a net of the local trees, or the clock itself,
# optionally through the clock gates
proc tree_root {net {through_gates 0}} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    if {[regexp {^clk_(registers|inputs|outputs)_\d+_clk$} [$net getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" && $through_gates} {
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $net
}

proc register_roots {} {
  set nets {}
  for {set column 0} {$column < 8} {incr column} {
    set net [[ord::get_db_block] findNet clk_registers_${column}_clk]
    if {$net eq "NULL"} {
      error "no register root for column $column"
    }
    lappend nets $net
  }
  return $nets
}

# side, column and root net of every port register group
proc port_roots {} {
  set roots {}
  foreach side {inputs outputs} {
    for {set column 0} {$column < 8} {incr column} {
      set net [[ord::get_db_block] findNet clk_${side}_${column}_clk]
      if {$net ne "NULL"} {
        lappend roots [list $side $column $net]
      }
    }
  }
  if {![llength $roots]} {
    error "no port register root"
  }
  return $roots
}

proc column_tile_arrival {column} {
  set tile {}
  foreach iterm [[[ord::get_db_block] findNet clk_tap_${column}_clk] getITerms] {
    if {[master_of [$iterm getInst]] == "ssbic_tile"} {
      lappend tile [get_property [get_pins [[$iterm getInst] getName]/clk] arrival_max_rise]
    }
  }
  if {[llength $tile] != 2} {
    error "column $column: [llength $tile] tile pins found"
  }
  return $tile
}

# clock pins and late arrivals of the flops below one root net, optionally
# with those behind its clock gates
proc root_flops {net {through_gates 0}} {
  set flops {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match ICG* [master_of $inst]] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[tree_root [[sta::sta_to_db_pin $pin] getNet] $through_gates] eq $net} {
      lappend flops $pin [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $flops]} {
    error "no flops below [$net getName]"
  }
  return $flops
}

# The slack that a later clock on a port group spends: setup to the out_*
# ports, or hold from the in_* ports, both in functional mode.
proc port_guard {side pins} {
  if {$side eq "outputs"} {
    set paths [find_timing_paths -from $pins -to [get_ports {out_valid out_type out_data*}] -path_delay max \
      -group_path_count 1]
  } else {
    set data_pins [lmap pin $pins {string cat [get_full_name [get_cells -of_objects $pin]] /D}]
    set paths [find_timing_paths -from [get_ports {in_valid in_type in_data*}] -to [get_pins $data_pins] \
      -path_delay min -group_path_count 1]
  }
  if {![llength $paths]} {
    error "no functional path found for the port $side"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

proc add_delay {net column tag} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set root [[$net getFirstOutput] getInst]
  set location [$root getLocation]
  insert_buffer -buffer_cell [lindex $::env(CLOCK_BUFFERS) 0] -net [[[$root findITerm A] getNet] getName] \
    -load_pins [get_pins [$root getName]/A] -buffer_name clk_delay_${column}_${tag}_ \
    -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}

# The delay buffer just ahead of a root, if there is one, is taken out with
# remove_buffers. Taken out through OpenDB, it left the estimator with invalid
# parasitics, and the next repair stopped with EST-0104.
proc remove_delay {net} {
  set ahead [[[[[$net getFirstOutput] getInst] findITerm A] getNet] getFirstOutput]
  if {![string match clk_delay_* [[$ahead getInst] getName]]} {
    return 0
  }
  remove_buffers [get_cells [[$ahead getInst] getName]]
  return 1
}

# Delay matching: each column's top flops are to be clocked the tile's own
# mean insertion after that column's tile pins. One round adds a delay buffer
# ahead of the register root of every column that is short by the tolerance
# or more, and takes one out where the flops are late by twice the tolerance.
# A buffer is worth about 25 ps, so the tolerance must stay above a third of
# that, or the two limits chase each other.
#
# The port registers face the front end and the demapper, which are clocked
# at 590 ps. An output group is made as late as its ceiling allows, and an
# input group is matched like its column as far as the mean. Each ceiling
# compares late arrivals with late arrivals: the mean late arrival of the
# top's registers plus the port limit (outputs) or the mean itself (inputs),
# below the skew ceiling above the earliest other flop and the latest sink
# allowed at this stage. A buffer is added only while a whole step still
# fits under the ceiling, and, beyond the column match, in the functional
# slack that it spends (setup to out_*, hold from in_*). A group over the
# ceiling loses a buffer, and so does one short of functional slack and late
# for its column. Release 1.1 set the output ceiling from sign-off's mean,
# which lies between early and late arrival, so the output groups never took
# their first step.
proc late_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match ICG* [master_of $inst]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc match_round {tag} {
  lassign [tile_tree] tile_low tile_high tile_insertion
  set tolerance $::env(MATCH_TOLERANCE_PS)
  set changes 0
  set column 0
  set earliest 1e9
  foreach net [register_roots] {
    set tile [column_tile_arrival $column]
    set tile_arrival [expr {[tcl::mathop::+ {*}$tile] / 2.0}]
    set flops [dict values [root_flops $net]]
    set earliest [expr {min($earliest, [tcl::mathfunc::min {*}$tile] + $tile_low, [tcl::mathfunc::min {*}$flops])}]
    set flop_arrival [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set short [expr {$tile_arrival + $tile_insertion - $flop_arrival}]
    set action ""
    if {$short >= $tolerance} {
      add_delay $net $column $tag
      set action "buffer added"
    } elseif {$short <= -2 * $tolerance && [remove_delay $net]} {
      set action "buffer removed"
    }
    puts [format "matching %s column %d: tile pins %.1f ps, %d flops %.1f ps, %.1f ps short %s" $tag $column \
      $tile_arrival [llength $flops] $flop_arrival $short $action]
    if {$action ne ""} {
      incr changes
    }
    incr column
  }

  set mean [late_mean_arrival]
  set limit [expr {min($earliest + $::env(PORT_CEILING_PS), $::env(SINK_CEILING_PS))}]
  foreach root [port_roots] {
    lassign $root side column net
    if {$side eq "outputs"} {
      set ceiling [expr {min($limit, $mean + $::env(PORT_SKEW_PS))}]
    } else {
      set ceiling [expr {min($limit, $mean)}]
    }
    set tile [column_tile_arrival $column]
    set flops [root_flops $net 1]
    set arrivals [dict values $flops]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set short [expr {[tcl::mathop::+ {*}$tile] / 2.0 + $tile_insertion - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set guard [port_guard $side [dict keys $flops]]
    set step $::env(PORT_STEP_PS)
    set action ""
    if {$ceiling - $latest >= $step && ($short >= $tolerance || $guard >= $step)} {
      add_delay $net ${side}_$column $tag
      set action "buffer added"
    } elseif {($latest > $ceiling || ($guard < 0 && $short <= -2 * $tolerance)) && [remove_delay $net]} {
      set action "buffer removed"
    }
    puts [format "matching %s %s of column %d: %d flops %.1f to %.1f ps, %.1f ps short, ceiling %.1f ps, functional slack %.1f ps %s" \
      $tag $side $column [dict size $flops] [tcl::mathfunc::min {*}$arrivals] $latest $short $ceiling $guard $action]
    if {$action ne ""} {
      incr changes
    }
  }
  return $changes
}
