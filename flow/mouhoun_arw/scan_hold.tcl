# Hold repair of shift paths by delay on the scan input alone. The flow's repair_timing -hold leaves a few scan inputs
# short (RSZ-0064; three after the top's tree in run r13, worst 59.2 ps at u_merge/m2_sa[9]), and where a chain step
# starts at a flop whose output also drives functional logic it puts its buffers on that output, ahead of the
# functional fan-out, which cost setup after global routing in run r12. Here every scan input short of the margin gets
# a chain of buffers of its own between its net and the pin (insert_buffer -load_pins), so no other load sees them.
# The shift path's setup is checked before each insertion and an input without room is left and reported.
#
# Sourced by the top's hooks after the flow's own repair, and by its ECO. scan_hold::repair takes the hold margin in
# ps and the parasitics to judge by: placement; global_routing, where each pass routes its new nets incrementally;
# or extracted, where the parasitics read from the routed layout stay and nothing is estimated. Each pass legalizes
# by the command in scan_hold::legalize, which the ECO replaces by one that moves new cells only.

namespace eval scan_hold {
  variable buffer BUFx2_ASAP7_75t_R
  # delay of one such buffer at the fast corner into a scan input, a little under the 11.4 to 13.6 ps of run r13
  variable step 11.0
  # setup that a buffer may take at the slow corner, over the 20 to 25 ps it gives there
  variable setup_step 30.0
  variable serial 0
  variable legalize detailed_placement
  # names of the new buffers and nets; the ECO gives its own
  variable prefix scan_hold
}

# scan inputs short of $margin, as {pin slack} pairs, worst first
proc scan_hold::short_inputs {margin} {
  set short {}
  set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    lappend short [list [get_property $end endpoint] [get_property $end slack]]
  }
  set inputs {}
  foreach entry $short {
    lassign $entry pin slack
    if {[get_property $pin lib_pin_name] eq "SI"} {
      lappend inputs $entry
    }
  }
  return [lsort -real -index 1 $inputs]
}

proc scan_hold::repair {margin parasitics {passes 4}} {
  variable buffer
  variable step
  variable setup_step
  variable serial
  variable legalize
  variable prefix
  if {$parasitics ni {placement global_routing extracted}} {
    error "scan_hold: unknown parasitics $parasitics"
  }
  set master [get_lib_cells */$buffer]
  if {[llength $master] == 0} {
    error "scan_hold: no library cell $buffer"
  }
  set master [lindex $master 0]
  set inserted 0
  set left {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set inputs [scan_hold::short_inputs $margin]
    puts "scan_hold: pass $pass, [llength $inputs] scan inputs under $margin ps of hold"
    if {![llength $inputs]} {
      break
    }
    set left {}
    if {$parasitics eq "global_routing"} {
      global_route -start_incremental
    }
    foreach entry $inputs {
      lassign $entry pin slack
      set count [expr {int(ceil(($margin - $slack) / $step))}]
      set setup [get_property $pin slack_max]
      if {$setup ne "INF" && $setup < $count * $setup_step} {
        set count [expr {int(floor($setup / $setup_step))}]
      }
      if {$count <= 0} {
        lappend left [list [get_full_name $pin] $slack $setup]
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      for {set i 0} {$i < $count} {incr i} {
        incr serial
        insert_buffer -buffer_cell $master -load_pins $pin \
          -location $location -buffer_name ${prefix}_${serial}_ -net_name ${prefix}_net_${serial}_
        incr inserted
      }
    }
    uplevel #0 $legalize
    if {$parasitics eq "global_routing"} {
      global_route -end_incremental
    }
    if {$parasitics ne "extracted"} {
      estimate_parasitics -$parasitics
    }
  }
  set final [scan_hold::short_inputs $margin]
  puts "scan_hold: $inserted buffers inserted, [llength $final] scan inputs still under $margin ps of hold"
  foreach entry $final {
    lassign $entry pin slack
    puts "scan_hold: short [get_full_name $pin] [format %.1f $slack] ps"
  }
  foreach entry $left {
    lassign $entry name slack setup
    puts "scan_hold: no setup room at $name, hold [format %.1f $slack] ps, setup $setup ps"
  }
  return [llength $final]
}
