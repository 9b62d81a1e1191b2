# an M7 strap across the whole north pin span leaves no track for any pin
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set top [[$block getDieArea] yMax]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M7] [expr {80 * $dbu}] [expr {$top - 5 * $dbu}] \
  [expr {190 * $dbu}] [expr {$top - $dbu / 2}] STRIPE
