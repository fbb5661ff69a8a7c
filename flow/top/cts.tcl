source $::env(FLOW_DIR)/top/open_corners.tcl
source $::env(FLOW_DIR)/common/timing_setup.tcl
source $::env(FLOW_DIR)/top/reports.tcl
source $::env(FLOW_DIR)/top/clock_match.tcl
source $::env(FLOW_DIR)/top/port_check.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# register roots, port register roots and the clock gates on them
set column_nets [register_roots]
set root_nets [concat $column_nets [lmap root [port_roots] {lindex $root 2}]]
set tree_nets [lmap net $root_nets {$net getName}]
foreach net $root_nets {
  foreach iterm [$net getITerms] {
    if {[string match ICG* [master_of [$iterm getInst]]]} {
      lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
  }
}

puts "tree nets: [llength $tree_nets]"

# local trees below the register roots and the clock gates
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $::env(CLOCK_BUFFERS) \
  -root_buf [lindex $::env(CLOCK_BUFFERS) end] -sink_clustering_enable \
  -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
  -repair_clock_nets

set_placement_padding -global -left 1 -right 1
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port budgets count from the mean flop arrival, so the SDC is read again
# once the tree exists, before the port groups are matched against those
# budgets, and once more after the matching has moved the mean.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# delay matching on placement parasitics
for {set round 0} {$round < 12 && [match_round placed$round] > 0} {incr round} {
  estimate_parasitics -placement
}
detailed_placement

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_timing_summary $reports/cts_timing_before_repair.txt "clock tree, before repair"
report_insertion $reports/cts_clock_before_repair.txt

# Setup is repaired in functional mode, with the scan enable held at 0 as
# the SDC says. Hold is repaired in that mode and again with the enable at 1,
# as in shift. Left free, the enable would also be timed to every SE pin,
# which neither mode checks.
#
# The ports are also repaired against the front end's and the demapper's own
# clock, as in the global route stage.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
front_end_setup 1
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
front_end_setup 0
outside_clock fast
set_false_path -hold -from [get_clocks outside]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]
unset_path_exceptions -hold -from [get_clocks outside]
set_false_path -from [get_clocks outside]
set_false_path -to [get_clocks outside]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

report_timing_summary $reports/cts_timing.txt "clock tree, repaired"
report_insertion $reports/cts_clock.txt
sta::redirect_file_begin $reports/cts_area.txt
report_design_area
sta::redirect_file_end

write_db $::env(OUTPUT)

unset_path_exceptions -from [get_clocks outside]
unset_path_exceptions -to [get_clocks outside]
report_ports $reports/cts_ports.txt
