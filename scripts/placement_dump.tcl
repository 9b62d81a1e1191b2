# usage: openroad -no_init -exit scripts/placement_dump.tcl, with DUMP_ODB and DUMP_OUT set
read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(DUMP_OUT) w]

set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [$master getType]
  if {[string match "CORE_WELLTAP" $class] || [string match "ENDCAP*" $class]} continue
  set box [$inst getBBox]
  puts $out [format "inst %s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [$master getName] $class \
    [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}
close $out
