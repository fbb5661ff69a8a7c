set ::clock_tree_built 1
source $::env(FLOW_DIR)/top/open_corners.tcl
source $::env(FLOW_DIR)/top/reports.tcl
source $::env(FLOW_DIR)/top/port_check.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# The procedures of the top's own ECO stage are read from its script, which
# stays as release 1.0 ran it.
set channel [open $::env(FLOW_DIR)/top/eco.tcl]
set command ""
foreach line [split [read $channel] "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[regexp {^proc } $command]} {
      eval $command
    }
    set command ""
  }
}
close $channel

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# cells by their names as the netlist writes them
set cells_by_name {}
foreach inst [$block getInsts] {
  dict set cells_by_name [string map {\\ ""} [$inst getName]] $inst
}

proc cell {name} {
  if {![dict exists $::cells_by_name $name]} {
    error "eco: no cell $name"
  }
  return [dict get $::cells_by_name $name]
}

proc pin_net {name pin} {
  set iterm [[cell $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $name/$pin is not connected"
  }
  return [$iterm getNet]
}

# The register behind a cell's input, found through buffers, inverters and
# gates of its input cone, whose name matches the pattern.
proc register_in_cone {name pin pattern} {
  set queue [list [pin_net $name $pin]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set driver_name [string map {\\ ""} [$driver getName]]
      if {[string match $pattern $driver_name]} {
        return $driver_name
      }
      if {[[$driver getMaster] isSequential]} {
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  error "eco: no register $pattern in the input cone of $name/$pin"
}

# new cells
# Each new cell is placed at the mean of the cells it joins and legalized
# later with every other cell held in place.
set new_cells {}
set new_registers {}

proc add_cell {master name net_name inputs output} {
  set library_cell [[ord::get_db] findMaster $master]
  if {$library_cell eq "NULL"} {
    error "eco: no cell type $master"
  }
  set inst [odb::dbInst_create $::block $library_cell $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name exists already"
  }
  foreach {pin net} $inputs {
    if {$net ne ""} {
      [$inst findITerm $pin] connect $net
    }
  }
  set net [odb::dbNet_create $::block $net_name]
  [$inst findITerm $output] connect $net
  lappend ::new_cells $inst
  return $net
}

proc gate {master name args} {
  set pins [dict get {
    INVx1_ASAP7_75t_L {A} INVx3_ASAP7_75t_L {A} AND2x2_ASAP7_75t_L {A B} OR2x2_ASAP7_75t_L {A B} NOR2x1_ASAP7_75t_L {A B}
    NAND2x1_ASAP7_75t_L {A B} AND3x1_ASAP7_75t_L {A B C} NOR3x1_ASAP7_75t_L {A B C} NAND3x1_ASAP7_75t_L {A B C}
    AND4x1_ASAP7_75t_L {A B C D} OR4x1_ASAP7_75t_L {A B C D} AND5x1_ASAP7_75t_L {A B C D E}
    OR5x1_ASAP7_75t_L {A B C D E} AOI21x1_ASAP7_75t_L {A1 A2 B} AO21x1_ASAP7_75t_L {A1 A2 B}
    OA211x2_ASAP7_75t_L {A1 A2 B C}
  } $master]
  if {[llength $pins] != [llength $args]} {
    error "eco: $master takes [llength $pins] inputs"
  }
  set inputs {}
  foreach pin $pins net $args {
    lappend inputs $pin $net
  }
  return [add_cell $master ${name}_gate $name $inputs Y]
}

# a scan flop of the top's kind, named as synthesis names the RTL's register,
# with its clock and scan pins joined later
proc register {name net_name data} {
  set net [add_cell SDFHx1_ASAP7_75t_L [string map {[ \\[ ] \\]} $name] $net_name [list D $data] QN]
  lappend ::new_registers [lindex $::new_cells end]
  return $net
}

proc place_at_mean {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$other_inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    return 0
  }
  set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
  set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return 1
}

# The fillers leave, so that the new cells find free sites, and come back
# in the fill stage.
remove_fillers
set cells_before [cell_states]
set nets_before [net_pins]
set untouched {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend untouched $net
  }
}
global_route -start_incremental

# status write on the adaptation bus
# The decoder's write strobe to the adaptation takes address 0x33 too, with
# the packet strobe and the reset leaf that its other addresses have.
set decoder_leaf [register_in_cone lms_write_reg D *leaf_rst_n*_reg]
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address [pin_net "packet_address\[$bit\]_reg" QN]
}
set packet_strobe [pin_net packet_write_reg QN]
set decoder_high [gate NOR3x1_ASAP7_75t_L status_strobe_0 $packet_strobe [pin_net $decoder_leaf QN] [lindex $address 0]]
set decoder_middle [gate NOR3x1_ASAP7_75t_L status_strobe_1 [lindex $address 1] [lindex $address 4] [lindex $address 5]]
set decoder_low [gate AND4x1_ASAP7_75t_L status_strobe_2 [lindex $address 2] [lindex $address 3] [lindex $address 6] \
  [lindex $address 7]]
