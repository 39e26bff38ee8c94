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
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] -extend_to_boundary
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
set m5_enclosure [expr {round(0.027 * $dbu)}]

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

# An M8 pad of the other net's strap at this height would short the stack.
proc clear_of_other_straps {net_name y} {
  upvar shapes shapes dbu dbu
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set keep [expr {round(0.08 * $dbu)}]
  foreach strap $shapes($other,M8) {
    lassign $strap x1 y1 x2 y2
    if {$y > $y1 - $keep && $y < $y2 + $keep} {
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
          && [uplevel 1 [list clear_of_other_straps $net_name $row]]} {
        return $row
      }
    }
  }
  error "no free M6 track near $y for $net_name"
}

# One stack at column x, from a rail or pin at y on layer bottom, over M5 to the free row, up to layer top
proc add_stack {swire x y row bottom top} {
  upvar stack_vias stack_vias m5 m5 m5_half_width half m5_enclosure enclosure stack_count count
  foreach via $stack_vias($bottom) {
    odb::dbSBox_create $swire $via $x $y STRIPE
  }
  odb::dbSBox_create $swire $m5 [expr {$x - $half}] [expr {min($y, $row) - $enclosure}] \
    [expr {$x + $half}] [expr {max($y, $row) + $enclosure}] STRIPE
  foreach via $stack_vias($top) {
    odb::dbSBox_create $swire $via $x $row STRIPE
  }
  incr count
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
            add_stack $swire $column $y $row $bottom M9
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
      set columns [columns_within $x1 $x2]
      for {set index 0} {$index < [llength $columns]} {incr index $memory_stack_step} {
        add_stack $swire [lindex $columns $index] $y $row M4 M8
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
