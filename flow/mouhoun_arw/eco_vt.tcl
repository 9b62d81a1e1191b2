# The top's ECO, last run: setup and hold by threshold voltage on the routed top and the parasitics that its final
# report extracted (6_final.spef), after eco.tcl, eco_replay.tcl and eco_route.tcl.
#
# eco.tcl repairs on placement estimates once repair_design has run, and those read the long nets of the top far
# faster than their routes: r22's ECO kept 15.1 ps of setup on its estimates, and sign-off then read -5.2 ps on
# u_merge/full_sel[5] into bank 2, whose cells the ECO had not touched. An RVT cell and its LVT twin share footprint
# and pins, so a swap needs no new wire, and the parasitics read here stay valid. Hold first: each endpoint under
# the hold margin gets the LVT cell nearest it on its worst path swapped to RVT; then each endpoint under the setup
# margin gets the RVT cells of its worst path swapped to LVT. A swap is taken back when the worst hold slack through
# the cell falls under the hold margin (for a setup swap), or the worst setup slack through it under the setup
# margin (for a hold swap), where it was above before. In these swaps registers, macros and the clock network keep
# their cells, but for the root clock gates (eco_vt::gates below).
#
# An RVT cell drives more weakly than its LVT twin, so a swap to RVT raises the slew on the nets that the cell drives;
# the LVT twin's larger input pins raise it a little on the nets that drive the cell. Each pin's bound is its Liberty
# limit less slew_margin percent. Every swap is therefore also taken back when a pin on the nets at the cell's pins
# ends over its bound and further over than before, and a cell so taken back is not chosen again, so that the
# endpoint's next cell is tried in the next round. Before the timing swaps, the RVT cell that drives each net
# with a pin over its bound, a register too, is swapped to LVT, and kept where the net's excess falls and the worst
# setup and hold slack at its pins stay at or above their margins or no worse than before.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
# the flow's SDC, with the port budgets counted from the routed tree (as in eco.tcl)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ps: the final report and sign-off read r22's worst setup path within 0.4 ps of each other
set setup_margin 5.0
set hold_margin 3.0
set db [ord::get_db]
namespace eval eco_vt {
  # Slew limits in the SDC's ps, by master: the Liberty default of the kit's standard cell libraries and of its
  # fakeram views. The partition's timing view sets none, and its pins are not judged here. The bound of a pin lies
  # slew_margin percent under its limit: the parasitics here are the final ones, so the margin covers only the
  # difference between this timer and sign-off's.
  variable slew_limits {fakeram* 227.0 arw_partition* {} * 320.0}
  variable slew_margin 3.0
  # cells whose swap was taken back for slew, not chosen again
  variable slew_refused {}
}

# the slew bound of an instance pin (ps), or "" where none is judged
proc eco_vt::pin_bound {iterm} {
  variable slew_limits
  variable slew_margin
  set master [[[$iterm getInst] getMaster] getName]
  foreach {pattern limit} $slew_limits {
    if {[string match $pattern $master]} {
      return [expr {$limit eq "" ? "" : $limit * (100.0 - $slew_margin) / 100.0}]
    }
  }
  return ""
}

# the worst slew (ps, over the loaded corners) at an instance pin
proc eco_vt::pin_slew {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {![llength $pin]} {
    error "eco_vt: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set slew [get_property $pin slew_max]
  return [expr {[string is double -strict $slew] ? $slew : 0.0}]
}

proc eco_vt::signal_net {iterm} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && $net ne "" && [$net getSigType] in {SIGNAL CLOCK}}]
}

# how far (ps) the worst pin on the signal nets at an instance's pins lies over its bound; negative where all are under
proc eco_vt::net_excess {inst} {
  set worst -1e9
  foreach iterm [$inst getITerms] {
    if {![signal_net $iterm]} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set bound [pin_bound $other]
      if {$bound ne ""} {
        set worst [expr {max($worst, [pin_slew $other] - $bound)}]
      }
    }
  }
  return $worst
}

# pins over their slew bound, as {iterm slew bound} triples, furthest over first
proc eco_vt::slew_over {} {
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![signal_net $iterm]} {
        continue
      }
      set bound [pin_bound $iterm]
      if {$bound eq ""} {
        continue
      }
      set slew [pin_slew $iterm]
      if {$slew > $bound} {
        lappend over [list $iterm $slew $bound [expr {$slew - $bound}]]
      }
    }
  }
  return [lsort -real -decreasing -index 3 $over]
}

proc eco_vt::report_slew {title} {
  variable slew_margin
  set over [slew_over]
  set line [format "eco_vt: %s: %d pins within %.1f%% of their slew limit or over" $title [llength $over] $slew_margin]
  if {[llength $over]} {
    lassign [lindex $over 0] iterm slew bound
    append line [format ", worst %s/%s %.1f ps (bound %.1f ps)" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $slew $bound]
  }
  puts $line
  return [llength $over]
}

# the worst slack of a kind over an instance's pins on signal nets (ps), 1e9 where none is timed
proc eco_vt::inst_slack {inst kind} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[signal_net $iterm]} {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin]} {
        set worst [expr {min($worst, [pin_slack $pin $kind])}]
      }
    }
  }
  return $worst
}