set strobe [gate AND3x1_ASAP7_75t_L status_strobe_3 $decoder_high $decoder_middle $decoder_low]
set old_strobe [pin_net lms_write_reg D]
[[cell lms_write_reg] findITerm D] disconnect
set new_strobe [gate OR2x2_ASAP7_75t_L status_strobe $old_strobe $strobe]
[[cell lms_write_reg] findITerm D] connect $new_strobe

# adaptation bus fields, as the register outputs give them (QN)
set bus_address {}
set bus_bit {}
for {set bit 0} {$bit < 5} {incr bit} {
  set net [pin_net "u_lms.bus_address\[$bit\]_reg" QN]
  lappend bus_address $net
  lappend bus_bit [gate INVx1_ASAP7_75t_L status_address_$bit $net]
}
set bus_write [pin_net u_lms.bus_write_reg QN]
# The freeze inverter drives the ten taken gates across the accumulators. At
# x1 its slew reached 158.9 ps of the 160 ps limit at SS in release 1.1.
set frozen [gate INVx3_ASAP7_75t_L status_frozen [pin_net u_lms.freeze_reg QN]]
set status_leaf [register_in_cone u_lms.freeze_reg D u_lms.leaf_rst_n*_reg]
set running [gate INVx1_ASAP7_75t_L status_running [pin_net $status_leaf QN]]

# status write: bus_write and address 0x13 of the bus (0x33 of the map)
set write_select [gate OR4x1_ASAP7_75t_L status_write_0 $bus_write [lindex $bus_address 0] [lindex $bus_address 1] \
  [lindex $bus_address 4]]
set write_zeros [gate NAND2x1_ASAP7_75t_L status_write_1 [lindex $bus_address 2] [lindex $bus_address 3]]
set no_status_write [gate OR2x2_ASAP7_75t_L status_write $write_select $write_zeros]

# accumulator writes: bits 4 and 3 with the strobe, then bits 2 to 0
set bus_strobe [gate INVx1_ASAP7_75t_L status_bus_write $bus_write]
set upper(0) [gate AND3x1_ASAP7_75t_L status_upper_0 $bus_strobe [lindex $bus_address 4] [lindex $bus_address 3]]
set upper(1) [gate AND3x1_ASAP7_75t_L status_upper_1 $bus_strobe [lindex $bus_address 4] [lindex $bus_bit 3]]
for {set low 0} {$low < 8} {incr low} {
  set literals {}
  foreach bit {2 1 0} {
    if {($low >> $bit) & 1} {
      lappend literals [lindex $bus_bit $bit]
    } else {
      lappend literals [lindex $bus_address $bit]
    }
  }
  set lower($low) [gate AND3x1_ASAP7_75t_L status_lower_$low {*}$literals]
}

# answer select: the answer path's address two stages after the decoder
set answer_address {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend answer_address [pin_net "u_answer.early\[[expr {40 + $bit}]\]_reg" QN]
}
set answer_ones [gate OR4x1_ASAP7_75t_L status_select_0 [lindex $answer_address 0] [lindex $answer_address 1] \
  [lindex $answer_address 4] [lindex $answer_address 5]]
set answer_zeros [gate AND4x1_ASAP7_75t_L status_select_1 [lindex $answer_address 2] [lindex $answer_address 3] \
  [lindex $answer_address 6] [lindex $answer_address 7]]
set answer_ones_low [gate INVx1_ASAP7_75t_L status_select_2 $answer_ones]
set answer_select [gate AND2x2_ASAP7_75t_L status_select $answer_ones_low $answer_zeros]

