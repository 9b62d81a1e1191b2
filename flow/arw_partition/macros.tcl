set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site 0.054
set row 0.27

# window banks in bank order
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]
if {[llength $banks] != 4} {
  error "macros.tcl: expected four fakeram_256x64, found [llength $banks]"
}

# Banks 0 and 1 stack on the west edge and banks 2 and 3 on the east edge, against the north edge, away from the pins.
# Each pin edge faces the stripe controller in the middle, so the west pair is mirrored.
set width 16.72
set height 42.0
set upper_y [expr {$core_bottom + floor(($core_top - $height - $core_bottom) / $row) * $row}]
set lower_y [expr {$upper_y - ceil($height / $row) * $row}]
set east_x [expr {$core_left + floor(($core_right - $width - $core_left) / $site) * $site}]

set places [list \
  [list $core_left $upper_y MY] \
  [list $core_left $lower_y MY] \
  [list $east_x $upper_y R0] \
  [list $east_x $lower_y R0]]

# keep-out around each bank, as the rows are cut by tapcell
set keep_out_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set keep_out_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

foreach bank $banks place $places {
  lassign $bank name inst
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
  odb::dbBox_create $inst $keep_out_x $keep_out_y $keep_out_x $keep_out_y
  puts "macros: $name at ([format %.3f $x], [format %.3f $y]) $orientation"
}
