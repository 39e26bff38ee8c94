source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl
set out_dir $build/floorplan
file mkdir $out_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $libs(slow) $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist
link_design $top

# CORE SIZE
# The core is sized so that the cells after scan swap, clock tree and repair, the taps and the
# memories fill the target utilization. The scan growth is counted flop by flop from the twins.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
  upvar dbu dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  foreach {plain scan} $scan_pairs {
    if {[string match ${plain}_* [$master getName]]} {
      set twin [$db findMaster [string map [list $plain $scan] [$master getName]]]
      set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
      incr flops
    }
  }
}

foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} break
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set tap_area [master_area [$db findMaster $tap_master]]
set final_cell_area [expr {($cell_area + $scan_growth) * (1 + $layout_growth)}]

# Taps depend on the outline, so size twice.
set tap_estimate 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($final_cell_area + $tap_estimate + $macro_area) / $utilization}]
  set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
  set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]
  set rows [expr {round($core_height / $row_height)}]
  set tap_estimate [expr {$rows * (ceil($core_width / $tap_distance) + 2) * $tap_area}]
}

# The outline is frozen with the RTL: the sizing above is reported, and the frozen core is used.
set sized_width $core_width
set sized_height $core_height
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
}

set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

set report [open $out_dir/floorplan.rpt w]
puts $report [format "synthesized cell area  %10.1f um2" $cell_area]
puts $report [format "flops swapped to scan  %10d" $flops]
puts $report [format "scan growth            %10.1f um2" $scan_growth]
puts $report [format "layout growth          %10.1f %%" [expr {100 * $layout_growth}]]
puts $report [format "final cell estimate    %10.1f um2" $final_cell_area]
puts $report [format "tap estimate           %10.1f um2" $tap_estimate]
puts $report [format "macro area             %10.1f um2" $macro_area]
puts $report [format "core sized             %10.3f x %.3f um" $sized_width $sized_height]
puts $report [format "core                   %10.3f x %.3f um (%.1f um2)" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "die                    %10.3f x %.3f um" [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]]

# MACROS
# Frame stores: FS0 and FS1 in the north bank, FS2 and FS3 in the south bank, both flush with
# the west edge. The two macros of a store face each other across a channel, so that their
# left-edge pins escape into it; the stores of a bank stand back to back.
set stores {}
set record_fifo ""
set histogram ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_64x256"} {
    if {![regexp $store_name_pattern [string map {\\ ""} $name] -> number]} {
      error "frame-store macro $name does not show its number"
    }
    dict set stores [expr {$number / 2}] [expr {$number % 2}] $name
  } elseif {$master eq "fakeram_256x128"} {
    set record_fifo $name
  } elseif {$master eq "fakeram7_256x32"} {
    set histogram $name
  }
}
if {[dict size $stores] != 4 || $record_fifo eq "" || $histogram eq ""} {
  error "expected four frame stores, a record FIFO and a histogram macro: $stores $record_fifo $histogram"
}

