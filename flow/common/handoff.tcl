# timing libraries, only for the constraints
set corners {}
foreach {corner libs} {ss SS_LIBS tt TT_LIBS ff FF_LIBS} {
  if {[info exists ::env($libs)] && $::env($libs) ne ""} {
    lappend corners $corner $::env($libs)
  }
}
if {[dict size $corners]} {
  define_corners {*}[dict keys $corners]
  dict for {corner libs} $corners {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

read_db $::env(INPUT)

# routed netlist, without fill and tap cells, which have no function
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
  write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(NETLIST)
}
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}

# constraints of one mode
# The committed SDC takes its port budgets from the register that signoff's
# helper finds nearest the mean clock arrival. The hand-off copy names that
# register instead of sourcing the helper, so it reads without any other file.
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  if {![dict size $corners]} {
    error "the hand-off constraints need the corner libraries"
  }
  dict for {corner libs} $corners {
    read_spef -corner $corner $::env(SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)

  set source [open $::env(SDC)]
  set text [string map [list "\\\n" " "] [read $source]]
  close $source

  set helper {^\s*source\s+/opt/signoff/sdc\.tcl\s*$}
  set outside_file {\m(source|read_sdc|include|open|exec|glob|load|file)\M|env\(}
  set lines {}
  set clock_line 0
  foreach line [split [string trimright $text] "\n"] {
    if {[regexp $helper $line]} {
      continue
    }
    if {![regexp {^\s*#} $line]} {
      if {[regexp $outside_file $line]} {
        error "$::env(SDC) refers to another file: $line"
      }
      if {[regexp {\mmean_clock_arrival\M} $line]} {
        error "$::env(SDC) uses mean_clock_arrival, which the hand-off copy does not resolve: $line"
      }
    }
    while {[regexp {\[at_mean_arrival\s+(\S+)\]} $line call clock]} {
      set chosen [array names ::clock_arrival::chosen $clock,*]
      if {[llength $chosen] != 1} {
        error "at_mean_arrival chose [llength $chosen] registers of $clock, not one"
      }
      set pin_name [string range [lindex $chosen 0] [string length $clock,] end]
      if {[get_pins -quiet $pin_name] eq ""} {
        error "the chosen register pin $pin_name does not match by name"
      }
      lappend lines "# budgets count from the clock at this register, nearest the mean at every corner"
      set line [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin_name}\]\]"] $line]
    }
    lappend lines $line
    if {[regexp {^\s*create_(generated_)?clock\M} $line]} {
      set clock_line [llength $lines]
    }
  }
  if {!$clock_line} {
    error "$::env(SDC) creates no clock"
  }

  set lines [linsert $lines $clock_line "# the routed netlist carries its clock tree" "set_propagated_clock \[all_clocks\]"]

  set output [open $::env(SDC_OUTPUT).part w]
  puts $output [join $lines "\n"]
  close $output
  file rename -force $::env(SDC_OUTPUT).part $::env(SDC_OUTPUT)
}
