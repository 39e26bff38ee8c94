source flow/settings/common.tcl
source flow/settings/rules.tcl
source flow/settings/views.tcl
# HANDOFF names another folder of views, such as a copy with a planted fault.
set handoff [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "$handoff_dir"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$handoff_run/check_views.rpt"}]
file mkdir [file dirname $report_file]
set report [open $report_file w]
set failures {}
proc fail {text} {
  upvar #0 failures failures report report
  lappend failures $text
  puts $report "FAIL $text"
  puts "FAIL $text"
}
proc note {text} {
  upvar #0 report report
  puts $report $text
  puts $text
}
proc read_text {path} {
  if {![file exists $path]} {
    fail "missing $path"
    return ""
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# PORTS OF THE INTERFACE
# Name, direction, width, clock and edge of every port, from the port table of the interface
# document
set interface [read_text doc/interface.rst]
regexp {\nPorts\n-+\n(.*?)\nLane input\n} $interface -> port_table
set ports {}
foreach {whole name direction width clock edge} [regexp -all -inline \
    {\* - ``(\w+)``\n\s+- (\w+)\n\s+- (\d+)\n\s+- ([^\n]+)\n\s+- (\w+)} $port_table] {
  dict set ports $name [list $direction $width $clock $edge]
}
if {[dict size $ports] < 20} {
  fail "only [dict size $ports] ports read from the interface document"
}
# Port bits: name or name[index]
set bits {}
dict for {name fields} $ports {
  lassign $fields direction width clock edge
  if {$width == 1} {
    dict set bits $name $name
  } else {
    for {set index 0} {$index < $width} {incr index} {
      dict set bits "$name\[$index\]" $name
    }
  }
}
note "interface: [dict size $ports] ports, [dict size $bits] bits"

# ABSTRACT
read_lef $tech_lef
read_lef $handoff/$top.lef
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $top]
if {$master eq "NULL"} {
  fail "the abstract has no macro $top"
  error [join $failures "; "]
}
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# Size against the die of the routed block
set def [open $final_dir/$top.def]
set die ""
while {[gets $def line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
    set die [list $x1 $y1 $x2 $y2]
    break
  }
}
close $def
lassign $die x1 y1 x2 y2
set def_dbu 1000
note [format "abstract: %.3f x %.3f um, die of the routed block %.3f x %.3f um" \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
  [expr {double($x2 - $x1) / $def_dbu}] [expr {double($y2 - $y1) / $def_dbu}]]
if {$die eq "" || abs(double($width) / $dbu - double($x2 - $x1) / $def_dbu) > 0.001
    || abs(double($height) / $dbu - double($y2 - $y1) / $def_dbu) > 0.001} {
  fail "abstract size differs from the die of the routed block"
}
if {[$master getType] ne "BLOCK"} {
  fail "abstract class is [$master getType], not BLOCK"
}

# Every port bit with the edge of its interface
set edge_counts {}
set lef_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    note "supply pin $name on [dict keys $layers]"
    if {$supply_pin_layer ni [dict keys $layers]} {
      fail "supply pin $name has no shape on $supply_pin_layer"
    }
    continue
  }
  lappend lef_pins $name
  if {![dict exists $bits $name]} {
    fail "abstract pin $name is not in the interface"
    continue
  }
  set expected [lindex [dict get $ports [dict get $bits $name]] 3]
  set edges {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] <= 0} {dict set edges west 1}
      if {[$box xMax] >= $width} {dict set edges east 1}
      if {[$box yMin] <= 0} {dict set edges south 1}
      if {[$box yMax] >= $height} {dict set edges north 1}
    }
  }
  if {[dict keys $edges] ne $expected} {
    fail "pin $name is on [expr {[dict size $edges] ? [dict keys $edges] : "no edge"}], the interface gives $expected"
  }
  dict incr edge_counts $expected
}
foreach name [dict keys $bits] {
  if {$name ni $lef_pins} {
    fail "port $name is missing from the abstract"
  }
}
note "abstract pins by edge: $edge_counts"

