# one corner per session, the tiles by their own view of this corner
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT)

# The driving cell of an input would be counted into every arc of the view,
# so the view is written from a copy of the constraints without it.
set source [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set filtered [open $::env(VIEW_SDC) w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $filtered $line
  }
}
close $filtered
read_sdc $::env(VIEW_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)

# clock from the pin, propagated by the hand-off constraints
set_clock_latency -source 0 [all_clocks]

set corner [string tolower $::env(CORNER)]
write_timing_model -library_name ssbic_$corner -cell_name ssbic $::env(OUTPUT)

# The SRAMs have a typical view only, which the library says in its comment.
set channel [open $::env(OUTPUT)]
set text [read $channel]
close $channel
set note "ssbic at $corner, its delay memories (fakeregfile_64x64) timed by their typical view at every corner"
if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
  error "no comment attribute in $::env(OUTPUT)"
}
set channel [open $::env(OUTPUT) w]
puts -nonewline $channel $text
close $channel
