source flow/settings/common.tcl
source flow/settings/views.tcl

# Worst setup and hold slack over the slow and fast corners, from extracted wires, at every
# register input and output port of the routed block in $final_dir, one line an endpoint, so that
# two blocks can be compared endpoint by endpoint. Both are read from their DEF, as the sign-off
# reads them.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $final_dir/$top.def
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rc_rules
write_spef $final_dir/endpoint_slack.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/endpoint_slack.spef
}
set report [open $final_dir/endpoint_slack.txt w]
foreach pin [concat [get_pins -of_objects [all_registers] -filter "direction == input"] [all_outputs]] {
  puts $report "[get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]"
}
close $report

# PATCH PATHS
# For a changed block, the register and port pins on paths through the patch's nets: the inputs
# of the registers and the ports that the nets reach through logic, and the clock pins of the
# registers whose outputs reach the nets through logic
proc sequential {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]}]
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
if {[file exists $final_dir/patch_nets.txt]} {
  set block [ord::get_db_block]
  set file [open $final_dir/patch_nets.txt]
  set patch_nets {}
  foreach name [split [string trim [read $file]] "\n"] {
    lappend patch_nets [$block findNet $name]
  }
  close $file
  set found [dict create]
  foreach direction {forward backward} {
    set frontier $patch_nets
    set seen [dict create]
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
          if {$direction eq "forward" && [$bterm getIoType] eq "OUTPUT"} {
            dict set found [$bterm getName] 1
          }
        }
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set input [expr {[$iterm getIoType] eq "INPUT"}]
          if {$direction eq "forward" && $input} {
            if {[sequential $inst]} {
              dict set found [pin_name $iterm] 1
              continue
            }
            foreach other [$inst getITerms] {
              if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          } elseif {$direction eq "backward" && !$input && [$iterm getSigType] ni {POWER GROUND}} {
            if {[sequential $inst]} {
              dict set found "[$inst getName]/CLK" 1
              continue
            }
            foreach other [$inst getITerms] {
              if {[$other getIoType] eq "INPUT" && [$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set frontier $next
    }
  }
  set report [open $final_dir/patch_paths.txt w]
  foreach name [dict keys $found] {
    puts $report [string map {\\ {}} $name]
  }
  close $report
}