# The reserved tracks stay open: no obstruction of their layer over the track's wire
set reserved {}
foreach line [split [read_text $build/rules/reserved_tracks.txt] "\n"] {
  if {[llength $line] == 2} {
    dict lappend reserved [lindex $line 0] [expr {round([lindex $line 1] * $dbu)}]
  }
}
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set half [expr {[$layer getWidth] / 2}]
  set spans {}
  set covered 0.0
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne $layer} continue
    lappend spans [expr {$horizontal ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
    set covered [expr {$covered + double([$box dx]) * [$box dy]}]
  }
  set spans [lsort -integer -index 0 $spans]
  set tracks [expr {[dict exists $reserved $layer_name] ? [dict get $reserved $layer_name] : {}}]
  if {![llength $tracks]} {
    fail "no reserved $layer_name tracks listed"
  }
  set blocked 0
  foreach track $tracks {
    foreach span $spans {
      lassign $span low high
      if {$low >= $track + $half} break
      if {$high > $track - $half} {
        incr blocked
        break
      }
    }
  }
  set share [expr {100.0 * $covered / (double($width) * $height)}]
  note [format "%s: %d reserved tracks, %d under an obstruction; obstruction covers %.1f%% of the block" \
    $layer_name [llength $tracks] $blocked $share]
  if {$blocked} {
    fail "$blocked reserved $layer_name tracks are obstructed in the abstract"
  }
  if {$share < 50} {
    fail "$layer_name is left open over the block ([format %.1f $share]% obstructed)"
  }
}

# Lower signal layers closed over the block: a point every 2 um inside the die, 1 um from its
# edges, lies under an obstruction, and no obstruction touches a signal pin of its layer.
set step [expr {2 * $dbu}]
set margin [expr {1 * $dbu}]
foreach layer_name $closed_layers {
  set layer [$tech findLayer $layer_name]
  set boxes {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set open ""
  for {set x $margin} {$x <= $width - $margin && $open eq ""} {incr x $step} {
    for {set y $margin} {$y <= $height - $margin} {incr y $step} {
      set covered 0
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        set open [format "%.3f %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        break
      }
    }
  }
  set touched 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach pin [$mpin getGeometry] {
        if {[$pin getTechLayer] ne $layer} continue
        foreach box $boxes {
          lassign $box x1 y1 x2 y2
          if {$x1 < [$pin xMax] && $x2 > [$pin xMin] && $y1 < [$pin yMax] && $y2 > [$pin yMin]} {
            incr touched
            break
          }
        }
      }
    }
  }
  note "$layer_name: [llength $boxes] obstructions, [expr {$open eq "" ? "closed" : "open at $open um"}], $touched pins under an obstruction"
  if {$open ne ""} {
    fail "$layer_name is open over the block at $open um"
  }
  if {$touched} {
    fail "$touched $layer_name pins lie under an obstruction"
  }
}

# TIMING MODELS
# Periods of the functional mode, for plausibility
set functional [read_text constraints/func.sdc]
foreach {clock variable} {clk_core core_period clk_lane lane_period clk_ring ring_period} {
  if {![regexp "set $variable (\[0-9.\]+)" $functional -> period]} {
    fail "no $variable in the functional constraints"
    set period 0
  }
  set periods($clock) $period
}

# Value of a table at the first row (no input slew) and the given load, by linear interpolation
proc table_value {templates template values load} {
  set row [lindex $values 0]
  lassign [dict get $templates $template] variable loads
  if {[llength $loads] == 0} {
    return [lindex $row 0]
  }
  if {$load <= [lindex $loads 0]} {
    return [lindex $row 0]
  }
  for {set index 1} {$index < [llength $loads]} {incr index} {
    set upper [lindex $loads $index]
    if {$load <= $upper} {
      set lower [lindex $loads [expr {$index - 1}]]
      set a [lindex $row [expr {$index - 1}]]
      set b [lindex $row $index]
      return [expr {$a + ($b - $a) * ($load - $lower) / ($upper - $lower)}]
    }
  }
  return [lindex $row end]
}