# place_macro puts a macro's pins on the M4 tracks, which can push its edge a few nanometres
# past the core's; such a macro is moved back inside by one M4 pitch.
set m4_pitch [[$db getTech] findLayer M4]
set m4_pitch [$m4_pitch getPitch]
proc place_inside {name location orient} {
  upvar block block m4_pitch pitch
  lassign $location x y
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set core [$block getCoreArea]
  set box [[$block findInst $name] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  [$block findInst $name] setPlacementStatus PLACED
  if {[$box yMax] > [$core yMax]} {
    place_macro -macro_name $name -location [list $x [expr {$y - double($pitch) / $dbu}]] -orientation $orient
  } elseif {[$box yMin] < [$core yMin]} {
    place_macro -macro_name $name -location [list $x [expr {$y + double($pitch) / $dbu}]] -orientation $orient
  }
}

set store_master [$db findMaster fakeram7_64x256]
set store_width [expr {double([$store_master getWidth]) / $dbu}]
set store_height [expr {double([$store_master getHeight]) / $dbu}]
set store_pitch [expr {2 * $store_width + $store_channel}]
set bank_width [expr {2 * $store_pitch}]

# Store order along a bank, west to east, with the orientation of each half:
# the west macro is mirrored so that its pins face east into the channel.
# The south bank is also mirrored top to bottom, so that the read data pins lie at the channel's mouth.
set north_y [expr {$core_uy - $store_height}]
set south_y $core_ly
foreach {store y west_orient east_orient} [list 0 $north_y MY R0 1 $north_y MY R0 2 $south_y R180 MX 3 $south_y R180 MX] {
  set x [expr {$core_lx + ($store % 2) * $store_pitch}]
  place_inside [dict get $stores $store 0] [list $x $y] $west_orient
  place_inside [dict get $stores $store 1] [list [expr {$x + $store_width + $store_channel}] $y] $east_orient
}

# Record FIFO in the north-east corner and the histogram right below it, both flush with the
# east edge and with their pins facing west, so that the east edge below them keeps room for
# the payload and record pins.
set fifo_master [$db findMaster fakeram_256x128]
set fifo_width [expr {double([$fifo_master getWidth]) / $dbu}]
set fifo_height [expr {double([$fifo_master getHeight]) / $dbu}]
set fifo_x [expr {$core_ux - $fifo_width}]
set fifo_y [expr {$core_uy - $fifo_height}]
place_inside $record_fifo [list $fifo_x $fifo_y] R0

set histogram_master [$db findMaster fakeram7_256x32]
set histogram_width [expr {double([$histogram_master getWidth]) / $dbu}]
set histogram_height [expr {double([$histogram_master getHeight]) / $dbu}]
set histogram_y [expr {double([[[$block findInst $record_fifo] getBBox] yMin]) / $dbu - $histogram_height}]
place_inside $histogram [list [expr {$core_ux - $histogram_width}] $histogram_y] R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts $report [format "macro %-60s %-5s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}

# TAPS
# Rows are cut around the macros with a halo; macros sit flush with the core edges, so no
# narrow row is left without a tap.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
set bank_east [expr {$core_lx + $bank_width}]
set pin_edge_gap 4.0

# Lane input on the west edge, between the banks
set_io_pin_constraint -pin_names [get_ports {clk_lane rst_lane_n lane_valid lane_sof lane_data[*]}] \
  -region left:[expr {$core_ly + $store_height + $pin_edge_gap}]-[expr {$north_y - $pin_edge_gap}]

# Payload and records on the east edge, below the histogram
set east_ports [get_ports {pay_valid pay_sof pay_eof pay_fail pay_data[*] rec_valid rec_ready rec_data[*]}]
set_io_pin_constraint -pin_names $east_ports -region right:[expr {$core_ly + $pin_edge_gap}]-[expr {$histogram_y - $pin_edge_gap}]

# Ring on the north edge, between the north bank and the record FIFO
set_io_pin_constraint -pin_names [get_ports {clk_ring rst_ring_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}] \
  -region top:[expr {$bank_east + $pin_edge_gap}]-[expr {$fifo_x - $pin_edge_gap}]

# Core reset and scan on the south edge, east of the south bank; the core clock at the middle
set_io_pin_constraint -pin_names [get_ports {rst_core_n scan_en scan_in[*] scan_out[*]}] \
  -region bottom:[expr {$bank_east + $pin_edge_gap}]-[expr {$core_ux - $pin_edge_gap}]
place_pin -pin_name clk_core -layer $pin_layer_vertical \
  -location [list [expr {($core_lx + $core_ux) / 2}] 0] -force_to_die_boundary

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# The pins are frozen at release 1.0, where the regions above placed them. The order that
# place_pins picks within a region follows the netlist, so every pin is then put back where
# release 1.0 has it (the 18-iteration grade: in that order along each edge).
source $pin_file

close $report
write_db $out_dir/floorplan.odb
