source flow/settings/common.tcl
source flow/settings/rules.tcl
set out_dir $build/rules
file mkdir $out_dir

read_db $build/floorplan/floorplan.odb
foreach lib $libs(slow) {
  read_liberty $lib
}
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# RESERVED TRACKS
# Every fourth preferred-direction track of M6 and M7, counted from the first track of the
# block's grid, is kept for the chip's lane buses. An obstruction of the layer's wire width over
# each such track, across the whole die, keeps signal wires, pins and power vias off it.
set reserved [open $out_dir/reserved_tracks.txt w]
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set half_width [expr {[$layer getWidth] / 2}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set count 0
  for {set index 0} {$index < [llength $tracks]} {incr index $reserved_every} {
    set track [lindex $tracks $index]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$track - $half_width}] [$die xMax] [expr {$track + $half_width}]
    } else {
      odb::dbObstruction_create $block $layer [expr {$track - $half_width}] [$die yMin] [expr {$track + $half_width}] [$die yMax]
    }
    puts $reserved "$layer_name [expr {double($track) / $dbu}]"
    incr count
  }
  puts "reserved $count of [llength $tracks] $layer_name tracks"
}
close $reserved

# PADDING
# Cells with five or more signal pins, and every sequential cell (flops, latches, clock gates),
# get one site on each side.
set padded {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signal_pins
      }
    }
    set lib_cell [get_lib_cells -quiet */[$master getName]]
    set sequential [expr {$lib_cell ne "" && [get_property $lib_cell is_sequential]}]
    if {$signal_pins >= $padding_min_signal_pins || $sequential} {
      lappend padded [$master getName]
    }
  }
}
set padding [open $out_dir/padding.tcl w]
puts $padding "set_placement_padding -masters {$padded} -left $padding_sites -right $padding_sites"
close $padding
puts "padding on [llength $padded] masters"

# CLOCK TRUNK LAYERS
# The global router keeps non-leaf clock nets, from the root to the last buffer before the
# flops, to the clock layer range; leaf nets take the signal layers.
set clock [open $out_dir/clock_layers.tcl w]
puts $clock "set_routing_layers -clock [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]"
close $clock

write_db $out_dir/rules.odb
