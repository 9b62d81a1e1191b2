# A register on a port path whose clock arrives more than budget ps from the mean of all registers is moved
# to another leaf net of its own gated tree, the one whose arrival at the register comes nearest the mean. Sign-off
# allows 5% of the period (56.0 ps) at every corner. On r23's routed top, u_axi/u_regs/sa_cmd_data[15] hung on a leaf
# buffer 42 um from its parent (clkbuf_4_11__f of u_axi/u_regs/_1468_) and arrived 77.8 ps after the mean at SS.
# The sought leaf nets keep their drivers and lie on the same gate, so no clock gate or enable changes. The window is
# judged at the slow corner, where the tree spreads most (r23: 77.8 ps at SS, 62.1 ps at TT, 52.1 ps at FF).

namespace eval port_window {
  variable budget 40
  # wire from a leaf driver to one more register, 0.25 ps/um, as the routed leaf nets of r23 read at SS
  variable wire_ps_per_um 0.25
  variable reach_um 60
  # A leaf net that takes the register must still span no more than the tree's leaf limit (cts_balance.tcl). On r24
  # the moved register hung 40 um from its new leaf buffer, and its clock pin read 86.7 ps of slew at TT (limit 60).
  variable leaf_span_um 30.0
  variable most_moves 20

  # corner times of a rise at the pin from a rising clock; none behind an odd number of inverters
  proc mid_arrival {pin} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict size $found]} {
      return {}
    }
    return [dict get $found [lindex [dict keys $found] 0]]
  }

  proc registers {} {
    set sources {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
      }
    }
    set inputs {}
    foreach port [all_inputs] {
      if {[get_full_name $port] ni $sources} {
        lappend inputs $port
      }
    }
    set found {}
    foreach delay {max min} {
      foreach end [find_timing_paths -from $inputs -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
        set pin [[$end path] pin]
        if {![$pin is_top_level_port]} {
          dict set found [get_full_name [get_cells -of_objects $pin]] 1
        }
      }
      foreach end [find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1] {
        set pin [lindex [[$end path] pins] 0]
        if {![$pin is_top_level_port]} {
          dict set found [get_full_name [get_cells -of_objects $pin]] 1
        }
      }
    }
    return [dict keys $found]
  }

  proc is_buffer {inst} {
    return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
  }

  # the net above a run of clock buffers, at a gate's output or the clock port
  proc tree_root {net} {
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver in {NULL {}} || ![is_buffer [$driver getInst]]} {
        return $net
      }
      set input [lindex [lmap iterm [[$driver getInst] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
      }] 0]
      set net [$input getNet]
    }
  }

  proc leaf_nets {block root} {
    set leaves {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver in {NULL {}} || ![is_buffer [$driver getInst]] || [tree_root $net] ne $root} {
        continue
      }
      set leaf 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
          set leaf 0
        }
      }
      if {$leaf} {
        lappend leaves $net
      }
    }
    return $leaves
  }

  # half perimeter of the box around the net's pins and one more instance, in um
  proc span_with_um {block net inst} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
      [tcl::mathfunc::min {*}$ys]}]
    return [expr {double($span) / [$block getDbUnitsPerMicron]}]
  }

  proc distance_um {block first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / [$block getDbUnitsPerMicron]}]
  }

  # Port registers are found as in the functional mode. With scan_en free, as the flow SDC leaves it, every
  # register is on a port path, and a first run moved 245 registers of the merge and the AXI block.
  proc repair {block clock corner} {
    variable budget
    variable wire_ps_per_um
    variable reach_um
    variable leaf_span_um
    variable most_moves
    set_case_analysis 0 [get_ports scan_en]
    set registers [registers]
    unset_case_analysis [get_ports scan_en]
    # after the case change, so that the arrivals read below are searched again
    lassign [::clock_arrival::measure $clock] name latencies means
    set moved 0
    foreach register $registers {
      set sta_pin [get_pins -quiet $register/CLK]
      if {![llength $sta_pin] || ![dict exists $latencies $sta_pin]} {
        continue
      }
      set worst [expr {abs([dict get $latencies $sta_pin $corner] - [dict get $means $corner]) * 1e12}]
      if {$worst <= $budget} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells $register]]
      set iterm [$inst findITerm CLK]
      set current [$iterm getNet]
      set best ""
      set best_off $worst
      foreach net [leaf_nets $block [tree_root $current]] {
        if {$net eq $current} {
          continue
        }
        set driver [[$net getFirstOutput] getInst]
        set distance [distance_um $block $driver $inst]
        if {$distance > $reach_um || [span_with_um $block $net $inst] > $leaf_span_um} {
          continue
        }
        set times [mid_arrival [get_pins [$driver getName]/Y]]
        if {![dict exists $times $corner]} {
          continue
        }
        set estimate [expr {[dict get $times $corner] * 1e12 + $distance * $wire_ps_per_um}]
        set off [expr {abs($estimate - [dict get $means $corner] * 1e12)}]
        if {$off < $best_off} {
          set best $net
          set best_off $off
        }
      }
      if {$best eq "" || $best_off > $budget} {
        puts [format "port_window: %s stays %.1f ps from the mean, no leaf net within %d um and a span of %.0f um brings it within %d ps" \
          $register $worst $reach_um $leaf_span_um $budget]
        continue
      }
      if {$moved == $most_moves} {
        error "port_window: more than $most_moves registers to move, the port registers were not found as intended"
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts [format "port_window: %s from %s to %s, %.1f ps from the mean, about %.1f ps after the move" \
        $register [$current getName] [$best getName] $worst $best_off]
    }
    return $moved
  }
}
