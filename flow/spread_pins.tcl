# Release 1.1's pins keep their edge, layer and order along the edge on this outline. A pin's
# distance from the edge's start grows with the edge's length and is put back on its layer's
# pin grid; pins on the north and east edges keep their depth from the die's edge.
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
lassign $release_die release_width release_height
set scale_x [expr {$die_width / $release_width}]
set scale_y [expr {$die_height / $release_height}]
if {$scale_x < 1.0 || $scale_y < 1.0} {
  error "the outline $die_width x $die_height is smaller than release 1.1's, so pins would merge"
}

proc on_grid {value scale pitch} {
  set residue [expr {$value - floor($value / $pitch) * $pitch}]
  expr {$residue + round(($value * $scale - $residue) / $pitch) * $pitch}
}

set source [open flow/settings/pins.tcl]
set moved 0
while {[gets $source line] >= 0} {
  if {![regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$} \
          $line -> name layer x y size_x size_y]} {
    continue
  }
  set pitch [expr {double([[$tech findLayer $layer] getPitch]) / $dbu}]
  if {$x < 1.0} {
    set y [on_grid $y $scale_y $pitch]
  } elseif {$x > $release_width - 1.0} {
    set x [expr {$die_width - ($release_width - $x)}]
    set y [on_grid $y $scale_y $pitch]
  } elseif {$y < 1.0} {
    set x [on_grid $x $scale_x $pitch]
  } else {
    set y [expr {$die_height - ($release_height - $y)}]
    set x [on_grid $x $scale_x $pitch]
  }
  place_pin -pin_name $name -layer $layer -location [list [format %.4f $x] [format %.4f $y]] \
    -pin_size [list $size_x $size_y]
  incr moved
}
close $source
if {$moved != [llength [$block getBTerms]]} {
  error "$moved of [llength [$block getBTerms]] pins placed from release 1.1's pins"
}
