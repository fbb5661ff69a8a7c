source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/timing_setup.tcl

# taps
# The rows exist only in the spine and are already cut around the memories.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 0 -halo_width_y 0
global_connect

# global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

# port registers toward their ports
# The placer put the input register copies of the two eastern memories at
# those memories, up to 340 um from the in_* pins on the west edge, and the
# output registers of the western columns up to 330 um from the out_* pins on
# the east edge. Those port paths then missed their budgets at global route
# (input setup -62.4 ps against the front end's clock, output setup -28.9 ps),
# and a later clock root cannot win it back within the skew limit. Input
# registers east of INPUT_REGISTER_MAX_X and output registers west of
# OUTPUT_REGISTER_MIN_X are moved to that line, held there, and the rest of
# the cells are placed again around them; the long wire then lies on the
# register's internal side, which has the whole cycle.
proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL"}]
}

proc port_nets {pattern} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^($pattern)\$" [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  return $nets
}

# flops reached from the input ports through logic
proc input_registers {} {
  set registers {}
  set seen {}
  set pending [port_nets {in_valid|in_type|in_data\[[0-9]+\]}]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_flop $inst]} {
        dict set registers [$inst getName] $inst
      } else {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return [dict values $registers]
}

# flops that reach the output ports through logic
proc output_registers {} {
  set registers {}
  set seen {}
  set pending [port_nets {out_valid|out_type|out_data\[[0-9]+\]}]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      dict set registers [$inst getName] $inst
    } else {
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  return [dict values $registers]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set input_line [expr {round($::env(INPUT_REGISTER_MAX_X) * $dbu)}]
set output_line [expr {round($::env(OUTPUT_REGISTER_MIN_X) * $dbu)}]
set held {}
foreach {side registers} [list inputs [input_registers] outputs [output_registers]] {
  if {![llength $registers]} {
    error "no $side registers found"
  }
  set count 0
  foreach inst $registers {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {$side eq "inputs" && $x + $width > $input_line} {
      $inst setLocation [expr {$input_line - $width}] $y
    } elseif {$side eq "outputs" && $x < $output_line} {
      $inst setLocation $output_line $y
    } else {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
    incr count
  }
  puts "port registers: $count of [llength $registers] $side moved to the line"
}
if {[llength $held]} {
  global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -pad_left 1 -pad_right 1
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

write_db $::env(OUTPUT)
