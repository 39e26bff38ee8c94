source flow/settings/common.tcl
source flow/settings/rules.tcl
source flow/settings/pdn.tcl
set out_dir $build/pdn
file mkdir $out_dir

read_db $build/rules/rules.odb
set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND STRAPS
# Rails on M1 and M2, a mesh of straps on M8 and M9. The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M8 carries the current east and west between the M9 straps that hold bumps, so it has twice
# as many straps as M9. They stay 1.6 um wide, since the kit wants two cuts from below on an M8
# wire wider than 1.805 um.
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {$m8_pitch / 2 - $strap_width}] \
  -pitch $m8_pitch -offset [expr {$m8_pitch / 4}] -extend_to_boundary

# The M9 straps of each net come in pairs 5 um apart, so that a rail is fed at least every 15 um
# and straps of both nets cross every channel between two memories.
foreach offset [list [expr {$m9_pitch / 4}] [expr {$m9_pitch / 4 + $m9_pair_step}]] {
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$m9_pitch / 2 - $strap_width}] \
    -pitch $m9_pitch -offset $offset -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
pdngen

# VIA STACKS
# Stacks from the M9 straps down to the M2 rails and to the memories' M4 supply pins. The rows'
# pitch does not follow the reserved M6 tracks, so each stack rises from its rail or pin to M5,
# steps along M5 to the nearest free M6 track, and goes on up to M9 there. Its M7 column is a
# free M7 track inside the strap, midway between two reserved ones.
set m6_tracks [[$block findTrackGrid [$tech findLayer M6]] getGridY]
set m7_tracks [[$block findTrackGrid [$tech findLayer M7]] getGridX]
set row_origin [lindex $m6_tracks 0]
set row_pitch [expr {[lindex $m6_tracks 1] - $row_origin}]
set free_columns {}
for {set index [expr {$reserved_every / 2}]} {$index < [llength $m7_tracks]} {incr index $reserved_every} {
  lappend free_columns [lindex $m7_tracks $index]
}

# Vias of a stack by layer: from M2 or M4 up to M5, and from M5 up to M8 or M9
foreach {layer_name names} {M2 {VIA23 VIA34 VIA45} M4 {VIA45} M8 {VIA56 VIA67 VIA78} M9 {VIA56 VIA67 VIA78 VIA89}} {
  set stack_vias($layer_name) [lmap name $names {$tech findVia $name}]
}
set m5 [$tech findLayer M5]
set m5_half_width [expr {[$m5 getWidth] / 2}]

