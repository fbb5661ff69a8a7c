proc ps {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

# one corner per session
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_DESIGN)
read_spef $::env(VIEWS_SPEF)

# constraints read on their own
# The committed SDC is read as sign-off reads it, with the tree built, for
# the endpoints that it leaves unconstrained.
if {$::env(VIEWS_JOB) in {sdc committed}} {
  if {$::env(VIEWS_JOB) eq "committed"} {
    set ::clock_tree_built 1
  }

  # Every file that the SDC opens or sources, other than itself, is listed.
  set ::views_sdc [file normalize $::env(VIEWS_SDC)]
  rename ::open ::views_open
  rename ::source ::views_source
  proc ::open {name args} {
    if {[file normalize $name] ne $::views_sdc} {
      puts "VIEWS FILE $name"
    }
    return [::views_open $name {*}$args]
  }
  proc ::source {args} {
    puts "VIEWS FILE [lindex $args end]"
    return [uplevel 1 [list ::views_source {*}$args]]
  }
  puts "VIEWS SDC BEGIN"
  read_sdc $::env(VIEWS_SDC)
  puts "VIEWS SDC END"
  rename ::open ""
  rename ::source ""
  rename ::views_open ::open
  rename ::views_source ::source
  if {$::env(VIEWS_JOB) eq "committed"} {
    set_propagated_clock [all_clocks]
  }

  foreach clock [all_clocks] {
    puts "VIEWS CLOCK [get_name $clock] [llength [get_property $clock sources]] [get_property $clock is_propagated]"
  }
  foreach {label flags} {
    clocking {-no_clock -multiple_clock -generated_clocks}
    unconstrained {-unconstrained_endpoints -no_input_delay -no_output_delay}
  } {
    sta::redirect_string_begin
    check_setup -verbose {*}$flags
    set text [sta::redirect_string_end]
    foreach line [split [string trim $text] "\n"] {
      puts "VIEWS [string toupper $label] $line"
    }
  }

  foreach side {max min} {
    sta::redirect_string_begin
    report_checks -path_delay $side -digits 1
    set report [sta::redirect_string_end]
    puts $report
    if {[regexp {slack \((MET|VIOLATED)\)} $report]} {
      puts "VIEWS REPORT $side"
    }
  }
  puts "VIEWS DONE"
  exit
}

# port timing as the view sees it
# write_timing_model sets port delays, loads and derates aside, and the views
# are written without driving cells, so those are left out here too. Every
# input is launched at the clock edge and every output is timed to it.
set source [open $::env(VIEWS_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set view_sdc $::env(VIEWS_BUILD)/view_$::env(VIEWS_CORNER).sdc
set filtered [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_load|set_timing_derate)\M} $line]} {
    puts $filtered $line
  }
}
close $filtered
read_sdc $view_sdc

set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "[llength $clocks] clocks, the views are checked for one"
}
set clock_ports [get_property $clocks sources]
set data_inputs {}
foreach port [all_inputs] {
  if {$port ni $clock_ports} {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock $clocks $data_inputs
set_output_delay 0 -clock $clocks [all_outputs]

# The margins are formed as write_timing_model forms them: data delay less
# the capturing clock's latency plus the check for setup, and the reverse for
# hold, the worst over the port's registers.
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} check {setup hold} {
      set worst ""
      foreach path [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1] {
        if {[$path is_unconstrained] || [$path target_clk_edge] eq "NULL"} {
          continue
        }
        set arrival [$path data_arrival_time]
        set latency [$path target_clk_delay]
        if {$check eq "setup"} {
          set margin [expr {$arrival - $latency + [$path margin]}]
        } else {
          set margin [expr {$latency - $arrival + [$path margin]}]
        }
        if {$worst eq "" || $margin > $worst} {
          set worst $margin
        }
      }
      if {$worst ne ""} {
        puts "VIEWS ARC $name $check $edge [ps $worst]"
      }
    }
  }
}

# The view holds the late clock-to-output only, so the early one is given
# apart, for hold.
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} label {ARC EARLY} {
      set path [lindex [find_timing_paths -${edge}_to $port -path_delay $side] 0]
      if {$path ne "" && ![$path is_unconstrained]} {
        puts "VIEWS $label $name clock_to_output $edge [ps [$path data_arrival_time]]"
      }
    }
  }
}

# clock pin, latency to the registers with any macro's own
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 4
set latency [sta::redirect_string_end]
foreach line [split $latency "\n"] {
  puts "VIEWS LATENCY $line"
}
puts "VIEWS DONE"
