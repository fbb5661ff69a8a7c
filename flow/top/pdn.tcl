read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The core grid covers the core area, which holds the tiles for the placer.
# It is narrowed to the spine while the grid is built.
set die_core [$block getCoreArea]
set spine_bottom [$die_core yMin]
set spine_top [$die_core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "ssbic_tile"} {
    set box [$inst getBBox]
    if {[$inst getOrient] == "MX"} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    }
  }
}
$block setCoreArea [odb::new_Rect [$die_core xMin] $spine_bottom [$die_core xMax] $spine_top]

# spine
# M6 straps take 12 of every 84 M6 tracks (14%) in the spine, within the
# share that the spine height allows for the grid. The V6 and V8 arrays get
# their own cut pitch, because the default arrays break the via spacing rules.
# M8 and M9 carry no signals, so their straps stand 1.1 um apart, just over
# the kit's 1 um spacing for wide metal. At a 21.6 um pitch the current of
# the spine and the SRAMs ran up to 21.6 um along one thin M8 strap to the
# next strap with a bump.
define_pdn_grid -name spine -voltage_domains CORE -pins M9
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 4.64 -pitch 10.368 -offset 2.32
add_pdn_stripe -grid spine -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid spine -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# tiles
# The M7 straps over each tile stand on the tile's own via-stack list, one
# strap of the list's net at each x, so that the M6 to M7 vias land exactly
# where the tile's drop analysis is fed. The list is checked against the
# vias read back below.
set tile_master [[ord::get_db] findMaster ssbic_tile]
set stack_spacing 11.0
set m7_width 0.544
set channel [open $::env(TILE_STACKS)]
set tile_stacks {}
foreach line [split [string trim [read $channel]] "\n"] {
  if {[llength $line] != 4 || [lsearch {VDD VSS} [lindex $line 0]] < 0 || [lindex $line 1] ne "M6"} {
    error "unparsed line in $::env(TILE_STACKS): $line"
  }
  lappend tile_stacks [format "%s %s %.3f %.3f" {*}$line]
}
close $channel
define_pdn_grid -macro -name tiles -cells ssbic_tile -grid_over_boundary -voltage_domains CORE -halo {0 0 0 0}
foreach net {VDD VSS} {
  set columns [lsort -real -unique [lmap point $tile_stacks {
    if {[lindex $point 0] ne $net} continue
    lindex $point 2
  }]]
  if {[llength $columns] < 2} {
    error "the tile's stack list has fewer than two $net columns"
  }
  set column_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
  for {set index 2} {$index < [llength $columns]} {incr index} {
    set step [expr {[lindex $columns $index] - [lindex $columns [expr {$index - 1}]]}]
    if {abs($step - $column_pitch) > 0.002} {
      error "the tile's $net stacks are not evenly spaced: $columns"
    }
  }
  add_pdn_stripe -grid tiles -layer M7 -nets $net -width $m7_width -pitch $column_pitch \
    -offset [lindex $columns 0]
}
add_pdn_stripe -grid tiles -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}
add_pdn_connect -grid tiles -layers {M8 M9} -cut_pitch 0.114

# memories
# The memory supply pins are thin M4 rails, so M5 straps cross them every
# 0.6 um. M7 straps over each memory take its current from the spine's M6
# straps straight up to M8. M6 itself stays as the spine has it, because
# the clock trunk crosses the memories on M6.
define_pdn_grid -macro -name memories -cells fakeregfile_64x64 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.48 -pitch 1.2 -offset 0.9
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 1.0 -pitch 3.088 -offset 0.8
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M7 M8}

pdngen
$block setCoreArea $die_core

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# tile feed points
# The M6 to M7 vias over each tile are read back in the tile's own frame, and
# every copy must have the same set, since one list feeds the tile's analysis.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "ssbic_tile"} {
    lappend tiles $inst
  }
}
set tile_height [$tile_master getHeight]
set reference {}
foreach inst $tiles {
  set origin [$inst getLocation]
  set x0 [lindex $origin 0]
  set y0 [lindex $origin 1]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set points {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set via [$wire getBlockVia]
        if {$via == "NULL"} {
          set via [$wire getTechVia]
        }
        if {[[$via getBottomLayer] getName] != "M6"} {
          continue
        }
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        switch $orient {
          R0 { set local_y [expr {$y - $y0}] }
          MX { set local_y [expr {$tile_height - ($y - $y0)}] }
          default { error "tile [$inst getName] has orientation $orient" }
        }
        lappend points [format "%s M6 %.3f %.3f" $net_name [expr {double($x - $x0) / $dbu}] [expr {double($local_y) / $dbu}]]
      }
    }
  }
  set points [lsort -unique $points]
  if {$reference == {}} {
    set reference $points
  } elseif {$points != $reference} {
    error "feed points of [$inst getName] differ from those of the first tile"
  }
}

# stacks along every M6 strap pin
set worst_gap 0.0
set worst_end 0.0
foreach mterm [$tile_master getMTerms] {
  set net_name [$mterm getName]
  if {[lsearch {VDD VSS} $net_name] < 0} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach pin_box [$mpin getGeometry] {
      if {[[$pin_box getTechLayer] getName] != "M6" || [$pin_box getDX] < [$tile_master getWidth] / 2} {
        continue
      }
      set x_low [expr {double([$pin_box xMin]) / $dbu}]
      set x_high [expr {double([$pin_box xMax]) / $dbu}]
      set y_low [expr {double([$pin_box yMin]) / $dbu}]
      set y_high [expr {double([$pin_box yMax]) / $dbu}]
      set along {}
      foreach point $reference {
        lassign $point name layer x y
        if {$name == $net_name && $y >= $y_low && $y <= $y_high && $x >= $x_low && $x <= $x_high} {
          lappend along $x
        }
      }
      if {[llength $along] == 0} {
        error "no via stack on the $net_name M6 pin at y $y_low"
      }
      set along [lsort -real $along]
      set worst_end [expr {max($worst_end, [lindex $along 0] - $x_low, $x_high - [lindex $along end])}]
      for {set index 1} {$index < [llength $along]} {incr index} {
        set gap [expr {[lindex $along $index] - [lindex $along [expr {$index - 1}]]}]
        set worst_gap [expr {max($worst_gap, $gap)}]
      }
    }
  }
}
if {$worst_gap > $stack_spacing || $worst_end > $stack_spacing} {
  error [format "via stacks on the tile M6 pins are %.3f um apart and %.3f um from a pin end" $worst_gap $worst_end]
}

if {$reference == {}} {
  error "no via stack lands on a tile M6 pin"
}
set reference [lsort -index 0 [lsort -real -index 3 [lsort -real -index 2 $reference]]]
set expected [lsort -index 0 [lsort -real -index 3 [lsort -real -index 2 $tile_stacks]]]
if {$reference != $expected} {
  set missing [llength [lmap point $expected {if {$point in $reference} continue; set point}]]
  set extra [llength [lmap point $reference {if {$point in $expected} continue; set point}]]
  error "the top's vias on the tile M6 pins differ from the tile's stack list: $missing missing, $extra extra"
}
set feed [open $::env(FEED_POINTS) w]
puts $feed [join $reference "\n"]
close $feed
puts [format "feed points: %d on each of %d tiles, %.3f um apart, at most %.3f um from a pin end" \
  [llength $reference] [llength $tiles] $worst_gap $worst_end]

write_db $::env(OUTPUT)
