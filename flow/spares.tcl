source flow/settings/spares.tcl

set db [ord::get_db]

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rows [$block getRows]

# Macro keep-outs, widened by the clearance
set keep_outs {}
set clearance [expr {round($spare_macro_clearance * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                       [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

proc spare_point_free {x y} {
  set core $::core
  set margin [expr {round($::spare_macro_clearance * $::dbu)}]
  if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin || $y < [$core yMin] + $margin || $y > [$core yMax] - $margin} {
    return 0
  }
  foreach box $::keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# The nearest point clear of the keep-outs, searched in widening squares of 1 um steps up to
# reach um away; an empty list where there is none
proc spare_free_point {x y reach} {
  set step [expr {round($::dbu)}]
  for {set ring 0} {$ring <= $reach} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      foreach dy [list -$ring $ring] {
        foreach {px py} [list [expr {$x + $dx * $step}] [expr {$y + $dy * $step}] [expr {$x + $dy * $step}] [expr {$y + $dx * $step}]] {
          if {[spare_point_free $px $py]} {
            return [list $px $py]
          }
        }
      }
    }
  }
  return {}
}

# CLUSTER POINTS
# A regular grid over the core, then extra points at the flops of each control unit
set points {}
set pitch [expr {round($spare_pitch * $dbu)}]
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    # A point on a macro's edge moves off it, so that the logic along the edge keeps its
    # cluster; one deep inside a macro is dropped.
    set point [spare_free_point $x $y [expr {int($spare_pitch / 4)}]]
    if {[llength $point]} {
      lappend points [concat grid $point]
    }
  }
}
foreach pattern $spare_units {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL" || ![string match $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    incr count
    incr sum_x $x
    incr sum_y $y
  }
  if {$count == 0} {
    error "no flops match the spare unit $pattern"
  }
  set unit [string trimright $pattern ".*"]
  for {set index 0} {$index < $spare_unit_clusters} {incr index} {
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count + (2 * $index - 1) * $pitch / 4}]
    set point [spare_free_point $x $y 100]
    if {![llength $point]} {
      error "no point clear of the macros near the flops of $unit"
    }
    lappend points [concat $unit $point]
  }
}

# The row under a point, for its orientation
proc spare_row {y} {
  foreach row $::rows {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  error "no row at y $y"
}

# CELLS
# Spares are laid out in a row from the cluster point, each tie cell ahead of the spares that it
# holds, at most spare_tie_fanout inputs to a tie. Gates and ties are dont_touch; flops are left
# free, since the tree builder stops on a dont_touch flop, and they have no clock net for it to
# follow.
set tie_master [$db findMaster $spare_tie]
set cluster 0
set spare_count [dict create]
set tie_count 0
set tie_nets {}
set spare_area 0
foreach point $points {
  lassign $point unit x y
  set row [spare_row $y]
  set y [[$row getBBox] yMin]
  set x [expr {$x - $pitch / 8}]
  set tie_net NULL
  set tie_load 0
  set ties 0
  foreach {kind count} $spare_cluster {
    set master [$db findMaster $kind]
    for {set index 0} {$index < $count} {incr index} {
      set name [format "spare_%03d_%s_%d" $cluster [lindex [split $kind _] 0] $index]
      set spare [odb::dbInst_create $block $master $name]
      set inputs {}
      foreach iterm [$spare getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
          lappend inputs $iterm
        }
      }
      if {$tie_net eq "NULL" || $tie_load + [llength $inputs] > $spare_tie_fanout} {
        set tie_name [format "spare_%03d_tie_%d" $cluster $ties]
        set tie [odb::dbInst_create $block $tie_master $tie_name]
        # The net may not share the cell's name, since a Verilog netlist holds both in one scope.
        set tie_net [odb::dbNet_create $block ${tie_name}_low]
        [$tie findITerm L] connect $tie_net
        $tie setDoNotTouch 1
        lappend tie_nets $tie_net
        $tie setOrient [$row getOrient]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr x [$tie_master getWidth]
        set tie_load 0
        incr ties
        incr tie_count
        set spare_area [expr {$spare_area + [$tie_master getWidth] * [$tie_master getHeight]}]
      }
      foreach iterm $inputs {
        $iterm connect $tie_net
      }
      incr tie_load [llength $inputs]
      if {[$master findMTerm CLK] eq "NULL"} {
        $spare setDoNotTouch 1
      }
      $spare setOrient [$row getOrient]
      $spare setLocation $x $y
      $spare setPlacementStatus PLACED
      incr x [$master getWidth]
      dict incr spare_count $kind
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    }
  }
  incr cluster
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# REPORT
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match "spare_*" [$inst getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set report [open $out_dir/spares.rpt w]
puts $report "clusters [llength $points] ([llength [lsearch -all -index 0 $points grid]] on the grid)"
dict for {kind count} $spare_count {
  puts $report "$kind $count"
}
puts $report "$spare_tie $tie_count"
puts $report [format "spare area %.1f um2, %.2f%% of %.1f um2 of standard cells" \
               [expr {$spare_area / $dbu / $dbu}] [expr {100.0 * $spare_area / $cell_area}] [expr {$cell_area / $dbu / $dbu}]]
close $report
