set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]

# interfaces from the outer end of the south edge to the end that faces the spine centre
set groups {
  front_end_in  {fe_in_*}
  credits       {wait_credit_return* slot_credit_return*}
  check         {chk_*}
  response      {rsp_*}
  icv           {icv_*}
  status        {busy ready cnt_*}
  commit        {cmt_*}
  operations    {op_*}
  front_end_out {fe_out_*}
  clock_and_test {clk rst_n scan_*}
}

# ports by interface
set taken {}
set ordered {}
foreach {group patterns} $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[dict exists $taken $name]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        dict set taken $name $group
        break
      }
    }
  }
  lappend ordered $group [lsort -dictionary $names]
}

set left_over {}
foreach bterm [$block getBTerms] {
  if {![dict exists $taken [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
    lappend left_over [$bterm getName]
  }
}
if {[llength $left_over]} {
  error "pins.tcl: ports in no interface group: $left_over"
}

# Pins sit four M5 tracks apart, with a gap of 24 tracks between groups, centred on the south edge.
set pitch 0.192
set gap 1.152
set count [dict size $taken]
set span [expr {($count - 1) * $pitch + ([llength $groups] / 2 - 1) * ($gap - $pitch)}]
set x [expr {($die_left + $die_right - $span) / 2.0}]

foreach {group names} $ordered {
  puts "pins: $group, [llength $names] ports from x = [format %.3f $x]"
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.24} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  set x [expr {$x - $pitch + $gap}]
}
