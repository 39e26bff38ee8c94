set report [open $out_dir/channels.rpt w]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

# A channel lies between the two macros of a store that face each other.
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  if {[$inst getOrient] in {MY R180}} {
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      if {[[$other getMaster] getName] ne "fakeram7_64x256" || [$other getOrient] in {MY R180}} continue
      set other_box [$other getBBox]
      if {[$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax]
          && [$other_box xMin] - [$box xMax] < round(2 * $store_channel * $dbu)} {
        set north [expr {[$box yMin] > $middle}]
        set mouth [expr {$north ? [$box yMin] : [$box yMax]}]
        lappend channels [list [$box xMax] [$other_box xMin] $mouth $north]
      }
    }
  }
}

# Nets that leave each channel through its mouth, by layer, from the global route's guides,
# against the tracks that cross the mouth
puts $report [format "%-28s %6s %6s %6s %6s %6s %6s %8s" channel M2 M3 M4 M5 M6 M7 use]
foreach channel [lsort -index 0 -integer $channels] {
  lassign $channel x1 x2 mouth north
  set crossing {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMax] <= $x1 || [$box xMin] >= $x2} continue
      if {[$box yMin] < $mouth && [$box yMax] > $mouth} {
        dict set crossing [[$guide getLayer] getName] [$net getName] 1
      }
    }
  }
  # Tracks across the mouth on the vertical layers, less the reserved M7 tracks
  set capacity 0
  foreach layer_name {M3 M5 M7} {
    set layer [$tech findLayer $layer_name]
    set tracks [expr {($x2 - $x1) / double([$layer getPitch])}]
    if {$layer_name eq "M7"} {
      set tracks [expr {$tracks * 3 / 4}]
    }
    set capacity [expr {$capacity + $tracks}]
  }
  set counts {}
  set total 0
  foreach layer_name {M2 M3 M4 M5 M6 M7} {
    set count [expr {[dict exists $crossing $layer_name] ? [dict size [dict get $crossing $layer_name]] : 0}]
    lappend counts $count
    incr total $count
  }
  set name [format "%s x %.1f-%.1f" [expr {$north ? "north" : "south"}] [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}]]
  puts $report [format "%-28s %6d %6d %6d %6d %6d %6d %7.0f%%" $name {*}$counts [expr {100.0 * $total / $capacity}]]
}
puts $report "use: nets crossing the mouth over the M3, M5 and M7 tracks across it (M7 at three quarters)"
close $report