# Slew: the RVT driver of each net with a pin over its bound, a register too, swapped to its LVT twin, kept where
# the net's excess falls and the worst setup and hold slack at the cell's pins each stay at or above its margin or
# no worse than before. The clock network keeps its cells.
proc eco_vt::repair_slew {setup_margin hold_margin} {
  set kept 0
  set tried {}
  foreach entry [slew_over] {
    lassign $entry iterm slew bound
    set net [$iterm getNet]
    if {[dict exists $tried [$net getName]]} {
      continue
    }
    dict set tried [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      puts [format "eco_vt: slew %.1f ps on net %s, which no cell drives" $slew [$net getName]]
      continue
    }
    set inst [$driver getInst]
    set old [[$inst getMaster] getName]
    set twin [twin $old L]
    if {[$inst isBlock] || [regexp {^ICG} $old] || [$net getSigType] eq "CLOCK" || $twin eq ""} {
      puts [format "eco_vt: slew %.1f ps on net %s, driven by %s (%s), which is not swapped" $slew [$net getName] \
        [$inst getName] $old]
      continue
    }
    set setup_before [inst_slack $inst setup]
    set hold_before [inst_slack $inst hold]
    set excess_before [net_excess $inst]
    $inst swapMaster [[ord::get_db] findMaster $twin]
    set setup_after [inst_slack $inst setup]
    set hold_after [inst_slack $inst hold]
    set excess_after [net_excess $inst]
    if {($hold_after < $hold_margin && $hold_after < $hold_before) ||
        ($setup_after < $setup_margin && $setup_after < $setup_before) || $excess_after >= $excess_before} {
      $inst swapMaster [[ord::get_db] findMaster $old]
      puts [format "eco_vt: slew on net %s: %s to %s taken back (%.1f -> %.1f ps over, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps)" \
        [$net getName] [$inst getName] $twin $excess_before $excess_after $setup_before $setup_after $hold_before $hold_after]
    } else {
      incr kept
    }
  }
  puts "eco_vt: slew: $kept drivers swapped to LVT"
  return $kept
}

# the twin of a cell in another threshold voltage, or "" if the kit has none
proc eco_vt::twin {master_name to} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master_name -> base vt] || $vt eq $to} {
    return ""
  }
  if {$to eq "L" && $vt ne "R"} {
    return ""
  }
  set name ${base}_ASAP7_75t_$to
  return [expr {[[ord::get_db] findMaster $name] eq "NULL" ? "" : $name}]
}

# the cells of a path's data part, nearest the endpoint first, up to its launching register, macro or port
proc eco_vt::path_cells {end} {
  set cells {}
  foreach pin [lrange [[$end path] pins] 1 end] {
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell] || [get_property $pin direction] ne "output"} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram|arw_partition)} $master]} {
      break
    }
    set net [[sta::sta_to_db_inst $cell] findITerm [get_property $pin lib_pin_name]]
    if {[$net getNet] ne "NULL" && [[$net getNet] getSigType] eq "CLOCK"} {
      break
    }
    lappend cells [list $cell $pin]
  }
  return $cells
}

proc eco_vt::pin_slack {pin kind} {
  set slack [get_property $pin [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

# One repair: kind setup swaps to LVT, kind hold to RVT. Returns the number of swaps kept.
proc eco_vt::repair {kind margin guard_margin rounds} {
  set to [expr {$kind eq "setup" ? "L" : "R"}]
  set guard [expr {$kind eq "setup" ? "hold" : "setup"}]
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set kept 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin \
      -sort_by_slack]
    if {![llength $ends]} {
      break
    }
    set worst [expr {[[lindex $ends 0] slack] * 1e12}]
    # the cells to swap, all chosen before any swap: a swap replaces the cell's pins in the timer, and the paths
    # found before it then hold pins that no longer exist. The paths are read whole before any slack is asked for:
    # a slack query made the timer search again and free the paths found here, and the next path read then crashed
    # it (r23's top, first hold round).
    set candidates {}
    foreach end $ends {
      lappend candidates [path_cells $end]
    }
    set chosen {}
    foreach entries $candidates {
      foreach entry $entries {
        lassign $entry cell pin
        set inst [sta::sta_to_db_inst $cell]
        if {[dict exists $chosen [$inst getName]] || [dict exists $eco_vt::slew_refused [$inst getName]]} {
          continue
        }
        set twin [twin [[$inst getMaster] getName] $to]
        if {$twin eq ""} {
          continue
        }
        dict set chosen [$inst getName] [list $inst [[$inst getMaster] getName] $twin [get_full_name $pin] \
          [pin_slack $pin $guard] [net_excess $inst]]
        # hold: one cell an endpoint a round, the nearest the endpoint
        if {$kind eq "hold"} {
          break
        }
      }
    }
    dict for {name swap} $chosen {
      lassign $swap inst old twin pin_name before
      $inst swapMaster [[ord::get_db] findMaster $twin]
    }
    set undone 0
    set refused 0
    dict for {name swap} $chosen {
      lassign $swap inst old twin pin_name before excess_before
      set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
      set after [pin_slack $pin $guard]
      set excess_after [net_excess $inst]
      if {$excess_after > 0 && $excess_after > $excess_before} {
        $inst swapMaster [[ord::get_db] findMaster $old]
        dict set eco_vt::slew_refused $name 1
        incr undone
        incr refused
      } elseif {$after < $guard_margin && $after < $before} {
        $inst swapMaster [[ord::get_db] findMaster $old]
        incr undone
      }
    }
    set swaps $chosen
    set made [expr {[dict size $swaps] - $undone}]
    incr kept $made
    puts [format "eco_vt: %s round %d, %d endpoints under %.1f ps (worst %.1f ps), %d swaps to %sVT kept, %d taken back (%d for slew)" \
      $kind [expr {$round + 1}] [llength $ends] $margin $worst $made $to $undone $refused]
    if {$made == 0 && $refused == 0} {
      break
    }
  }
  return $kept
}

# Worst slacks are taken from the paths: after swapMaster, sta::worst_slack_cmd and report_worst_slack can keep a
# slack that no path has (-904.5 ps on a partition, where the worst path and a new session both read -4.7 ps).
proc eco_vt::worst_slack {delay} {
  set worst 1e9
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$end slack] * 1e12)}]
  }
  return $worst
}

