set ::clock_tree_built 1
source $::env(FLOW_DIR)/top/open_corners.tcl
source $::env(FLOW_DIR)/top/reports.tcl
source $::env(FLOW_DIR)/top/port_check.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set step $::env(ECO_STEP)

# The kit gives M8 and M9 no resistance. They take the extraction rules'
# values ahead of extraction and timing.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Every line of the violator table must be understood, so that a changed
# report format stops the stage instead of counting no violation.
proc violators {check corner} {
  sta::redirect_string_begin
  report_check_types -$check -violators -scenes $corner
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
      lappend rows [list $slack $pin $value $limit]
    } elseif {![regexp {^(|max slew|max capacitance|Pin\s+Limit\s+(Slew|Cap)\s+Slack|-+)$} $line]} {
      error "eco: unparsed line in the $check report at the $corner corner: $line"
    }
  }
  return [lsort -real -index 0 $rows]
}

proc report_eco {file title} {
  set channel [open $file w]
  puts $channel "$title\n"
  foreach corner {slow fast} {
    puts $channel [format "%-5s setup wns %7.1f ps  tns %9.1f ps  hold wns %7.1f ps  tns %9.1f ps" $corner \
      [slack_ps $corner max worst] [slack_ps $corner max total] [slack_ps $corner min worst] [slack_ps $corner min total]]
  }
  puts $channel ""
  foreach corner {slow fast} {
    foreach {check unit} {max_slew ps max_capacitance fF} {
      set rows [violators $check $corner]
      set worst "none"
      if {[llength $rows]} {
        lassign [lindex $rows 0] slack pin value limit
        set worst "worst $pin $value $unit against $limit $unit"
      }
      puts $channel [format "%-5s %-15s %4d violations, %s" $corner $check [llength $rows] $worst]
    }
  }
  close $channel
  foreach corner {slow fast} {
    report_check_types -max_slew -max_capacitance -violators -scenes $corner >> $file
  }
}

# The demapper captures the out_* ports on its own clock, 590 ps after the
# edge at clk at the slow corner and, at the fast corner, that latency scaled
# by the ratio of the top's mean clock arrivals, as the flat timing check
# states it. The SDC's budgets count from the mean clock arrival, which at the
# fast corner lies about 100 ps before that clock, so hold repair on the SDC
# alone does not see the output paths' hold against it: run top-8's routed
# database read -3.0 ps there before its ECO. A clock of that latency with a
# hold-only output delay of 0 puts the check into the session. It sets no
# setup check, and at the slow corner it is looser than the demapper's own
# clock, where flat timing read +57 ps in release build 5. Flat timing scales
# the latency by the mean arrival over both levels, which put that clock
# 5.1 ps later than this scale did in release build 6 (+0.4 ps of output hold
# there against +5.9 ps here), so the check carries that difference as a
# margin.
proc demapper_hold_clock {} {
  set latency [expr {590.0 * [mean_clock_arrival clk fast] / [mean_clock_arrival clk slow]}]
  if {!($latency > 0)} {
    error "eco: no mean clock arrival for the demapper's clock"
  }
  create_clock -name demapper_hold -period [get_property [get_clocks clk] period]
  set_clock_latency $latency [get_clocks demapper_hold]
  set_clock_uncertainty -hold [expr {8 + $::env(DEMAPPER_SCALE_MARGIN)}] [get_clocks demapper_hold]
  set_output_delay -add_delay -clock demapper_hold -min 0 [get_ports {out_valid out_type out_data*}]
  return $latency
}

proc demapper_hold_ps {} {
  set paths [find_timing_paths -to [get_clocks demapper_hold] -path_delay min -scenes fast -group_path_count 1]
  if {![llength $paths]} {
    error "eco: no output path to the demapper's clock at the fast corner"
  }
  return [expr {[tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]}]
}

proc front_end_setup_ps {} {
  set paths [find_timing_paths -from [get_ports {in_valid in_type in_data*}] -path_delay max -scenes slow \
    -group_path_count 1]
  if {![llength $paths]} {
    error "eco: no input path at the slow corner"
  }
  return [expr {[tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]}]
}

