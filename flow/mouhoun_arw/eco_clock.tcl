# Not part of the flow: eco.tcl sourced this file up to commit bae68a0, and run r23's routed top showed its repeaters
# delaying the clock of u_merge's registers into hold misses (eco.tcl says how). It stays as that run's record.
#
# Clock nets that the router took round an association bank pair, mended in the top's ECO (eco.tcl) on the extracted
# parasitics.
#
# The tree builder sees no blockage: where it puts a tree's root on one side of a bank pair and a branch on the other,
# the wire between them cannot cross the banks on M4, which they block, and M6 over the banks is full of the lookup's
# and the merge's traffic, so the router goes round the pair's nearer end. In r22 the root of clk_units_regs stood at
# the east edge of banks 0 and 1 and its west branch at their west edge, 37 um apart; the routed wire ran 197 um, up
# to the channel above the banks and down again, and reached the west branch 59 ps after the east one (184 ps of
# slew). Every register of the west half came 66 ps late at SS: the port register u_clock_control/enable_q[1] stood
# 64.8 ps from the port registers' mean (limit 56), and flat timing read -44.7 ps from that half into u_part3.
#
# A sink of a clock net that lies across a bank pair from its driver, within the pair's height, and whose wire delay
# exceeds that of the net's slowest sink on the driver's side by more than eco_clock::imbalance, gets a repeater of the tree's own cell
# in the channel at the end of the pair that the router took, halfway between the two: the wire is then split into
# two halves that each run straight, and the repeater's delay stands in for most of the detour's. A net whose sinks
# all lie across a pair is left: they are alike, and the tree balanced them together.

namespace eval eco_clock {
  # ps at the slow corner, over the wire delay of the net's slowest sink on the driver's side
  variable imbalance 30.0
  variable buffer BUFx12_ASAP7_75t_R
  # um from the pair's end to the repeater's centre: in the channel, clear of the banks' halo
  variable clearance 3.0
  variable serial 0
}

# the bank pairs: fakeram boxes that abut (within 1 um) merged, as {xmin ymin xmax ymax} in dbu
proc eco_clock::bank_pairs {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set touch [$block getDbUnitsPerMicron]
  set merged 1
  while {$merged} {
    set merged 0
    set out {}
    foreach box $boxes {
      set joined 0
      for {set i 0} {$i < [llength $out]} {incr i} {
        lassign [lindex $out $i] x0 y0 x1 y1
        lassign $box a0 b0 a1 b1
        if {$a0 <= $x1 + $touch && $a1 >= $x0 - $touch && $b0 <= $y1 + $touch && $b1 >= $y0 - $touch} {
          lset out $i [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend out $box
      }
    }
    set boxes $out
  }
  return $boxes
}

# The pair between two points, and the repeater's place for a wire between them, as {x y} in um; empty if none.
proc eco_clock::detour_point {pairs x0 y0 x1 y1 dbu} {
  variable clearance
  foreach pair $pairs {
    lassign $pair px0 py0 px1 py1
    set west [expr {min($x0, $x1)}]
    set east [expr {max($x0, $x1)}]
    if {$west > $px0 || $east < $px1} {
      continue
    }
    if {min($y0, $y1) < $py0 || max($y0, $y1) > $py1} {
      continue
    }
    set y [expr {($y0 + $y1) / 2.0}]
    set x [expr {($px0 + $px1) / 2.0 / $dbu}]
    if {$py1 - $y <= $y - $py0} {
      return [list $x [expr {double($py1) / $dbu + $clearance}]]
    }
    return [list $x [expr {double($py0) / $dbu - $clearance}]]
  }
  return {}
}

# Inserts the repeaters; returns the new cells' names. Run with the extracted parasitics read and clocks propagated.
proc eco_clock::repair {block} {
  variable imbalance
  variable buffer
  variable serial
  set pairs [bank_pairs $block]
  puts "eco_clock: [llength $pairs] bank pairs"
  set edits {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[catch {get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"} driver_pin] ||
        [llength $driver_pin] != 1} {
      continue
    }
    set start [get_property $driver_pin arrival_max_rise]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[catch {get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} pin] || [llength $pin] != 1} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        continue
      }
      lappend sinks [list $iterm $pin [expr {$arrival - $start}]]
    }
    if {[llength $sinks] < 2} {
      continue
    }
    # the sinks that a bank pair stands between and the driver, and the slowest of the others
    lassign [$driver getAvgXY] found dx dy
    set crossing {}
    set straight 0.0
    set others 0
    foreach sink $sinks {
      lassign $sink iterm pin wire
      lassign [$iterm getAvgXY] found sx sy
      set point [detour_point $pairs $dx $dy $sx $sy [$block getDbUnitsPerMicron]]
      if {[llength $point]} {
        lappend crossing [list $pin $wire $point]
      } else {
        set straight [expr {max($straight, $wire)}]
        incr others
      }
    }
    # with no sink on the driver's side, the net's sinks lie alike and the tree balanced them so
    if {!$others} {
      continue
    }
    set groups {}
    foreach entry $crossing {
      lassign $entry pin wire point
      if {$wire - $straight <= $imbalance} {
        continue
      }
      puts [format "eco_clock: %s to %s, %.1f ps of wire across a bank pair against %.1f ps to its slowest other sink" \
        [$net getName] [get_full_name $pin] $wire $straight]
      dict lappend groups $point $pin
    }
    dict for {point pins} $groups {
      set name eco_clock_repeater_$serial
      insert_buffer -buffer_cell $buffer -load_pins $pins -location $point -buffer_name $name \
        -net_name eco_clock_net_$serial
      incr serial
      # insert_buffer puts the loads' module path ahead of the name that it is given and a number after it, so the
      # new cell is found as the loads' new driver
      set load [sta::sta_to_db_pin [lindex $pins 0]]
      set new_driver [[$load getNet] getFirstOutput]
      if {$new_driver eq "NULL" || $new_driver eq "" ||
          ![string match *$name* [set name [[$new_driver getInst] getName]]]} {
        error "eco_clock: insert_buffer left [get_full_name [lindex $pins 0]] without a new repeater"
      }
      set inst [$new_driver getInst]
      foreach iterm [$inst getITerms] {
        set new_net [$iterm getNet]
        if {$new_net ne "NULL" && [$new_net getSigType] ni {POWER GROUND}} {
          $new_net setSigType CLOCK
        }
      }
      puts "eco_clock: $name at $point drives [llength $pins] pins of [$net getName]"
      lappend edits $name
    }
  }
  return $edits
}