proc eco_vt::report {title} {
  puts [format "eco_vt: %s: setup %.1f ps, hold %.1f ps" $title [worst_slack max] [worst_slack min]]
}

# A root clock gate's enable comes from its partition's credit returns, launched on the clock that the gate itself
# drives, and its clock pin sits at the root, so no cell of the enable path is left to swap once setup repair has
# run (r23's routed top: -18.6 ps on gen_part_gate[3]'s enable, every cell of the path LVT). The gate's LVT twin has
# the same footprint and pins; it takes about 17 ps off the gate's setup time and brings the partition's clock
# 7.5 ps earlier, so it moves every path into and out of that partition. A gate whose enable stays under the setup
# margin after repair is swapped, and the swap is taken back unless the enable gains and the worst setup of every
# other endpoint and the worst hold stay at or above their margins, or no worse than before.
proc eco_vt::others_setup {skip} {
  foreach end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    if {[get_full_name [[$end path] pin]] ne $skip} {
      return [expr {[$end slack] * 1e12}]
    }
  }
  return 1e9
}

proc eco_vt::gates {setup_margin hold_margin} {
  set kept 0
  set ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_margin]
  set gates {}
  foreach end $ends {
    set pin [[$end path] pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell] || ![string match ICG* [get_property $cell ref_name]] ||
        [get_property $pin lib_pin_name] ne "ENA"} {
      continue
    }
    lappend gates [list [sta::sta_to_db_inst $cell] [get_full_name $pin] [expr {[$end slack] * 1e12}]]
  }
  foreach gate $gates {
    lassign $gate inst pin_name enable_before
    set old [[$inst getMaster] getName]
    set twin [twin $old L]
    if {$twin eq ""} {
      puts "eco_vt: gate [$inst getName] ($old) has no LVT twin; its enable keeps [format %.1f $enable_before] ps"
      continue
    }
    set setup_before [others_setup $pin_name]
    set hold_before [worst_slack min]
    $inst swapMaster [[ord::get_db] findMaster $twin]
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    set enable_after [pin_slack $pin setup]
    set setup_after [others_setup $pin_name]
    set hold_after [worst_slack min]
    set keep [expr {$enable_after > $enable_before &&
      ($setup_after >= $setup_margin || $setup_after >= $setup_before) &&
      ($hold_after >= $hold_margin || $hold_after >= $hold_before)}]
    if {!$keep} {
      $inst swapMaster [[ord::get_db] findMaster $old]
    } else {
      incr kept
    }
    puts [format "eco_vt: gate %s to %s %s: enable %.1f -> %.1f ps, other setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
      [$inst getName] $twin [expr {$keep ? "kept" : "taken back"}] $enable_before $enable_after $setup_before \
      $setup_after $hold_before $hold_after]
  }
  return $kept
}

eco_vt::report "before"
eco_vt::report_slew "before"
set slew_swaps [eco_vt::repair_slew $setup_margin $hold_margin]
set hold_swaps [eco_vt::repair hold $hold_margin $setup_margin 20]
set setup_swaps [eco_vt::repair setup $setup_margin $hold_margin 20]
set gate_swaps [eco_vt::gates $setup_margin $hold_margin]
# the setup swaps may have shortened a hold path that no guard saw: one more hold pass
incr hold_swaps [eco_vt::repair hold $hold_margin $setup_margin 5]
eco_vt::report "after $slew_swaps slew drivers and $setup_swaps setup cells to LVT, $hold_swaps to RVT and $gate_swaps root gates to LVT"
eco_vt::report_slew "after"
foreach kind {setup hold} delay {max min} margin [list $setup_margin $hold_margin] {
  foreach end [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -slack_max $margin] {
    puts [format "eco_vt: %s keeps %.1f ps of %s slack" [get_full_name [[$end path] pin]] [expr {[$end slack] * 1e12}] \
      $kind]
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