# Pins, arcs and tables of one model: pins {name direction}, arcs {pin {type related late cell_rise cell_fall}}
proc read_model {text} {
  set templates {}
  foreach {whole name body} [regexp -all -inline {lu_table_template\((\w+)\) \{([^\}]*)\}} $text] {
    set loads {}
    set variables [regexp -all -inline {variable_\d : (\w+);} $body]
    set indices [regexp -all -inline {index_\d\("([^"]*)"\)} $body]
    set position [lsearch [lmap {w v} $variables {set v}] total_output_net_capacitance]
    if {$position >= 0} {
      set loads [split [lindex $indices [expr {2 * $position + 1}]] ,]
    }
    dict set templates $name [list [lindex $variables 1] $loads]
  }
  set pins {}
  set arcs {}
  set pin ""
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s+pin\("([^"]+)"\)} $line -> pin]} {
      set group ""
      continue
    }
    if {[regexp {^\s+bus\(} $line]} {
      set pin ""
      continue
    }
    if {$pin eq ""} continue
    if {[regexp {^\s+direction : (\w+);} $line -> direction] && $group eq ""} {
      dict set pins $pin $direction
    } elseif {[regexp {^\s+timing\(\)} $line]} {
      set group [dict create type "" related "" late 1 tables {}]
    } elseif {$group ne "" && [regexp {^\s+related_pin : "([^"]+)";} $line -> related]} {
      dict set group related $related
    } elseif {$group ne "" && [regexp {^\s+timing_type : (\w+);} $line -> type]} {
      dict set group type $type
      dict lappend arcs $pin $group
    } elseif {$group ne "" && [regexp {^\s+sdf_cond} $line]} {
      # The early arc of a pair carries the condition.
      set arcs_of_pin [dict get $arcs $pin]
      dict set group late 0
      dict set arcs $pin [lreplace $arcs_of_pin end end $group]
    } elseif {$group ne "" && [regexp {^\s+(cell_rise|cell_fall)\((\w+)\)} $line -> table template]} {
      set current [list $table $template]
    } elseif {$group ne "" && [regexp {^\s+values\((.*)$} $line -> values] && [info exists current]} {
      set rows [regexp -all -inline {"[^"]*"} $values]
      set first [split [string trim [lindex $rows 0] \"] ,]
      dict set group tables [lindex $current 0] [list [lindex $current 1] [list $first]]
      set arcs_of_pin [dict get $arcs $pin]
      dict set arcs $pin [lreplace $arcs_of_pin end end $group]
      unset current
    }
  }
  return [list $templates $pins $arcs]
}

set delays {}
set latencies {}
set early_latencies {}
foreach corner {slow typical fast} {
  set tag $corner_tag($corner)
  set path $handoff/lib/${top}_$tag.lib
  set text [read_text $path]
  if {$text eq ""} continue
  if {![regexp {nom_voltage : ([0-9.]+);} $text -> voltage] || ![regexp {nom_temperature : ([-0-9.]+);} $text -> temperature]} {
    fail "$path gives no voltage or temperature"
  }
  note "model $tag: [file size $path] bytes, $voltage V, $temperature C"
  lassign [read_model $text] templates pins arcs

  # Every port bit, with the direction of the interface
  foreach name [dict keys $bits] {
    if {![dict exists $pins $name]} {
      fail "$tag model has no pin $name"
      continue
    }
    set expected [expr {[lindex [dict get $ports [dict get $bits $name]] 0] eq "in" ? "input" : "output"}]
    if {[dict get $pins $name] ne $expected} {
      fail "$tag model pin $name is [dict get $pins $name], the interface gives $expected"
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $bits $name]} {
      fail "$tag model pin $name is not in the interface"
    }
  }

  # Clock-to-output of every output at 4 fF, late arcs, the later of rise and fall
  foreach name [dict keys $bits] {
    if {![dict exists $pins $name]} continue
    lassign [dict get $ports [dict get $bits $name]] direction width clock edge
    set found {}
    if {[dict exists $arcs $name]} {
      foreach arc [dict get $arcs $name] {
        if {[dict get $arc type] eq "rising_edge" && [dict get $arc late]} {
          set value 0
          dict for {table entry} [dict get $arc tables] {
            lassign $entry template values
            set value [expr {max($value, [table_value $templates $template $values $port_load])}]
          }
          lappend found [dict get $arc related] $value
        } elseif {[dict get $arc type] eq "max_clock_tree_path"} {
          lassign [dict get [dict get $arc tables] cell_rise] template values
          dict set latencies $name $tag [lindex $values 0 0]
        } elseif {[dict get $arc type] eq "min_clock_tree_path"} {
          lassign [dict get [dict get $arc tables] cell_rise] template values
          dict set early_latencies $name $tag [lindex $values 0 0]
        } elseif {[dict get $arc type] eq "setup_rising"} {
          lappend found [dict get $arc related] setup
        }
      }
    }
    if {$direction eq "out"} {
      set outputs [lmap {related value} $found {if {$value eq "setup"} continue; list $related $value}]
      if {[llength $outputs] != 1} {
        fail "$tag model output $name has [llength $outputs] late clock-to-output arcs"
        continue
      }
      lassign [lindex $outputs 0] related value
      if {$clock ne "per chain" && $related ne $clock} {
        fail "$tag model output $name is timed from $related, the interface gives $clock"
      }
      if {$value <= 0 || $value >= $periods($related)} {
        fail [format "%s model output %s has a clock-to-output of %.1f ps" $tag $name $value]
      }
      dict set delays $name $tag $value
      dict set delays $name clock $related
    } elseif {$clock ni [list "\\-" async] && $name ne "scan_en"} {
      if {"setup" ni $found} {
        fail "$tag model input $name has no setup arc"
      }
    }
  }
}

# Corners in order: every output and clock latency fastest at FF and slowest at SS
set by_clock {}
dict for {name entry} $delays {
  if {![dict exists $entry ss] || ![dict exists $entry tt] || ![dict exists $entry ff]} continue
  if {!([dict get $entry ff] < [dict get $entry tt] && [dict get $entry tt] < [dict get $entry ss])} {
    fail [format "output %s clock-to-output not ordered by corner: ff %.1f, tt %.1f, ss %.1f ps" \
      $name [dict get $entry ff] [dict get $entry tt] [dict get $entry ss]]
  }
  set group [dict get $entry clock]
  if {[string match scan_out* $name]} {
    set group "$group scan"
  }
  foreach tag {ss tt ff} {
    dict lappend by_clock $group,$tag [dict get $entry $tag]
  }
}
note "clock-to-output at $port_load fF and no clock slew, late arcs (ps):"
note [format "  %-22s %16s %16s %16s" outputs ss tt ff]
foreach group [lsort -unique [lmap key [dict keys $by_clock] {lindex [split $key ,] 0}]] {
  set cells {}
  foreach tag {ss tt ff} {
    set values [dict get $by_clock $group,$tag]
    lappend cells [format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  note [format "  %-22s %16s %16s %16s" $group {*}$cells]
}
note "clock latency, minimum to maximum clock tree path, rising edge, no clock slew (ps):"
note [format "  %-22s %16s %16s %16s" clock ss tt ff]
foreach name {clk_core clk_lane clk_ring} {
  if {![dict exists $latencies $name] || ![dict exists $early_latencies $name]} {
    fail "no clock latency for $name"
    continue
  }
  set late [dict get $latencies $name]
  set early [dict get $early_latencies $name]
  if {[dict size $late] != 3 || [dict size $early] != 3} {
    fail "latency of $name missing at some corner"
    continue
  }
  note [format "  %-22s %16s %16s %16s" $name {*}[lmap tag {ss tt ff} {
    format "%.1f to %.1f" [dict get $early $tag] [dict get $late $tag]
  }]]
  foreach entry [list $early $late] {
    if {!([dict get $entry ff] < [dict get $entry tt] && [dict get $entry tt] < [dict get $entry ss])} {
      fail "latency of $name not ordered by corner"
    }
  }
  foreach tag {ss tt ff} {
    if {[dict get $early $tag] > [dict get $late $tag]} {
      fail "$tag minimum latency of $name above its maximum"
    }
  }
}

close $report
if {[llength $failures]} {
  error "[llength $failures] faults in the views: [lindex $failures 0]"
}
puts "views: pass"