# Shapes of the grid by net and layer: {xMin yMin xMax yMax}
foreach net_name {VDD VSS} {
  foreach layer_name {M2 M8 M9} {
    set shapes($net_name,$layer_name) {}
  }
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name in {M2 M8 M9}} {
        lappend shapes($net_name,$layer_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Memory supply pins on M4, placed
foreach net_name {VDD VSS} {
  set shapes($net_name,M4) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach mterm [$master getMTerms] {
    set net_name [$mterm getName]
    if {$net_name ni {VDD VSS}} continue
    foreach mpin [$mterm getMPins] {
      foreach pin_box [$mpin getGeometry] {
        if {[[$pin_box getTechLayer] getName] ne "M4"} continue
        set x1 [$pin_box xMin]
        set x2 [$pin_box xMax]
        set y1 [$pin_box yMin]
        set y2 [$pin_box yMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        lappend shapes($net_name,M4) [list [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] \
                                          [expr {[$box xMin] + $x2}] [expr {[$box yMin] + $y2}]]
      }
    }
  }
}

# A stack's top, at height y, must keep clear of the other net's M8 straps, and either lie well
# inside one of its own (where it ends on M8) or keep clear of it too, since its M8 pad and cut
# would otherwise crowd the strap's edge and its M8 to M9 cuts.
proc clear_of_straps {net_name y} {
  upvar shapes shapes dbu dbu
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set keep [expr {round(0.15 * $dbu)}]
  set inside [expr {round(0.05 * $dbu)}]
  foreach strap $shapes($other,M8) {
    lassign $strap x1 y1 x2 y2
    if {$y > $y1 - $keep && $y < $y2 + $keep} {
      return 0
    }
  }
  foreach strap $shapes($net_name,M8) {
    lassign $strap x1 y1 x2 y2
    if {$y > $y1 - $keep && $y < $y2 + $keep && !($y > $y1 + $inside && $y < $y2 - $inside)} {
      return 0
    }
  }
  return 1
}

# The M6 track nearest to y that is neither reserved nor under the other net's M8 strap, and lies
# within the M9 strap (low to high)
proc free_row {net_name y low high} {
  upvar row_origin origin row_pitch pitch reserved_every every
  set index [expr {round(double($y - $origin) / $pitch)}]
  for {set step 0} {$step < 64} {incr step} {
    foreach candidate [list [expr {$index + $step}] [expr {$index - $step}]] {
      set row [expr {$origin + $candidate * $pitch}]
      if {$candidate % $every != 0 && $row > $low + 100 && $row < $high - 100
          && [uplevel 1 [list clear_of_straps $net_name $row]]} {
        return $row
      }
    }
  }
  error "no free M6 track near $y for $net_name"
}

# Patches that give each pad of a stack its layer's least area, as half sizes in um along x and y
foreach {layer_name half_x half_y} {M3 0.009 0.022 M4 0.048 0.012 M6 0.040 0.016 M7 0.016 0.040 M8 0.100 0.020} {
  set patches($layer_name) [list [$tech findLayer $layer_name] [expr {round($half_x * $dbu)}] [expr {round($half_y * $dbu)}]]
}
proc add_patch {swire layer_name x y} {
  upvar patches patches
  lassign $patches($layer_name) layer half_x half_y
  odb::dbSBox_create $swire $layer [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}] STRIPE
}

# Where a stack of the net already rises in this column within a few tracks, a new one joins it,
# since two cuts one track apart break the cut spacing.
proc settle_row {net_name x row} {
  upvar risen risen row_pitch pitch
  if {[dict exists $risen $net_name,$x]} {
    foreach used [dict get $risen $net_name,$x] {
      if {abs($used - $row) <= 3 * $pitch} {
        return $used
      }
    }
  }
  return $row
}

proc inside_own_strap {net_name y} {
  upvar shapes shapes dbu dbu
  set keep [expr {round(0.05 * $dbu)}]
  foreach strap $shapes($net_name,M8) {
    lassign $strap x1 y1 x2 y2
    if {$y > $y1 + $keep && $y < $y2 - $keep} {
      return 1
    }
  }
  return 0
}

# One stack at column x, from a rail or pin at y on layer bottom, over M5 to the free row, and up
# to M8 where that row lies in an M8 strap of the net, else to M9.
proc add_stack {swire net_name x y row bottom} {
  upvar stack_vias stack_vias m5 m5 m5_half_width half stack_count count risen risen
  set row [uplevel 1 [list settle_row $net_name $x $row]]
  foreach via $stack_vias($bottom) {
    odb::dbSBox_create $swire $via $x $y STRIPE
  }
  if {$bottom eq "M2"} {
    uplevel 1 [list add_patch $swire M3 $x $y]
    uplevel 1 [list add_patch $swire M4 $x $y]
  }
  set reach [expr {round(0.045 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  odb::dbSBox_create $swire $m5 [expr {$x - $half}] [expr {min($y, $row) - $reach}] \
    [expr {$x + $half}] [expr {max($y, $row) + $reach}] STRIPE
  incr count
  if {[dict exists $risen $net_name,$x] && $row in [dict get $risen $net_name,$x]} {
    return
  }
  dict lappend risen $net_name,$x $row
  foreach via $stack_vias(M8) {
    odb::dbSBox_create $swire $via $x $row STRIPE
  }
  uplevel 1 [list add_patch $swire M6 $x $row]
  uplevel 1 [list add_patch $swire M7 $x $row]
  if {![uplevel 1 [list inside_own_strap $net_name $row]]} {
    uplevel 1 [list add_patch $swire M8 $x $row]
    odb::dbSBox_create $swire [lindex $stack_vias(M9) end] $x $row STRIPE
  }
}

proc columns_within {x1 x2} {
  upvar free_columns free_columns
  set columns {}
  foreach column $free_columns {
    if {$column > $x1 + 100 && $column < $x2 - 100} {
      lappend columns $column
    }
  }
  return $columns
}

set stack_count 0
set risen {}
foreach net_name {VDD VSS} {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]

  # Rails and memory pins up to every M9 strap that crosses them
  foreach strap $shapes($net_name,M9) {
    lassign $strap strap_x1 strap_y1 strap_x2 strap_y2
    set columns [columns_within $strap_x1 $strap_x2]
    foreach bottom {M2 M4} {
      foreach target $shapes($net_name,$bottom) {
        lassign $target x1 y1 x2 y2
        set y [expr {($y1 + $y2) / 2}]
        set row [free_row $net_name $y $strap_y1 $strap_y2]
        foreach column $columns {
          if {$column - 100 > $x1 && $column + 100 < $x2} {
            add_stack $swire $net_name $column $y $row $bottom
          }
        }
      }
    }
  }

  # Memory pins also up to the M8 straps that lie over them, every few microns, since a narrow
  # memory can fall between two M9 straps of its net.
  foreach strap $shapes($net_name,M8) {
    lassign $strap strap_x1 strap_y1 strap_x2 strap_y2
    foreach target $shapes($net_name,M4) {
      lassign $target x1 y1 x2 y2
      set y [expr {($y1 + $y2) / 2}]
      if {$y < $strap_y1 || $y > $strap_y2} continue
      set row [free_row $net_name $y $strap_y1 $strap_y2]
      # The two nets take alternate columns, and none under an M9 strap, whose own stacks use
      # those columns, so that the steps of the two nets on M5 never meet.
      set columns {}
      foreach column [columns_within $x1 $x2] {
        set free 1
        foreach net_strap [concat $shapes(VDD,M9) $shapes(VSS,M9)] {
          if {$column > [lindex $net_strap 0] - 300 && $column < [lindex $net_strap 2] + 300} {
            set free 0
          }
        }
        if {$free} {
          lappend columns $column
        }
      }
      set first [expr {$net_name eq "VDD" ? 0 : $memory_stack_step}]
      for {set index $first} {$index < [llength $columns]} {incr index [expr {2 * $memory_stack_step}]} {
        add_stack $swire $net_name [lindex $columns $index] $y $row M4
      }
    }
  }
}
puts "via stacks: $stack_count"

# CHECKS
# The kit gives M8 and M9 no resistance, which the grid check needs.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
check_power_grid -net VDD -floorplanning -error_file $out_dir/VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $out_dir/VSS.rpt

write_db $out_dir/pdn.odb