# setup and hold wns and slew violations of each corner, from a report above
proc read_figures {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set figures {}
  foreach corner {slow fast} {
    if {![regexp -line "^$corner\\s+setup wns\\s+(\\S+) ps\\s+tns\\s+\\S+ ps\\s+hold wns\\s+(\\S+) ps" $text -> setup hold]
        || ![regexp -line "^$corner\\s+max_slew\\s+(\\d+) violations" $text -> slews]} {
      error "eco: no $corner corner figures in $file"
    }
    dict set figures $corner [dict create setup $setup hold $hold slews $slews]
  }
  return $figures
}

# OpenRCX rewrites every wire of the block as it extracts, and a detailed
# route after it found over 800,000 violations. The routed database and the
# ECO's own are therefore extracted and reported in sessions of their own
# (ECO_STEP before and after), and the edits run in a third (ECO_STEP edit).
if {$step in {before after}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
  source $::env(FLOW_DIR)/common/timing_setup.tcl
  set_propagated_clock [all_clocks]
  report_eco $reports/eco_$step.txt "routed, extracted, $step the ECO"
  set latency [demapper_hold_clock]
  set budget [front_end_setup 1]
  set channel [open $reports/eco_$step.txt a]
  puts $channel [format "\nfast  output hold against the demapper's clock (%.1f ps): wns %.1f ps" $latency [demapper_hold_ps]]
  puts $channel [format "slow  input setup against the front end's clock (budget %.1f ps): wns %.1f ps" $budget \
    [front_end_setup_ps]]
  close $channel

  if {$step eq "after"} {
    set before [read_figures $reports/eco_before.txt]
    set after [read_figures $reports/eco_after.txt]
    set channel [open $reports/eco_changes.txt]
    set changes [llength [split [string trim [read $channel]] "\n"]]
    close $channel
    set slews [lmap corner {slow fast} {
      format "%s %d to %d" $corner [dict get $before $corner slews] [dict get $after $corner slews]
    }]
    set slacks [lmap {corner name} {slow setup fast setup slow hold fast hold} {
      format "%s %s %.1f to %.1f" $corner $name [dict get $before $corner $name] [dict get $after $corner $name]
    }]
    set ports {}
    foreach file [list $reports/eco_before.txt $reports/eco_after.txt] {
      set channel [open $file]
      set text [read $channel]
      close $channel
      if {![regexp -line {^fast\s+output hold against the demapper's clock \(\S+ ps\): wns (\S+) ps$} $text -> hold]
          || ![regexp -line {^slow\s+input setup against the front end's clock \(budget \S+ ps\): wns (\S+) ps$} $text -> setup]} {
        error "eco: no port figures against the outside clocks in $file"
      }
      lappend ports $hold $setup
    }
    lassign $ports hold_before setup_before hold_after setup_after
    puts "eco: $changes cells changed, slew violations [join $slews {, }], wns [join $slacks {, }] ps,\
      output hold against the demapper's clock at the fast corner [format {%.1f to %.1f} $hold_before $hold_after] ps,\
      input setup against the front end's clock at the slow corner [format {%.1f to %.1f} $setup_before $setup_after] ps"
  }
  exit
}

# master, location and orientation of every cell
proc cell_states {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# cell pins on every signal net
proc net_pins {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc pin_nets {inst direction} {
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm $direction] && [$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  return [join $names ,]
}

# shapes of every routed net, for the nets that the router rerouted
proc wire_shapes {} {
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set shapes {}
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    dict set nets [$net getName] [lsort $shapes]
  }
  return $nets
}

# pieces of a band that no rectangle of the list overlaps, cut across its
# length
proc band_pieces {band blocks horizontal} {
  set pieces [list $band]
  foreach block $blocks {
    lassign $block bx1 by1 bx2 by2
    set next {}
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2
      if {$bx2 <= $x1 || $bx1 >= $x2 || $by2 <= $y1 || $by1 >= $y2} {
        lappend next $piece
      } elseif {$horizontal} {
        if {$bx1 > $x1} { lappend next [list $x1 $y1 $bx1 $y2] }
        if {$bx2 < $x2} { lappend next [list $bx2 $y1 $x2 $y2] }
      } else {
        if {$by1 > $y1} { lappend next [list $x1 $y1 $x2 $by1] }
        if {$by2 < $y2} { lappend next [list $x1 $by2 $x2 $y2] }
      }
    }
    set pieces $next
  }
  return $pieces
}

# The router reads an existing wire at its layer's default width, whatever
# rule drew it, so in this session it takes the trunk's 160 nm wires for
# 32 nm ones. An ECO wire came 32 nm from a trunk wire in release build 5,
# where the layer wants 72 nm, and one overlapped a trunk wire in release
# build 6. Obstructions run along both sides of each wide wire and end at
# that spacing from its edge, so that no other wire fits between them and the
# part the router sees. They stop short of the net's vias and other shapes,
# where the router would read the net's own merged shapes against them.
proc trunk_keepouts {} {
  set block [ord::get_db_block]
  set clearance [expr {[[$block getTech] getDbUnitsPerMicron] * 3 / 20}]
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  set obstructions {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes {}
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        lappend shapes [list $layers $box [$shape isVia]]
      }
    }
    foreach entry $shapes {
      lassign $entry layers box is_via
      if {$is_via} {
        continue
      }
      set layer [[$block getTech] findLayer [lindex $layers 0]]
      lassign $box x1 y1 x2 y2
      set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
      set width [expr {$horizontal ? $y2 - $y1 : $x2 - $x1}]
      set length [expr {$horizontal ? $x2 - $x1 : $y2 - $y1}]
      if {$width <= [$layer getWidth]} {
        continue
      }
      set reach [expr {[$layer findV55Spacing $width $length] - [$layer getSpacing]}]
      set near {}
      foreach other $shapes {
        lassign $other other_layers other_box
        if {$other_box eq $box || [$layer getName] ni $other_layers} {
          continue
        }
        lassign $other_box ox1 oy1 ox2 oy2
        lappend near [list [expr {$ox1 - $clearance}] [expr {$oy1 - $clearance}] \
          [expr {$ox2 + $clearance}] [expr {$oy2 + $clearance}]]
      }
      # The router spaces a wire from an obstruction by the obstruction's own
      # width, so each band is of the default width and ends where the wide
      # spacing from the wire's edge does.
      set inner [expr {$reach - [$layer getWidth]}]
      if {$horizontal} {
        set bands [list [list $x1 [expr {$y1 - $reach}] $x2 [expr {$y1 - $inner}]] \
          [list $x1 [expr {$y2 + $inner}] $x2 [expr {$y2 + $reach}]]]
      } else {
        set bands [list [list [expr {$x1 - $reach}] $y1 [expr {$x1 - $inner}] $y2] \
          [list [expr {$x2 + $inner}] $y1 [expr {$x2 + $reach}] $y2]]
      }
      foreach band $bands {
        foreach keep [band_pieces $band $near $horizontal] {
          lassign $keep kx1 ky1 kx2 ky2
          if {($horizontal ? $kx2 - $kx1 : $ky2 - $ky1) < $width} {
            continue
          }
          set obstruction [odb::dbObstruction_create $block $layer $kx1 $ky1 $kx2 $ky2]
          $obstruction setEffectiveWidth [$layer getWidth]
          lappend obstructions $obstruction
        }
      }

      # The tracks inside the wire's own edges also look free to the router,
      # and where the bands stop short of the net's vias an ECO via took one
      # in release build 9 (a short with clk_half_0_clk). Strips of the
      # default width fill them, a default spacing from the centre line that
      # the router sees, and stop only where another wire of the net leaves
      # that line.
      set gap [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
      set centre [expr {$horizontal ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
      if {$horizontal} {
        set strips [list [list $x1 $y1 $x2 [expr {$centre - $gap}]] [list $x1 [expr {$centre + $gap}] $x2 $y2]]
      } else {
        set strips [list [list $x1 $y1 [expr {$centre - $gap}] $y2] [list [expr {$centre + $gap}] $y1 $x2 $y2]]
      }
      set spacing [$layer getSpacing]
      set off_line {}
      foreach other $shapes {
        lassign $other other_layers other_box other_via
        if {$other_via || $other_box eq $box || [$layer getName] ni $other_layers} {
          continue
        }
        lassign $other_box ox1 oy1 ox2 oy2
        if {($horizontal ? ($oy1 + $oy2) / 2 : ($ox1 + $ox2) / 2) == $centre} {
          continue
        }
        lappend off_line [list [expr {$ox1 - $spacing}] [expr {$oy1 - $spacing}] \
          [expr {$ox2 + $spacing}] [expr {$oy2 + $spacing}]]
      }
      foreach strip $strips {
        lassign $strip sx1 sy1 sx2 sy2
        if {($horizontal ? $sy2 - $sy1 : $sx2 - $sx1) < [$layer getWidth]} {
          continue
        }
        foreach keep [band_pieces $strip $off_line $horizontal] {
          lassign $keep kx1 ky1 kx2 ky2
          set obstruction [odb::dbObstruction_create $block $layer $kx1 $ky1 $kx2 $ky2]
          $obstruction setEffectiveWidth [$layer getWidth]
          lappend obstructions $obstruction
        }
      }
    }
  }
  return $obstructions
}

proc destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# timing on the extracted parasitics
# The SPEF is read over a placement estimate, so that every net keeps its
# extracted parasitics and the nets that the resizer changes are estimated
# from placement. Without that estimate the resizer took their wires as free
# and buffered long nets with BUFx2, which cost an output path 16 ps.
# The constraints are read after the parasitics, as in the sessions that
# report before and after the ECO: the port budgets count from the mean clock
# arrival measured when the SDC is read, and read ahead of the SPEF they
# counted from an arrival without the clock wires. The routed database then
# read 14 ps worse in hold at FF (-18.8 against -4.8 ps) and 18 ps worse in
# setup at SS (+3.8 against +22.2 ps), and hold repair put 373 buffers on the
# input registers, which the incremental route could not finish.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
source $::env(FLOW_DIR)/common/timing_setup.tcl
set_propagated_clock [all_clocks]
set latency [demapper_hold_clock]
set budget [front_end_setup 1]
puts [format "eco: output hold against the demapper's clock (%.1f ps at the fast corner) %.1f ps, input setup against\
  the front end's clock (budget %.1f ps) %.1f ps before the edits" $latency [demapper_hold_ps] $budget [front_end_setup_ps]]
set setup_before [slack_ps slow max worst]
set hold_before [expr {min([slack_ps slow min worst], [slack_ps fast min worst])}]
puts [format "eco: setup wns %.1f ps, hold wns %.1f ps before the edits" $setup_before $hold_before]

# edits
# The clock nets are dont_touch while the resizer runs, so that the trunk
# and the tree keep their buffers and wires. The registers' masters are kept
# from resizing too, because a resized flop moves its clock pin.
set cells_before [cell_states]
set nets_before [net_pins]
set untouched {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend untouched $net
  }
}
set_dont_use [get_lib_cells -of_objects [all_registers -cells]]
global_route -start_incremental

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

# Setup is repaired where the edits left it worse than the routed database
# had it, back to that slack, or where it is below the stage's margin, up to
# that margin. Hold is repaired to the
# stage's margin, or to the routed database's slack where that is larger:
# the tree stage repairs hold on global-route parasitics with 12 ps, and one
# detailed route left 0.9 ps of it at the fast corner. Pin swapping and buffer
# removal are left out, because they rewire cells that are otherwise
# unchanged.
set setup_target [expr {max($setup_before, $::env(SETUP_MARGIN))}]
if {[slack_ps slow max worst] < $setup_target} {
  repair_timing -setup -setup_margin $setup_target -skip_pin_swap -skip_buffer_removal -verbose
}
set hold_target [expr {max($hold_before, $::env(HOLD_MARGIN))}]
if {min([slack_ps slow min worst], [slack_ps fast min worst]) < $hold_target} {
  repair_timing -hold -hold_margin $hold_target -skip_pin_swap -skip_buffer_removal -verbose
}
foreach net $untouched {
  $net setDoNotTouch 0
}
puts [format "eco: setup wns %.1f ps, hold wns %.1f ps after the edits, estimated; output hold against the demapper's\
  clock %.1f ps, input setup against the front end's clock %.1f ps" [slack_ps slow max worst] \
  [expr {min([slack_ps slow min worst], [slack_ps fast min worst])}] [demapper_hold_ps] [front_end_setup_ps]]

# legal places for new and resized cells
# Every other placed cell is LOCKED while the legalizer runs, so that only
# new and resized cells move, and is set back to PLACED after.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# change list
set cells_after [cell_states]
set changes {}
set changed_cells {}
dict for {name state} $cells_after {
  lassign $state master location orient
  if {![dict exists $cells_before $name]} {
    set inst [$block findInst $name]
    lappend changes "inserted $name $master from [pin_nets $inst isInputSignal] to [pin_nets $inst isOutputSignal]"
    lappend changed_cells $name
    continue
  }
  lassign [dict get $cells_before $name] old_master old_location old_orient
  if {$master ne $old_master} {
    lappend changes "resized $name $old_master to $master"
    lappend changed_cells $name
  } elseif {$location ne $old_location || $orient ne $old_orient} {
    error "eco: $name moved from $old_location to $location but was not changed"
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend changes "removed $name [lindex $state 0]"
  }
}
set channel [open $reports/eco_changes.txt w]
puts $channel [join $changes "\n"]
close $channel

# nets whose pins changed or moved
set nets_after [net_pins]
set changed_nets {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set changed_nets $name 1
  }
}
foreach name $changed_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] 1
    }
  }
}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} {
    error "eco: clock net $name changed"
  }
  destroy_wire $net
}

