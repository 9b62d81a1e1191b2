set block [ord::get_db_block]
set core [$block getCoreArea]

# macros placed, inside the core and apart
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![$inst isFixed]} {
    error "check_macros: $name is not fixed in place"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "check_macros: $name lies outside the core"
  }
  foreach {other other_box} $macros {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "check_macros: $name overlaps $other"
    }
  }
  lappend macros $name $box
}
puts "check_macros: [expr {[llength $macros] / 2}] macros placed legally"