# one status bit for each accumulator
for {set a 0} {$a < 10} {incr a} {
  # the taken update, registered beside the accumulator
  set taken [gate AOI21x1_ASAP7_75t_L status_taken_$a $upper([expr {$a / 8}]) $lower([expr {$a % 8}]) $frozen]
  set taken_q [register "u_lms.update_taken\[$a\]_reg" update_taken_$a $taken]

  # limit at the accumulator's output: 0x7fff has QN 0 in bits 14 to 0
  # and 1 in bit 15, 0x8000 the opposite
  set bits {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend bits [pin_net "u_lms.accumulator\[[expr {16 * $a + $bit}]\]_reg" QN]
  }
  set any {}
  set all {}
  for {set group 0} {$group < 3} {incr group} {
    set inputs [lrange $bits [expr {5 * $group}] [expr {5 * $group + 4}]]
    lappend any [gate OR5x1_ASAP7_75t_L status_limit_${a}_any_$group {*}$inputs]
    lappend all [gate AND5x1_ASAP7_75t_L status_limit_${a}_all_$group {*}$inputs]
  }
  set none [gate NOR3x1_ASAP7_75t_L status_limit_${a}_none {*}$any]
  set maximum [gate AND2x2_ASAP7_75t_L status_limit_${a}_maximum $none [lindex $bits 15]]
  set not_all [gate NAND3x1_ASAP7_75t_L status_limit_${a}_not_all {*}$all]
  set minimum [gate NOR2x1_ASAP7_75t_L status_limit_${a}_minimum $not_all [lindex $bits 15]]
  set no_limit [gate NOR2x1_ASAP7_75t_L status_limit_${a}_clear $maximum $minimum]
  set no_event [gate OR2x2_ASAP7_75t_L status_limit_$a $taken_q $no_limit]

  # status bit: held or just reached, cleared by a write of a 1
  # The held bit's D pin is joined after its own output's gates exist.
  set held [register "u_lms.status_held\[$a\]_reg" status_held_$a {}]
  set held_inst [lindex $new_registers end]
  set status [gate NAND2x1_ASAP7_75t_L status_bit_$a $held $no_event]
  set data [pin_net "u_lms.bus_data\[$a\]_reg" QN]
  set next [gate OA211x2_ASAP7_75t_L status_next_$a $no_status_write $data $running $status]
  [$held_inst findITerm D] connect $next

  # the answer takes the bit where the decoder answered 0
  set joined "u_answer.joined\[$a\]_reg"
  set old_answer [pin_net $joined D]
  [[cell $joined] findITerm D] disconnect
  [[cell $joined] findITerm D] connect [gate AO21x1_ASAP7_75t_L status_answer_$a $answer_select $status $old_answer]
}
puts "eco: [llength $new_cells] cells added for the status register, [llength $new_registers] of them registers"

# places beside the logic that each new cell joins, in passes, so that cells
# between new cells follow their neighbours
foreach pass {1 2 3} {
  foreach inst $new_cells {
    place_at_mean $inst
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "eco: [$inst getName] joins no placed cell"
  }
}

