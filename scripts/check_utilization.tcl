source flow/settings/common.tcl
source flow/settings/floorplan.tcl
# CHECK_DB names another database; CHECK_FINAL=1 holds the utilization to the target window,
# which only the routed block must meet.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/global_place/global_place.odb"}]
set final [expr {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL)}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match CORE_SPACER $type] || [string match *FILL* [$master getName]] || [string match *DECAP* [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [string match *TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set measured [expr {100.0 * $used / $core_area}]
set share [expr {100.0 * $slvt / $cells}]
puts [format "database     %s" $database]
puts [format "utilization  %.2f %% (target %.1f %%)" $measured [expr {100 * $utilization}]]
puts [format "slvt share   %.2f %% of %d cells (limit %.0f %%)" $share $cells $slvt_limit]

set failures {}
if {$share > $slvt_limit} {
  lappend failures "SLVT share $share % over $slvt_limit %"
}
if {$final && abs($measured - 100 * $utilization) > $utilization_window} {
  lappend failures "utilization $measured % outside [expr {100 * $utilization}] +- $utilization_window %"
}
if {!$final && $measured > 100 * $utilization + $utilization_window} {
  lappend failures "utilization $measured % already over the target before the clock tree"
}
if {[llength $failures]} {
  error [join $failures "; "]
}
puts "utilization and SLVT share: pass"
