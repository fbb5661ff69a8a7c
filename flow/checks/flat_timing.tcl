proc figure {name value {where ""}} {
  puts [string trimright "FIGURE $name [format %.1f $value] $where"]
}

proc worst_path {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "no constrained path for find_timing_paths $args"
  }
  return $worst
}

proc report_worst {name args} {
  set path [worst_path {*}$args]
  figure $name [get_property $path slack] [get_full_name [get_property $path endpoint]]
  report_checks {*}$args -group_path_count 1 -format full_clock_expanded -digits 1
}

set corner $::env(FLAT_CORNER)

# cell libraries
# The kit's SIMPLE libraries put timing groups on output pins, which OpenSTA
# reads with a warning and ignores.
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# netlists of both levels
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ssbic

set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    lappend unlinked [get_full_name $cell]
  }
}
if {[llength $unlinked]} {
  error "[llength $unlinked] instances have no Liberty cell, such as [lindex $unlinked 0]"
}
set tiles [get_cells -filter "ref_name == ssbic_tile" *]
if {[llength $tiles] != 16} {
  error "the top holds [llength $tiles] ssbic_tile instances, not 16"
}
puts "linked [llength [get_cells -hierarchical *]] instances, [llength $tiles] tiles"

# parasitics, the top's own and one copy of the tile's for each instance
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# CTS leaves dummy clock loads with no net, and those drivers need no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set counted 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr counted
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      if {[get_ports -quiet $name] eq ""} {
        error "unparsed driver in the annotation report: $line"
      }
      lappend unannotated $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend unannotated $name
    }
  } elseif {[string trim $line] ne ""} {
    error "unparsed line in the annotation report: $line"
  }
}
if {$counted != 2} {
  error "the annotation report gave $counted counts, not 2"
}
figure unannotated_drivers [llength $unannotated] [lindex $unannotated 0]

# functional constraints
# The tree is built at both levels, so the SDC's port budgets are measured
# from the flat mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [get_clocks clk]

# setup and hold at both corners
# The tile views in the top's sign-off carry late clock-to-output arcs only,
# so hold from a tile output into the top is measured only here.
report_worst setup_wns -path_delay max
report_worst hold_wns -path_delay min

# insertion from the clk pin
set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match ICG* [get_property [$pin instance] ref_name]]} {
    lappend flops $pin
  }
}
set memories [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
set memory_clocks [get_pins -of_objects $memories -filter "is_clock == 1"]
if {[llength $memories] != 4 || [llength $memory_clocks] != 8} {
  error "found [llength $memories] delay memories with [llength $memory_clocks] clock pins, not 4 with 8"
}
set origin [get_property [sta::get_port_pin [get_ports clk]] arrival_max_rise]

set unclocked {}
set memory_arrivals {}
set latest ""
set earliest ""
set latest_flop ""
set earliest_flop ""
set total 0.0
foreach pin [concat $flops $memory_clocks] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set arrival [expr {$arrival - $origin}]
  set total [expr {$total + $arrival}]
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if {$pin in $memory_clocks} {
    lappend memory_arrivals $arrival
    continue
  }
  if {$latest_flop eq "" || $arrival > [lindex $latest_flop 0]} {
    set latest_flop [list $arrival [get_full_name $pin]]
  }
  if {$earliest_flop eq "" || $arrival < [lindex $earliest_flop 0]} {
    set earliest_flop [list $arrival [get_full_name $pin]]
  }
}
figure clock_pins [expr {[llength $flops] + [llength $memory_clocks]}]
figure unclocked_pins [llength $unclocked] [lindex $unclocked 0]
if {[llength $unclocked]} {
  error "[llength $unclocked] register clock pins see no clk edge, such as [lindex $unclocked 0]"
}
set mean [expr {$total / ([llength $flops] + [llength $memory_clocks])}]
figure insertion_mean $mean
figure insertion_max {*}$latest
figure insertion_min {*}$earliest
figure skew [expr {[lindex $latest_flop 0] - [lindex $earliest_flop 0]}] \
  "[lindex $latest_flop 1] [lindex $earliest_flop 1]"
figure latest_flop {*}$latest_flop
figure earliest_flop {*}$earliest_flop
figure memory_clock_min [tcl::mathfunc::min {*}$memory_arrivals]
figure memory_clock_max [tcl::mathfunc::max {*}$memory_arrivals]

# front end and demapper at their own clock
if {$corner eq "slow"} {
  set ::flat_outside_scale 1.0
} else {
  set ::flat_outside_scale [expr {$mean / $::env(FLAT_SLOW_INSERTION_MEAN)}]
}
source $::env(FLAT_OUTSIDE_SDC)
figure outside_latency $outside_latency

report_worst input_setup -from [get_clocks outside] -path_delay max
report_worst input_hold -from [get_clocks outside] -path_delay min
report_worst output_setup -to [get_clocks outside] -path_delay max
report_worst output_hold -to [get_clocks outside] -path_delay min

# output hold against release 1.1's scaled demapper clock, for comparison
if {$corner eq "fast"} {
  set_clock_latency 381.9 [get_clocks outside]
  report_worst output_hold_fixed -to [get_clocks outside] -path_delay min
}
puts "FLAT TIMING $corner DONE"
