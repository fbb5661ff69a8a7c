# one corner per session
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT)

# The driving cell of an input would be counted into every arc of the view
# (about 25 ps at the clock port), so the view is written from a copy of the
# constraints without set_driving_cell.
set source [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set view_sdc $::env(VIEW_SDC)
set filtered [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $filtered $line
  }
}
close $filtered
read_sdc $view_sdc

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) != ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# propagated clock once the tile has its own tree
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set clock_loads [get_cells -of_objects [get_nets [$clock_net getName]]]
if {[llength [get_cells -quiet $clock_loads -filter "is_buffer == 1 || is_inverter == 1"]] > 0} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set corner [string tolower $::env(CORNER)]
write_timing_model -library_name ssbic_tile_$corner -cell_name ssbic_tile $::env(OUTPUT)
