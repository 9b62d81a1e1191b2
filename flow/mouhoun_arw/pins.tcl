set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# the spine lies between the partition rows, which macros.tcl places PARTITION_EDGE_Y from the die edge
set master [[$block findInst u_part0] getMaster]
set spine_bottom [expr {$::env(PARTITION_EDGE_Y) + [$master getHeight] / double($dbu)}]
set spine_top [expr {$die_height - $spine_bottom}]

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      error "pins.tcl: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Spreads the ports evenly from one point of an edge to another, alternating between two layers.
proc place_along {names edge from to layers} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set die_width [expr {[$die dx] / double($dbu)}]
  set die_height [expr {[$die dy] / double($dbu)}]
  set step [expr {($to - $from) / double([llength $names])}]
  set at [expr {$from + $step / 2}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set width [expr {$layer in {M6 M7} ? 0.032 : 0.024}]
    switch $edge {
      west {set location [list 0 $at]; set size [list 0.24 $width]}
      east {set location [list $die_width $at]; set size [list 0.24 $width]}
      north {set location [list $at $die_height]; set size [list $width 0.24]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set at [expr {$at + $step}]
    incr index
  }
}

# descriptors and verdicts, west end of the spine, group 0 to the north
set west {}
foreach group {0 1 2 3} {
  lappend west {*}[ports [list desc${group}_valid desc${group}_ready desc${group}_data* verdict${group}_valid verdict${group}_data*]]
}
place_along [lreverse $west] west [expr {$spine_bottom + 1}] [expr {$spine_top - 1}] {M4 M6}

# icv results, east end of the spine
set east [ports {icv0_* icv1_* icv2_* icv3_*}]
place_along [lreverse $east] east [expr {$spine_bottom + 20}] [expr {$spine_top - 20}] {M4 M6}

# axi slave over the middle third of the north edge, clocks, resets and scan at its centre
set axi [ports {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}]
set control [ports {clk axi_clk rst_n axi_rst_n scan_en scan_in* scan_out*}]
set third [expr {$die_width / 3}]
set half [expr {[llength $axi] / 2}]
set centre [expr {$die_width / 2}]
place_along [lrange $axi 0 [expr {$half - 1}]] north $third [expr {$centre - 3}] {M5 M7}
place_along $control north [expr {$centre - 3}] [expr {$centre + 3}] {M5 M7}
place_along [lrange $axi $half end] north [expr {$centre + 3}] [expr {2 * $third}] {M5 M7}

set placed [expr {[llength $west] + [llength $east] + [llength $axi] + [llength $control]}]
set total 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr total
  }
}
if {$placed != $total} {
  error "pins.tcl: placed $placed of $total ports"
}
