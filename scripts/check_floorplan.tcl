source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/rules.tcl
source flow/settings/scan.tcl
source flow/settings/place.tcl
# CHECK_DB names another database than the global placement's.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/global_place/global_place.odb"}]
read_db $database
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {text} {
  upvar #0 failures failures
  lappend failures $text
  puts "FAIL $text"
}
proc um {value} {
  upvar #0 dbu dbu
  expr {double($value) / $dbu}
}
set tolerance [expr {round(0.05 * $dbu)}]

# OUTLINE
set core [$block getCoreArea]
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio - $aspect) > 0.01 * $aspect} {
  fail "core aspect [format %.3f $ratio], target $aspect"
}

# MEMORIES
# Inside the core, clear of each other, frame stores flush with the west edge and with the
# north (FS0, FS1) or south (FS2, FS3) edge, the two macros of a store facing each other across
# the channel, record FIFO and histogram flush with the east edge in the north-east.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] is not inside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

set stores {}
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256" && [regexp $store_name_pattern $name -> number]} {
    dict set stores [expr {$number / 2}] [expr {$number % 2}] $inst
  } elseif {$master eq "fakeram_256x128"} {
    set record_fifo $inst
  } elseif {$master eq "fakeram7_256x32"} {
    set histogram $inst
  }
}
if {[dict size $stores] != 4} {
  fail "found [dict size $stores] frame stores, not four"
}
dict for {store halves} $stores {
  set west [dict get $halves 0]
  set east [dict get $halves 1]
  set north [expr {$store < 2}]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  # A macro's pins are on its left edge, so they face east when it is mirrored about the y axis.
  set expected [expr {$north ? {MY R0} : {R180 MX}}]
  if {[list [$west getOrient] [$east getOrient]] ne $expected} {
    fail "FS$store orientations [$west getOrient] [$east getOrient], expected $expected"
  }
  set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  if {abs($channel - $store_channel) > 0.5} {
    fail "FS$store channel [format %.2f $channel] um, target $store_channel"
  }
  foreach inst [list $west $east] {
    set box [$inst getBBox]
    if {$north && abs([$box yMax] - [$core yMax]) > $tolerance} {
      fail "FS$store [$inst getName] is not flush with the north edge"
    }
    if {!$north && abs([$box yMin] - [$core yMin]) > $tolerance} {
      fail "FS$store [$inst getName] is not flush with the south edge"
    }
  }
  if {$store % 2 == 0 && abs([$west_box xMin] - [$core xMin]) > $tolerance} {
    fail "FS$store is not flush with the west edge"
  }
}
foreach inst [list $record_fifo $histogram] {
  set box [$inst getBBox]
  if {abs([$box xMax] - [$core xMax]) > $tolerance || [$inst getOrient] ne "R0"} {
    fail "[$inst getName] is not flush with the east edge with its pins facing west"
  }
}
if {abs([[$record_fifo getBBox] yMax] - [$core yMax]) > $tolerance} {
  fail "the record FIFO is not in the north-east corner"
}
if {abs([[$histogram getBBox] yMax] - [[$record_fifo getBBox] yMin]) > $tolerance} {
  fail "the histogram is not right below the record FIFO"
}

# KEEP-OUTS
# No row within the halo of a memory, and no placed cell over a memory or its halo.
set halo [expr {round($macro_halo * $dbu) - $tolerance}]
foreach inst $macros {
  set box [$inst getBBox]
  set rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax]
        && [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      incr rows
    }
  }
  if {$rows} {
    fail "$rows rows lie within the halo of [$inst getName]"
  }
}
# Cells are checked once legalized: a global placement still lets them overlap.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set legal 1
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  if {($x - [$core xMin]) % $site_width != 0} {
    set legal 0
  }
  foreach macro $macros {
    set box [$macro getBBox]
    if {$x + [[$inst getMaster] getWidth] > [$box xMin] - $halo && $x < [$box xMax] + $halo
        && $y + [[$inst getMaster] getHeight] > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      incr intruders
    }
  }
}
if {!$legal} {
  puts "note: the placement is not legalized yet, so cells are not held to the keep-outs"
} elseif {$intruders} {
  fail "$intruders cells stand on a memory or its halo"
}

# PINS
# Edge of each interface, pin layers, and the core clock at the middle of the south edge
set die [$block getDieArea]
set sides {
  west  {clk_lane rst_lane_n lane_valid lane_sof lane_data*}
  east  {pay_* rec_*}
  north {clk_ring rst_ring_n ring_*}
  south {clk_core rst_core_n scan_en scan_in* scan_out*}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    fail "port $name has no interface edge"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set on [dict create \
        west  [expr {[$box xMin] == [$die xMin]}] \
        east  [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}] \
        north [expr {[$box yMax] == [$die yMax]}]]
      if {![dict get $on $side]} {
        fail "port $name is not on the $side edge"
      }
      if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} {
        fail "port $name is on $layer"
      }
      if {$name eq "clk_core"} {
        set middle [expr {([$die xMin] + [$die xMax]) / 2}]
        if {abs(([$box xMin] + [$box xMax]) / 2 - $middle) > 0.01 * [$die dx]} {
          fail "clk_core is not at the middle of the south edge"
        }
      }
    }
  }
}

