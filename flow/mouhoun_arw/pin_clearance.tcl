source $::env(PROJECT_DIR)/flow/common/check_supply.tcl

# The M7 straps end 0.07 um short of the north pins, which leaves no room for a via, so a pin above a strap or
# beside it can only leave along the strap on M7 (34 spacing errors that detailed routing never cleared, run r12).
# Pins on the die edge move to the nearest track whose wire clears every strap of their layer by two pitches: at one
# pitch the router's wires from four pins still passed the straps' ends too closely (M7 spacing, run r13).
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc strap_boxes {block layer} {
  set boxes {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

proc blocked {x0 x1 edge_y straps reach} {
  foreach strap $straps {
    lassign $strap sx0 sy0 sx1 sy1
    if {$sy1 >= $edge_y - $reach && $sx0 < $x1 && $x0 < $sx1} {
      return 1
    }
  }
  return 0
}

set die [$block getDieArea]
set top [$die yMax]
set reach [expr {round(1.0 * $dbu)}]
set moved 0
set checked 0
foreach layer_name {M5 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [$layer getPitch]
  set clearance [expr {2 * $pitch}]
  set straps [strap_boxes $block $layer]
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer && [$box yMax] == $top} {
          lappend pins [list [$bterm getName] [$box xMin] [$box xMax] [$box yMin]]
        }
      }
    }
  }
  set taken {}
  foreach pin $pins {
    lappend taken [list [lindex $pin 1] [lindex $pin 2]]
  }
  foreach pin $pins {
    lassign $pin name x0 x1 y0
    incr checked
    if {![blocked [expr {$x0 - $clearance}] [expr {$x1 + $clearance}] $top $straps $reach]} {
      continue
    }
    set width [expr {$x1 - $x0}]
    set found ""
    for {set step 1} {$step <= 60 && $found eq ""} {incr step} {
      foreach sign {-1 1} {
        set nx0 [expr {$x0 + $sign * $step * $pitch}]
        set nx1 [expr {$nx0 + $width}]
        if {[blocked [expr {$nx0 - $clearance}] [expr {$nx1 + $clearance}] $top $straps $reach]} {
          continue
        }
        set clash 0
        foreach span $taken {
          lassign $span tx0 tx1
          if {$tx0 != $x0 && $nx0 < $tx1 + $pitch && $tx0 < $nx1 + $pitch} {
            set clash 1
            break
          }
        }
        if {!$clash} {
          set found $nx0
          break
        }
      }
    }
    if {$found eq ""} {
      error "pin_clearance: no free track near $name on $layer_name"
    }
    set centre [expr {($found + $width / 2.0) / $dbu}]
    place_pin -pin_name $name -layer $layer_name -location [list $centre [expr {$top / double($dbu)}]] \
      -pin_size [list [expr {$width / double($dbu)}] [expr {($top - $y0) / double($dbu)}]] -force_to_die_boundary
    set index [lsearch -exact $taken [list $x0 $x1]]
    set taken [lreplace $taken $index $index [list $found [expr {$found + $width}]]]
    incr moved
  }

  # every pin of the layer clear of the straps afterwards
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer && [$box yMax] == $top &&
            [blocked [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}] $top $straps $reach]} {
          error "pin_clearance: [$bterm getName] on $layer_name still meets a strap"
        }
      }
    }
  }
}
puts "pin_clearance: $moved of $checked north pins moved clear of the straps"
