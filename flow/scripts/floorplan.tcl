set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
utl::report [format "die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {100.0 * $instance_area / $core_area}]]

source [file join $::env(FLOW_SCRIPTS) macros.tcl]
source [file join $::env(FLOW_SCRIPTS) pins.tcl]
