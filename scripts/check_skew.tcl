source flow/settings/common.tcl
source flow/settings/views.tcl
# Clock skew of each domain on the routed block at one corner (SKEW_CORNER slow or fast): the
# spread of the clock arrival over the domain's registers and memory clock pins, each arrival
# taken midway between its early and late value. CHECK_DB names another database.
# PLANT_CLOCK_DELAY (ps) sets the delay of one leaf buffer of the core clock's tree, so that the
# check is seen to fail.
set corner $::env(SKEW_CORNER)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$final_dir/final.odb"}]
set skew_limit 80
set out_dir $checks_dir/skew
file mkdir $out_dir

read_db $database
foreach lib [concat $libs($corner) $macro_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rc_rules
set spef $out_dir/skew_$corner_tag($corner).spef
write_spef $spef
read_spef $spef
file delete $spef
if {[info exists ::env(PLANT_CLOCK_DELAY)]} {
  set leaf [get_nets -of_objects [lindex [all_registers -clock clk_core -clock_pins] 0]]
  set driver [get_cells -of_objects [get_pins -of_objects $leaf -filter "direction == output"]]
  set name [get_full_name $driver]
  set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/Y] $::env(PLANT_CLOCK_DELAY)
  puts "planted $::env(PLANT_CLOCK_DELAY) ps in $name"
}

# Arrival of the rising clock edge at a pin, midway between early and late
proc arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

set report [open $out_dir/skew_$corner_tag($corner).rpt w]
set failures {}
foreach clock {clk_core clk_lane clk_ring} {
  set arrivals {}
  set memories {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set time [arrival $pin $clock]
    if {$time eq ""} {
      lappend failures "no arrival of $clock at [get_full_name $pin]"
      continue
    }
    dict set arrivals [get_full_name $pin] $time
    if {[get_property [get_cells -of_objects $pin] ref_name] in $memory_masters} {
      dict set memories [get_full_name $pin] $time
    }
  }
  if {![dict size $arrivals]} {
    lappend failures "$clock reaches no register"
    continue
  }
  set ranked [lsort -real -stride 2 -index 1 $arrivals]
  lassign [lrange $ranked 0 1] first_pin first
  lassign [lrange $ranked end-1 end] last_pin last
  set skew [expr {$last - $first}]
  set line [format "%-9s %5s %6d sinks (%2d memories)  arrival %7.1f to %7.1f ps  skew %5.1f ps" \
    $clock $corner_tag($corner) [dict size $arrivals] [dict size $memories] $first $last $skew]
  puts $report $line
  puts $report "  earliest $first_pin"
  puts $report "  latest   $last_pin"
  puts $line
  if {[dict size $memories]} {
    set values [dict values $memories]
    set flops [dict values [dict filter $arrivals script {pin time} {expr {![dict exists $memories $pin]}}]]
    puts $report [format "  memories %7.1f to %7.1f ps, flip-flops %7.1f to %7.1f ps" \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops]]
  }
  if {$skew > $skew_limit} {
    lappend failures "$clock skew [format %.1f $skew] ps over $skew_limit ps at $corner_tag($corner)"
  }
}
close $report
if {[llength $failures]} {
  error [join $failures "; "]
}
puts "clock skew at $corner_tag($corner): pass"
