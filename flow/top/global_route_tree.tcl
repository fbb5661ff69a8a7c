set ::clock_tree_built 1
source $::env(FLOW_DIR)/top/open_corners.tcl
source $::env(FLOW_DIR)/common/timing_setup.tcl
source $::env(FLOW_DIR)/top/reports.tcl
source $::env(FLOW_DIR)/top/memory_cuts.tcl
source $::env(FLOW_DIR)/top/clock_match.tcl
source $::env(FLOW_DIR)/top/port_check.tcl
set reports $::env(REPORTS_DIR)
set_propagated_clock [all_clocks]

# first route
# Overflow is allowed here so that its map can be read; detailed routing
# refuses a route that has any.
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
pin_access
global_route -congestion_report_file $reports/tree_congestion.rpt -allow_congestion -verbose
report_memory_cuts $reports/tree_memory_cuts.txt
estimate_parasitics -global_routing
report_insertion $reports/global_route_clock_before_match.txt

set_placement_padding -global -left 1 -right 1

# The tree stage matched the columns on placement parasitics. They are matched
# again on the router's, and each change is routed again in full before the
# next round. The legalizer must be set up in this session before
# insert_buffer places a buffer, or it stops with a floating-point exception,
# so a detailed placement of the legal cells comes first.
detailed_placement
for {set round 0} {$round < 6} {incr round} {
  set changes [match_round routed$round]
  if {$changes == 0} {
    break
  }
  detailed_placement
  global_route -allow_congestion -verbose
  estimate_parasitics -global_routing
}
report_timing_summary $reports/global_route_timing_before_repair.txt "global route, before repair"

# Repair on the routed parasitics, setup in functional mode and hold in both
# modes. The ports are then repaired against the front end's and the
# demapper's own clock, which the functional constraints place at the mean
# arrival. Setup and the functional hold are repaired with the input budget
# counted from the front end's clock, so that no hold buffer eats its setup.
# Output hold is repaired with the outside clock at the fast corner's latency,
# where the demapper's margin is smallest. Output setup and input hold against
# that clock are left out, because the functional budgets from the mean ask
# for more. The clock is then taken out of the stage's reports.
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -global_routing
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
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/tree_congestion_repaired.rpt

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_timing_summary $reports/global_route_timing.txt "global route, repaired"
report_insertion $reports/global_route_clock.txt
sta::redirect_file_begin $reports/global_route_area.txt
report_design_area
sta::redirect_file_end

write_db $::env(OUTPUT)

unset_path_exceptions -from [get_clocks outside]
unset_path_exceptions -to [get_clocks outside]
report_ports $reports/global_route_ports.txt
