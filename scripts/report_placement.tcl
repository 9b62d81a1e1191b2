source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# cells per unit, by the first two levels of the instance path
set block [ord::get_db_block]
array set cells {}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock]} {
    continue
  }
  set path [split [$inst getName] /]
  set unit [expr {[llength $path] > 2 ? [join [lrange $path 0 1] /] : [llength $path] > 1 ? [lindex $path 0] : "(top)"}]
  incr cells($unit)
  incr total
}
puts "cells per unit"
foreach unit [lsort [array names cells]] {
  puts [format "  %-40s %6d" $unit $cells($unit)]
}
puts [format "  %-40s %6d" total $total]

# utilization of cells, taps and macros over the core
set dbu [$block getDefUnits]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
puts [format "utilization %.1f%%, %.0f of %.0f um2" [expr {100 * $area / $core_area}] [expr {$area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]

# vt mix
array set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    incr flavours($flavour)
  }
}
foreach flavour [lsort [array names flavours]] {
  puts [format "vt %-3s %6d %5.1f%%" $flavour $flavours($flavour) [expr {100.0 * $flavours($flavour) / $total}]]
}

# slack; setup binds at the slow corner and hold at the fast one
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 8 -endpoint_path_count 1 -fields {fanout cap slew}