# RESERVED TRACKS AND LAYERS
# Every fourth M6 and M7 track carries an obstruction, and no supply shape lies on one.
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set expected [expr {([llength $tracks] + $reserved_every - 1) / $reserved_every}]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set centers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend centers [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set centers [lsort -integer $centers]
  if {[llength $centers] != $expected} {
    fail "[llength $centers] reserved $layer_name tracks, expected $expected"
  }
  # A shape keeps the layer's spacing from the reserved track's wire.
  set margin [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  foreach net_name {VDD VSS} {
    set hits 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        set boxes {}
        if {[$shape isVia]} {
          foreach via_box [$shape getViaBoxes] {
            if {[$via_box getTechLayer] eq $layer} {
              lappend boxes $via_box
            }
          }
        } elseif {[$shape getTechLayer] eq $layer} {
          lappend boxes $shape
        }
        foreach box $boxes {
          set low [expr {$horizontal ? [$box yMin] : [$box xMin]}]
          set high [expr {$horizontal ? [$box yMax] : [$box xMax]}]
          set index [lsearch -integer -sorted -bisect $centers [expr {$high + $margin - 1}]]
          if {$index >= 0 && [lindex $centers $index] > $low - $margin} {
            incr hits
          }
        }
      }
    }
    if {$hits} {
      fail "$hits $net_name shapes on $layer_name lie on or beside a reserved track"
    }
  }
}
# Between the rails and the M8 straps a supply has only the pads and steps of its stacks.
set longest [expr {round(1.5 * $dbu)}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer_name [[$shape getTechLayer] getName]
      if {$layer_name in {M3 M4 M5 M6 M7} && max([$shape getDX], [$shape getDY]) > $longest} {
        fail "$net_name has a strap on $layer_name"
        break
      }
    }
  }
}
set top_signal [lindex [split $signal_layers -] end]
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      fail "net [$net getName] is routed above $top_signal"
      break
    }
  }
}

# SCAN CHAINS
# Sixteen chains from scan_in to scan_out, each in one clock domain and of the lengths planned,
# balanced within its domain, together holding every scan flop once, none ending on a
# synchronizer's first stage.
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
# The next scan flop (by its SI pin) or scan output port behind a net, through buffers
proc next_scan_stage {net} {
  set frontier [list $net]
  set seen {}
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach current $frontier {
      if {[dict exists $seen [$current getName]]} continue
      dict set seen [$current getName] 1
      foreach iterm [$current getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop [$iterm getInst]]
        }
      }
      foreach bterm [$current getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
          return [list port $current]
        }
      }
      foreach iterm [$current getITerms] {
        set cell [$iterm getInst]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A" && [$cell findITerm Y] ne "NULL"} {
          set out [[$cell findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
    }
    set frontier $next
  }
  return {none {}}
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set lengths {}
dict for {clock chains} $scan_chains {
  foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    # Each step goes to the next scan input, through the port, repair and hold buffers that
    # layout puts on the way, or to the chain's output port.
    for {set step 0} {$step < 100000} {incr step} {
      lassign [next_scan_stage $net] kind found
      if {$kind eq "flop"} {
        set last $found
        if {[clock_source [[$last findITerm CLK] getNet]] ne $clock} {
          fail "chain $chain leaves $clock at [$last getName]"
        }
        incr length
        set net [[$last findITerm QN] getNet]
      } else {
        if {$kind eq "port"} {
          set net $found
        }
        break
      }
    }
    set ends [lmap bterm [$net getBTerms] {$bterm getName}]
    if {"scan_out\[$chain\]" ni $ends} {
      fail "chain $chain does not end at scan_out\[$chain\] ($ends)"
    }
    if {$last ne "" && [string match $synchronizer_first_stage [$last getName]]} {
      fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    dict lappend lengths $clock $length
    incr chained $length
    puts "chain $chain $clock $length"
  }
}
if {$chained != $scan_flops} {
  fail "$chained flops in chains, $scan_flops scan flops in the design"
}
dict for {clock counts} $lengths {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    fail "chains of $clock are not balanced: $counts"
  }
}

if {[llength $failures]} {
  error "[llength $failures] floorplan or scan targets missed"
}
puts "floorplan and scan targets: pass"