# Nets whose pins had no access point in an earlier session of this stage
# (DRT-1231) lose their wires here too, ahead of the incremental global route,
# so that they get new guides and new pin access.
set access_nets {}
if {[file exists $::env(ACCESS_FILE)]} {
  set channel [open $::env(ACCESS_FILE)]
  set access_nets [lsort -unique [split [string trim [read $channel]] "\n"]]
  close $channel
}
foreach name $access_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
    error "eco: net $name of $::env(ACCESS_FILE) is missing or not a signal net"
  }
  destroy_wire $net
  puts "eco: wires of $name destroyed ahead of routing, after DRT-1231 in an earlier session"
}
puts "eco: [llength $changes] cells changed, [dict size $changed_nets] nets to route again"

# incremental route
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# The trunk and the roots of the tree carry non-default rules of double
# spacing. A new router session reads that spacing to the rails at their pins
# as violations (194 on the unchanged database), which the route that drew
# them did not, and rips the clock nets up to mend them. Taken off the nets,
# the rules made the router write those nets again at the default width. Their
# spacing is therefore set to the layers' own for the route and put back after
# it. The router then leaves their wires as they were: in release build 6
# every shape of those nets came through the ECO unchanged.
set spacings {}
foreach rule [concat [$block getNonDefaultRules] [[$block getTech] getNonDefaultRules]] {
  foreach layer [[$block getTech] getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      lappend spacings $layer_rule [$layer_rule getSpacing]
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
}
set wires_before [wire_shapes]

# DRT-1231 (a pin without an access point) can stop the router on nets that
# the edits did not touch. A second detailed_route in the same session then
# stalled at hundreds of shorts, iteration after iteration (766 and 1,143 on
# two runs), where one route of a similar change had converged in four
# iterations. The nets of those pins are therefore written to ACCESS_FILE and
# the session stops; make runs the edits again in a fresh session, which
# destroys their wires ahead of the incremental global route.
set keepouts [trunk_keepouts]
puts "eco: [llength $keepouts] obstructions beside the wide wires of the non-default rules during the route"

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$message ne "DRT-1231" || ![llength $pins]} {
    error "eco: detailed route stopped with $message"
  }
  set channel [open $::env(ACCESS_FILE) a]
  foreach {line pin} $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    puts $channel [$net getName]
    puts "eco: DRT-1231 on $pin, net [$net getName] written to $::env(ACCESS_FILE)"
  }
  close $channel
  exit 3
}
foreach {layer_rule spacing} $spacings {
  $layer_rule setSpacing $spacing
}
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}

# nets that the router took up beside the changed ones
set rerouted {}
set wires_after [wire_shapes]
dict for {name shapes} $wires_before {
  if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne $shapes} {
    lappend rerouted $name
  }
}
set clocks [lmap name $rerouted {
  if {[[$block findNet $name] getSigType] ne "CLOCK"} continue
  set name
}]
puts "eco: the router rerouted [llength $rerouted] further nets, [llength $clocks] of them clock nets: [lrange $rerouted 0 19]"

set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "eco: $violations routing violations left, see $reports/eco_drc.rpt"
}
set antennas [check_antennas -report_file $reports/eco_antenna.txt]
if {$antennas > 0} {
  error "eco: $antennas antenna violations, see $reports/eco_antenna.txt"
}

write_db $::env(OUTPUT)