# clock: each new register joins the leaf with the fewest sinks among the
# leaves of its accumulator's registers, so that no leaf takes more than its
# share of the twenty
set leaves {}
foreach inst $new_registers {
  regexp {\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> a
  set best ""
  for {set bit 0} {$bit < 16} {incr bit} {
    set net [pin_net "u_lms.accumulator\[[expr {16 * $a + $bit}]\]_reg" CLK]
    set sinks [expr {[llength [$net getITerms]] - 1}]
    if {$best eq "" || $sinks < $best_sinks || ($sinks == $best_sinks && [$net getName] < [$best getName])} {
      set best $net
      set best_sinks $sinks
    }
  }
  # the leaves stay dont_touch for the resizer
  $best setDoNotTouch 0
  [$inst findITerm CLK] connect $best
  $best setDoNotTouch 1
  dict set leaves [$best getName] 1
  [$inst findITerm SE] connect [pin_net "u_lms.accumulator\[[expr {16 * $a}]\]_reg" SE]
}
puts "eco: the new registers joined [dict size $leaves] clock leaves: [dict keys $leaves]"

# scan: the new registers go into the top chain link nearest to them, in
# order of place, so the chain's inversion count stays even
package require json
package require json::write
set channel [open $::env(SCAN_CHAINS)]
set chains [json::json2dict [read $channel]]
close $channel
set xs [lmap inst $new_registers {lindex [$inst getLocation] 0}]
set ys [lmap inst $new_registers {lindex [$inst getLocation] 1}]
set center_x [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
set center_y [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
set best ""
set chain_index 0
foreach chain $chains {
  set names [dict get $chain registers]
  for {set position 1} {$position < [llength $names]} {incr position} {
    set inst [$block findInst [lindex $names $position]]
    if {$inst eq "NULL"} {
      error "eco: scan register [lindex $names $position] is not in the database"
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set link [list $chain_index $position]
    }
  }
  incr chain_index
}
lassign $link chain_index position
set chain [lindex $chains $chain_index]
set names [dict get $chain registers]
set next [$block findInst [lindex $names $position]]
set ordered [lsort -command {apply {{a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : ($ay > $by ? 1 : 0))}
}}} $new_registers]
set link_net [[$next findITerm SI] getNet]
[$next findITerm SI] disconnect
foreach inst $ordered {
  [$inst findITerm SI] connect $link_net
  set link_net [[$inst findITerm QN] getNet]
}
[$next findITerm SI] connect $link_net
set inserted [lmap inst $ordered {$inst getName}]
set names [concat [lrange $names 0 [expr {$position - 1}]] $inserted [lrange $names $position end]]
puts "eco: the new registers enter chain [dict get $chain scan_in] ahead of [lindex $names [expr {$position + [llength $inserted]}]]"
dict set chain registers $names
dict set chain length [llength $names]
lset chains $chain_index $chain
set objects {}
foreach chain $chains {
  lappend objects [json::write object \
    scan_in [json::write string [dict get $chain scan_in]] \
    scan_out [json::write string [dict get $chain scan_out]] \
    length [dict get $chain length] \
    inverting [dict get $chain inverting] \
    registers [json::write array {*}[lmap name [dict get $chain registers] {json::write string $name}]]]
}
set scan_chains [json::write array {*}$objects]

# timing on the extracted parasitics, as in the top's ECO stage
# The parasitics are set up after the edits: with the SPEF read first, the
# resizer stopped on the edited nets (EST-0104). The new nets are estimated
# from placement, and the nets that gained a pin keep their extracted
# parasitics without it.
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
set_dont_use [get_lib_cells -of_objects [all_registers -cells]]
set setup_before [slack_ps slow max worst]
set hold_before [expr {min([slack_ps slow min worst], [slack_ps fast min worst])}]
puts [format "eco: setup wns %.1f ps, hold wns %.1f ps, output hold against the demapper's clock %.1f ps, input setup\
  against the front end's clock %.1f ps after the edits, ahead of repair" $setup_before $hold_before [demapper_hold_ps] \
  [front_end_setup_ps]]

# repair of the new logic and of the nets it loads
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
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

# legal places for the new cells, every start cell LOCKED meanwhile
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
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
  if {$state ne [dict get $cells_before $name]} {
    error "eco: start cell $name changed from [dict get $cells_before $name] to $state"
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    error "eco: start cell $name was removed"
  }
}
set channel [open $reports/eco_changes.txt w]
puts $channel [join $changes "\n"]
close $channel

# nets whose pins changed, and the new cells' nets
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
  if {[$net getSigType] eq "CLOCK" && ![dict exists $leaves $name]} {
    error "eco: clock net $name changed"
  }
  destroy_wire $net
}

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
puts "eco: [llength $changes] cells added, [dict size $changed_nets] nets to route"

# incremental route, with the trunk's rules and keepouts as in the top's ECO
# stage
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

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
puts "eco: the router rerouted [llength $rerouted] further nets, [llength $clocks] of them clock nets ($clocks): [lrange $rerouted 0 19]"

set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "eco: $violations routing violations left, see $reports/eco_drc.rpt"
}
set antennas [check_antennas -report_file $reports/eco_antenna.txt]
if {$antennas > 0} {
  error "eco: $antennas antenna violations, see $reports/eco_antenna.txt"
}

set channel [open $::env(SCAN_CHAINS_OUTPUT) w]
puts $channel $scan_chains
close $channel
write_db $::env(OUTPUT)
