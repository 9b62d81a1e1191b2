# one pin moved to the north edge, a west bank turned R0 and a cell put beside a bank
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]

place_pin -pin_name fe_in_valid -layer M5 -location [list 60 [expr {[$die yMax] / double($dbu)}]] -pin_size {0.024 0.24} -force_to_die_boundary

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [list [$inst getName] $inst]
  }
}
set west_bank [lindex [lsort -dictionary -index 0 $banks] 0 1]
$west_bank setPlacementStatus PLACED
$west_bank setOrient R0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    set box [$west_bank getBBox]
    $inst setLocation [expr {[$box xMax] + $dbu / 2}] [$box yMin]
    $inst setPlacementStatus PLACED
    break
  }
}
