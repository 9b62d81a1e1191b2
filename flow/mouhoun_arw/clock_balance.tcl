# Clock balance on the routed top, on extracted parasitics (sourced by eco.tcl).
#
# The tree is balanced when it is built (cts_balance.tcl), on wire estimates. On the routed top of run r14, at SS,
# the free registers of clk arrived at 914.6 ps on average while the registers behind the clock gates ranged from
# 744 to 955 ps by gate and those of axi_clk at 736 to 750 ps: u_lookup's gated registers, 100 ps ahead of the free
# registers that feed them, gave the worst setup path (-74.2 ps), and registers on port paths spread over 214 ps.
# The tree's groups are fed through chains of single-fanout buffers (the tree builder's delay buffers at the roots
# and ahead of the gates, cts_balance.tcl's chains). Here each group's mean arrival is read at the slow corner and
# brought towards one target by taking buffers out of its own chain or adding buffers ahead of its entry pin.
#
# Groups and their entry pins:
#   - behind a clock gate: the gate's clock pin; its own registers (gates behind it count as groups of their own),
#     which may be none (a partition's gate);
#   - a partition: its clock pin; its registers sit PARTITION_CLOCK_INSERTION_PS behind the pin;
#   - free registers (and SRAM clock pins) of a root clock: the first pin below the root where the tree branches.
#
# With port windows, the plan also keeps each group's registers on port paths, and each partition's registers,
# within a window about one common centre (a node "ports" of the constraints), and port_moves then moves the clock
# pins of the registers that the groups' shifts leave outside it. On r14's routed top the registers on port paths of
# clk spread over 718 to 1008 ps at SS (sign-off allows 56 ps about their mean), and u_part2's registers stood 61.5 ps
# ahead of the top's.

namespace eval clock_balance {}

# clock_balance::arrival, kind and below follow cts_balance::arrival and walk (cts_balance.tcl); that script is an
# input of the clock-tree stage, so sharing them would build the tree again

proc clock_balance::arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {$latest eq "" || [$path arrival] > $latest} {
      set latest [$path arrival]
    }
  }
  $paths finish
  return $latest
}

proc clock_balance::kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return gate
  } elseif {$master eq "arw_partition"} {
    return partition
  } elseif {[string match fakeram* $master]} {
    return sram
  } elseif {[string match BUF* $master] || [string match INV* $master]} {
    return buffer
  } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
    return register
  }
  return other
}

# load pins of a net (database ITerms), outputs aside
proc clock_balance::loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# clock pins of registers and SRAMs below a net through buffers; gates and partitions met are returned apart
proc clock_balance::below {net sinks_var heads_var} {
  upvar $sinks_var sinks
  upvar $heads_var heads
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [clock_balance::loads $net] {
      set inst [$iterm getInst]
      switch [clock_balance::kind $inst] {
        buffer {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend nets $output
          }
        }
        gate - partition {
          lappend heads $iterm
        }
        register - sram {
          lappend sinks $iterm
        }
      }
    }
  }
}

# single-fanout buffers that drive a pin, nearest first
proc clock_balance::chain {iterm} {
  set chain {}
  while {1} {
    set net [$iterm getNet]
    if {[llength [clock_balance::loads $net]] != 1} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set iterm [$inst findITerm A]
  }
  return $chain
}

# the timer's pin of a database pin; database names escape brackets, which the timer's patterns read as literals
proc clock_balance::sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    error "clock_balance: $name matches [llength $pins] pins"
  }
  return $pins
}

proc clock_balance::mean {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set time [clock_balance::arrival [clock_balance::sta_pin $iterm]]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Groups of one root clock net: a list of dicts {name entry chain sinks mean parent}
proc clock_balance::groups {block root insertion} {
  set groups {}
  # free heads: each load of the root, followed down its single-fanout buffers to where the tree branches
  set queue {}
  foreach iterm [clock_balance::loads $root] {
    set inst [$iterm getInst]
    set entry $iterm
    while {[clock_balance::kind $inst] eq "buffer"} {
      set output [[$inst findITerm Y] getNet]
      set next [clock_balance::loads $output]
      if {[llength $next] != 1} {
        break
      }
      set entry [lindex $next 0]
      set inst [$entry getInst]
    }
    if {[clock_balance::kind $inst] in {gate partition}} {
      lappend queue [list $entry ""]
      continue
    }
    set sinks {}
    set heads {}
    if {[clock_balance::kind $inst] eq "buffer"} {
      clock_balance::below [[$inst findITerm Y] getNet] sinks heads
    } else {
      lappend sinks $entry
    }
    set name ""
    if {[llength $sinks]} {
      set name "[$root getName] free via [[$entry getInst] getName]"
      lappend groups [dict create name $name entry $entry \
        chain [clock_balance::chain $entry] sinks $sinks mean [clock_balance::mean $sinks] parent "" kind free]
    }
    foreach head $heads {
      lappend queue [list $head $name]
    }
  }
  while {[llength $queue]} {
    lassign [lindex $queue 0] entry parent
    set queue [lrange $queue 1 end]
    set inst [$entry getInst]
    set name [$inst getName]
    if {[clock_balance::kind $inst] eq "partition"} {
      set time [clock_balance::arrival [clock_balance::sta_pin $entry]]
      lappend groups [dict create name $name entry $entry chain [clock_balance::chain $entry] sinks {} \
        mean [expr {$time + $insertion}] parent $parent kind partition]
      continue
    }
    set sinks {}
    set heads {}
    clock_balance::below [[$inst findITerm GCLK] getNet] sinks heads
    foreach head $heads {
      lappend queue [list $head $name]
    }
    # a gate with no register of its own (a partition's) is a group with no sinks: its chain and its clock pin move
    # apart from those of the partition behind it
    set mean [expr {[llength $sinks] ? [clock_balance::mean $sinks] : ""}]
    lappend groups [dict create name $name entry $entry chain [clock_balance::chain $entry] sinks $sinks \
      mean $mean parent $parent kind gate]
  }
  return $groups
}

# delay of a chain's buffers, from the input of the farthest to the output of the nearest
proc clock_balance::chain_delays {chain} {
  set delays {}
  foreach inst $chain {
    set in [clock_balance::arrival [clock_balance::sta_pin [$inst findITerm A]]]
    set out [clock_balance::arrival [clock_balance::sta_pin [$inst findITerm Y]]]
    lappend delays [expr {$out - $in}]
  }
  return $delays
}

# mean delay of the chain buffers of all groups, at the slow corner (latest arrivals) and at the fast (earliest)
proc clock_balance::min_arrival {pin} {
  set earliest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {$earliest eq "" || [$path arrival] < $earliest} {
      set earliest [$path arrival]
    }
  }
  $paths finish
  return $earliest
}

proc clock_balance::steps {groups} {
  set slow 0.0
  set fast 0.0
  set count 0
  foreach group $groups {
    foreach inst [dict get $group chain] {
      set in [clock_balance::sta_pin [$inst findITerm A]]
      set out [clock_balance::sta_pin [$inst findITerm Y]]
      set slow [expr {$slow + [clock_balance::arrival $out] - [clock_balance::arrival $in]}]
      set fast [expr {$fast + [clock_balance::min_arrival $out] - [clock_balance::min_arrival $in]}]
      incr count
    }
  }
  if {!$count} {
    error "clock_balance: no chain buffer to measure a step on"
  }
  return [list [expr {$slow / $count}] [expr {$fast / $count}]]
}

# the group of each launching or capturing instance (database names); an instance in no group is clocked at the
# root ("root"), a port is "port"
proc clock_balance::members {groups} {
  set members {}
  foreach group $groups {
    set name [dict get $group name]
    dict set members [[[dict get $group entry] getInst] getName] $name
    foreach sink [dict get $group sinks] {
      dict set members [[$sink getInst] getName] $name
    }
  }
  return $members
}

# Sequential instances on the port paths of the functional mode: registers and clock gates whose data pins an input
# port reaches through logic, and registers whose outputs reach an output port. Ports that match skip (clocks, the
# scan enable, the scan chains' ends) are left out, and the walk stops at partitions and SRAMs. A dict: instance
# name -> 1.
proc clock_balance::port_registers {block skip} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    set skipped [expr {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}}]
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    if {$skipped} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        # forward the loads of each net, backward its driver
        if {[$iterm isOutputSignal] == $forward} {
          continue
        }
        set inst [$iterm getInst]
        set kind [clock_balance::kind $inst]
        if {$kind in {register gate}} {
          if {!$forward || [[$iterm getMTerm] getName] ne "CLK"} {
            dict set found [$inst getName] 1
          }
          continue
        }
        if {$kind in {partition sram}} {
          continue
        }
        foreach next [$inst getITerms] {
          if {[$next getNet] eq "NULL" || [$next getSigType] in {POWER GROUND}} {
            continue
          }
          if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
            lappend nets [$next getNet]
          }
        }
      }
    }
  }
  return $found
}

# Clock pins on port paths in each group, with their arrival at the slow corner: a dict group -> {{iterm seconds} ...}.
# A gate on a port path counts with its own group, where its clock pin is the entry.
proc clock_balance::port_pins {groups ports} {
  set pins {}
  foreach group $groups {
    set name [dict get $group name]
    set entry [dict get $group entry]
    set candidates [dict get $group sinks]
    if {[dict get $group kind] eq "gate"} {
      lappend candidates $entry
    }
    foreach iterm $candidates {
      if {[dict exists $ports [[$iterm getInst] getName]]} {
        dict lappend pins $name [list $iterm [clock_balance::arrival [clock_balance::sta_pin $iterm]]]
      }
    }
  }
  return $pins
}

# Mean arrival of the port pins once each group has moved by its total shift (buffers; a dict group -> count from the
# root) at step seconds a buffer
proc clock_balance::port_mean {port_pins totals step} {
  set sum 0.0
  set count 0
  dict for {name pins} $port_pins {
    set shift [expr {[dict exists $totals $name] ? [dict get $totals $name] * $step : 0.0}]
    foreach pin $pins {
      set sum [expr {$sum + [lindex $pin 1] + $shift}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Port windows as hard constraints on each group's total shift: its port pins, but for those further than spread
# seconds from the group's own median (left to leaf moves), within window seconds of a common node "ports", whose
# shift from the root moves the window as a whole; mean is the port pins' mean arrival before any shift. The groups
# named in loose are left to leaf moves alone. A list of constraints {u v w pair}, x_u - x_v <= w.
proc clock_balance::port_edges {port_pins mean window spread step loose} {
  set edges {}
  dict for {name pins} $port_pins {
    if {$name in $loose} {
      continue
    }
    set times [lsort -real [lmap pin $pins {lindex $pin 1}]]
    set median [lindex $times [expr {[llength $times] / 2}]]
    set core {}
    foreach time $times {
      if {abs($time - $median) <= $spread} {
        lappend core $time
      }
    }
    set early [lindex $core 0]
    set late [lindex $core end]
    # late + x * step <= mean + m * step + window; early + x * step >= mean + m * step - window
    lappend edges [list $name ports [expr {int(floor(($mean + $window - $late) / $step))}] {}]
    lappend edges [list ports $name [expr {int(floor(($early - $mean + $window) / $step))}] {}]
  }
  return $edges
}

# Level windows: each partition's registers (a dict group -> mean arrival, seconds) within window seconds of the
# same node "ports", which stands for the top's registers, since those on port paths are spread over the top's
# groups and their mean came within 0.1 ps of the top's mean register arrival that the partitions' skew counts from
# on r14 (843 ps at SS).
proc clock_balance::level_edges {level_means mean window step} {
  set edges {}
  dict for {name time} $level_means {
    lappend edges [list $name ports [expr {int(floor(($mean + $window - $time) / $step))}] {}]
    lappend edges [list ports $name [expr {int(floor(($time - $mean + $window) / $step))}] {}]
  }
  return $edges
}

proc clock_balance::node_of_pin {pin members} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [[[sta::sta_to_db_pin $pin] getInst] getName]
  if {[dict exists $members $name]} {
    return [dict get $members $name]
  }
  return root
}

# Worst slack of the paths from each group (and from the input ports) to each group (and the output ports), where
# it is under limit (seconds): a dict {kind corner from to} -> slack in seconds; kind is max or min
proc clock_balance::pair_slacks {groups members corners setup_limit hold_limit} {
  set slacks {}
  set sources {}
  foreach group $groups {
    if {[dict get $group kind] eq "partition"} {
      set pins [list [clock_balance::sta_pin [dict get $group entry]]]
    } elseif {[llength [dict get $group sinks]]} {
      set pins {}
      foreach sink [dict get $group sinks] {
        lappend pins [clock_balance::sta_pin $sink]
      }
    } else {
      # a gate with no register launches nothing
      continue
    }
    lappend sources [dict get $group name] $pins
  }
  lappend sources port [all_inputs]
  foreach {name pins} $sources {
    foreach {kind corner limit} [list max [lindex $corners 0] $setup_limit min [lindex $corners 0] $hold_limit \
        min [lindex $corners 1] $hold_limit] {
      set ends [sta::find_timing_paths -from $pins -path_delay $kind -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max [sta::time_sta_ui $limit]]
      foreach end $ends {
        set to [clock_balance::node_of_pin [$end pin] $members]
        set key [list $kind $corner $name $to]
        set slack [$end slack]
        if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
          dict set slacks $key $slack
        }
      }
    }
  }
  return $slacks
}

# Shifts, in buffers, of each group's entry against its parent's (a dict name -> count; negative takes buffers out
# of the group's chain), such that each pair's setup slack at the slow corner is at least its target (targets: a dict
# {from to} -> seconds; target for the others), and its hold slack at each corner at least hold_floor. Constraints
# x_u - x_v <= w on the groups' total shifts x, solved by Bellman-Ford: direction down gives the greatest solution
# with no shift above zero, up the least with none below. extra holds further constraints {u v w pair}. Returns
# {shifts {} totals 1 {}} where feasible, totals being the groups' shifts from the root, else {{} cycle {} 0 edges}:
# the setup pairs {from to} on a cycle of constraints that cannot all hold, and the cycle's constraints {u v w}.
proc clock_balance::solve {groups slacks steps target targets hold_floor max_added direction {extra {}}} {
  lassign $steps slow_step fast_step
  set corner_step [dict create slow $slow_step fast $fast_step]
  set edges {}
  dict for {key slack} $slacks {
    lassign $key kind corner from to
    # Paths within a group are left to repair. Port paths are left out too: sign-off's port budgets count from the
    # mean arrival of their clock, which moves with the groups.
    if {$from eq $to || $from eq "port" || $to eq "port"} {
      continue
    }
    set step [dict get $corner_step $corner]
    if {$kind eq "max"} {
      set goal [expr {[dict exists $targets [list $from $to]] ? [dict get $targets [list $from $to]] : $target}]
      # slack + (x_to - x_from) * step >= goal
      lappend edges [list $from $to [expr {int(floor(($slack - $goal) / $slow_step))}] [list $from $to]]
    } else {
      # slack + (x_from - x_to) * step >= hold_floor
      lappend edges [list $to $from [expr {int(floor(($slack - $hold_floor) / $step))}] {}]
    }
  }
  foreach group $groups {
    set name [dict get $group name]
    set parent [dict get $group parent]
    if {$parent eq ""} {
      set parent root
    }
    # x_parent - x_name <= buffers in the chain; x_name - x_parent <= max_added
    lappend edges [list $parent $name [llength [dict get $group chain]] {}]
    lappend edges [list $name $parent $max_added {}]
  }
  lappend edges {*}$extra
  set nodes [list root]
  foreach group $groups {
    lappend nodes [dict get $group name]
  }
  foreach edge $extra {
    foreach node [lrange $edge 0 1] {
      if {$node ni $nodes} {
        lappend nodes $node
      }
    }
  }
  set x {}
  set through {}
  foreach node $nodes {
    dict set x $node 0
  }
  set last ""
  for {set round 0} {$round <= [llength $nodes]} {incr round} {
    set last ""
    set index 0
    foreach edge $edges {
      lassign $edge u v w
      if {$direction eq "down"} {
        if {[dict get $x $v] + $w < [dict get $x $u]} {
          dict set x $u [expr {[dict get $x $v] + $w}]
          dict set through $u $index
          set last $u
        }
      } else {
        if {[dict get $x $u] - $w > [dict get $x $v]} {
          dict set x $v [expr {[dict get $x $u] - $w}]
          dict set through $v $index
          set last $v
        }
      }
      incr index
    }
    if {$last eq ""} {
      break
    }
  }
  if {$last ne ""} {
    # walk back along the edges that last moved each node until a node repeats: that loop is the cycle
    set node $last
    for {set i 0} {$i < [llength $nodes]} {incr i} {
      lassign [lindex $edges [dict get $through $node]] u v
      set node [expr {$direction eq "down" ? $v : $u}]
    }
    set start $node
    set cycle {}
    set cycle_edges {}
    while {1} {
      set edge [lindex $edges [dict get $through $node]]
      lassign $edge u v w pair
      lappend cycle_edges [list $u $v $w]
      if {$pair ne ""} {
        lappend cycle $pair
      }
      set node [expr {$direction eq "down" ? $v : $u}]
      if {$node eq $start} {
        break
      }
    }
    return [list {} $cycle {} 0 $cycle_edges]
  }
  set shifts {}
  set totals {}
  foreach group $groups {
    set name [dict get $group name]
    set parent [dict get $group parent]
    if {$parent eq ""} {
      set parent root
    }
    dict set shifts $name [expr {[dict get $x $name] - [dict get $x $parent]}]
    dict set totals $name [expr {[dict get $x $name] - [dict get $x root]}]
  }
  return [list $shifts {} $totals 1 {}]
}

proc clock_balance::cost {shifts} {
  set cost 0
  dict for {name count} $shifts {
    incr cost [expr {abs($count)}]
  }
  return $cost
}

# One solve, with the port and level windows where ports ({port_pins window spread level_means level_window loose},
# seconds) is given
proc clock_balance::plan_ports {groups slacks steps target targets floor max_added direction ports} {
  set extra {}
  if {[llength $ports]} {
    lassign $ports port_pins window spread level_means level_window loose
    set step [lindex $steps 0]
    set mean [clock_balance::port_mean $port_pins {} $step]
    set extra [clock_balance::port_edges $port_pins $mean $window $spread $step $loose]
    lappend extra {*}[clock_balance::level_edges $level_means $mean $level_window $step]
  }
  return [clock_balance::solve $groups $slacks $steps $target $targets $floor $max_added $direction $extra]
}

# Shifts that raise setup between groups as far as they go, hold at either corner kept at hold_floor (ps) or above.
# The common target rises in steps of 5 ps from low (ps) to high; where a cycle of constraints cannot hold at a
# target, its setup pairs keep the last target they met, and the others go on. Of the two solutions at each level,
# the one with fewer buffers added or taken out. Returns {target lowest_held held_pairs cost shifts totals}, the common
# target reached and the lowest target at which a pair was held (ps), or "" where even low cannot be met; totals are
# the groups' shifts from the root. With ports ({port_pins window spread}), each group's port pins stay in a window
# about their mean (plan_ports).
proc clock_balance::plan {groups slacks steps low high hold_floor max_added {ports {}}} {
  set targets {}
  set first ""
  set best ""
  set lowest ""
  set floor [expr {$hold_floor * 1e-12}]
  for {set level $low} {$level <= $high} {incr level 5} {
    set target [expr {$level * 1e-12}]
    while {1} {
      set candidates {}
      set cycle {}
      foreach direction {down up} {
        lassign [clock_balance::plan_ports $groups $slacks $steps $target $targets $floor $max_added $direction \
          $ports] shifts found totals feasible
        if {$feasible} {
          lappend candidates [list [clock_balance::cost $shifts] $shifts $totals]
        } else {
          set cycle $found
        }
      }
      if {[llength $candidates]} {
        lassign [lindex [lsort -integer -index 0 $candidates] 0] cost shifts totals
        if {$first eq ""} {
          set first $level
        }
        set best [list $level [expr {$lowest eq "" ? $level : $lowest}] [dict size $targets] $cost $shifts $totals]
        break
      }
      # hold the cycle's setup pairs at the level below; with none left to hold, no level is reached above this
      set held 0
      foreach pair $cycle {
        if {![dict exists $targets $pair]} {
          dict set targets $pair [expr {($level - 5) * 1e-12}]
          incr held
          if {$lowest eq ""} {
            set lowest [expr {$level - 5}]
          }
        }
      }
      if {!$held || $first eq ""} {
        return $best
      }
    }
  }
  return $best
}

# A chain of count new buffers (master) put ahead of a clock pin, at the pin: cells PREFIX_SERIAL_I on nets
# PREFIX_net_SERIAL_I
proc clock_balance::buffer_ahead {block iterm count master prefix serial} {
  set driver [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $master ${prefix}_${serial}_$i]
    if {$buffer eq "NULL"} {
      error "clock_balance: cell ${prefix}_${serial}_$i exists"
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${prefix}_net_${serial}_$i]
    if {$output eq "NULL"} {
      error "clock_balance: net ${prefix}_net_${serial}_$i exists"
    }
    $output setSigType CLOCK
    [$buffer findITerm A] connect $driver
    [$buffer findITerm Y] connect $output
    set driver $output
  }
  $iterm disconnect
  $iterm connect $driver
}

# Applies shifts: buffers leave the group's chain next to its entry pin, or a chain of new ones is put ahead of it
# at the pin. Returns the nets whose wiring no longer fits (the net that now drives an entry pin); new buffers are
# found by the caller as new cells.
proc clock_balance::apply {block groups shifts master prefix} {
  set touched {}
  set serial 0
  foreach group $groups {
    set name [dict get $group name]
    set count [dict get $shifts $name]
    if {!$count} {
      continue
    }
    set entry [dict get $group entry]
    set chain [dict get $group chain]
    if {$count < 0} {
      set removed [lrange $chain 0 [expr {-$count - 1}]]
      set driver [[[lindex $removed end] findITerm A] getNet]
      set dead {}
      foreach inst $removed {
        lappend dead [[$inst findITerm Y] getNet]
      }
      $entry disconnect
      foreach inst $removed {
        odb::dbInst_destroy $inst
      }
      foreach net $dead {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
      $entry connect $driver
      lappend touched $driver
      puts "clock_balance: $name, [expr {-$count}] of [llength $chain] buffers taken out of its chain"
    } else {
      clock_balance::buffer_ahead $block $entry $count $master $prefix $serial
      puts "clock_balance: $name, $count buffers added ahead of [[$entry getInst] getName]"
      incr serial
    }
  }
  return [lsort -unique $touched]
}

# Worst slacks at a register's data pins and at its outputs, seconds: {setup_in hold_in setup_out hold_out}, 1 where
# no path is constrained
proc clock_balance::register_room {inst} {
  set room [dict create setup_in 1.0 hold_in 1.0 setup_out 1.0 hold_out 1.0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {![llength $pin]} {
      continue
    }
    set side [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    foreach {kind property} {setup slack_max hold slack_min} {
      set value [get_property $pin $property]
      if {![string is double -strict $value]} {
        continue
      }
      set slack [sta::time_ui_sta $value]
      if {$slack < [dict get $room ${kind}_$side]} {
        dict set room ${kind}_$side $slack
      }
    }
  }
  return $room
}

# Room of each register among the port pins before any edit: a dict instance name -> register_room
proc clock_balance::port_rooms {port_pins} {
  set rooms {}
  dict for {name pins} $port_pins {
    foreach pin $pins {
      set inst [[lindex $pin 0] getInst]
      if {[clock_balance::kind $inst] eq "register"} {
        dict set rooms [$inst getName] [clock_balance::register_room $inst]
      }
    }
  }
  return $rooms
}

# Leaf moves for the port pins that the groups' shifts leave outside the window about the port mean (registers only;
# a gate moves with its group). Arrivals are estimated: each pin's extracted arrival plus its group's total shift at
# step seconds a buffer. A late register takes its clock from a net further up its own branch, at most up to the
# group's entry; an early one gets buffers of its own ahead of its clock pin. Returns the nets whose wiring no longer
# fits; new buffers are found by the caller as new cells. Each move keeps the register's own paths: an earlier clock
# takes its setup slack at the data pins down to setup_floor at most, and the hold slack of what it launches to
# hold_floor; a later one the reverse (rooms from port_rooms, before any edit; floors in seconds). In run r19's first
# plan, without these bounds, u_clock_control's registers moved 216 ps earlier for -217.7 ps of setup into them.
proc clock_balance::port_moves {block groups port_pins totals step window master prefix rooms setup_floor hold_floor} {
  set mean [clock_balance::port_mean $port_pins $totals $step]
  puts [format "clock_balance: port pins' mean %.1f ps after the shifts, window %.1f ps" [expr {$mean * 1e12}] \
    [expr {$window * 1e12}]]
  set entries {}
  foreach group $groups {
    dict set entries [dict get $group name] [[dict get $group entry] getInst]
  }
  set touched {}
  set serial 0
  dict for {name pins} $port_pins {
    set shift [expr {[dict exists $totals $name] ? [dict get $totals $name] * $step : 0.0}]
    set entry [dict get $entries $name]
    foreach pin $pins {
      lassign $pin iterm time
      set inst [$iterm getInst]
      if {[clock_balance::kind $inst] ne "register"} {
        continue
      }
      set estimate [expr {$time + $shift}]
      set label [format "%s/CLK at %.1f ps" [$inst getName] [expr {$estimate * 1e12}]]
      set room [dict get $rooms [$inst getName]]
      set earlier [expr {min([dict get $room setup_in] - $setup_floor, [dict get $room hold_out] - $hold_floor)}]
      set later [expr {min([dict get $room setup_out] - $setup_floor, [dict get $room hold_in] - $hold_floor)}]
      if {$estimate > $mean + $window} {
        # up the branch: the input net of each buffer that drives the current net, below the group's entry
        set net [$iterm getNet]
        set best $net
        set best_time $estimate
        while {1} {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL" || $driver eq ""} {
            break
          }
          set buffer [$driver getInst]
          if {$buffer eq $entry || [clock_balance::kind $buffer] ne "buffer"} {
            break
          }
          set input [$buffer findITerm A]
          set up [$input getNet]
          set up_time [expr {[clock_balance::arrival [clock_balance::sta_pin $input]] + $shift}]
          if {abs($up_time - $mean) >= abs($best_time - $mean) || $estimate - $up_time > $earlier} {
            break
          }
          set best $up
          set best_time $up_time
          set net $up
          if {$up_time <= $mean + $window} {
            break
          }
        }
        if {$best ne [$iterm getNet]} {
          set old [$iterm getNet]
          $iterm disconnect
          $iterm connect $best
          lappend touched $old $best
          puts [format "clock_balance: port pin %s to %s, about %.1f ps" $label [$best getName] \
            [expr {$best_time * 1e12}]]
        } else {
          puts [format "clock_balance: port pin %s, late, has no earlier net in its branch within %.1f ps" $label \
            [expr {$earlier * 1e12}]]
        }
      } elseif {$estimate < $mean - $window} {
        set count [expr {min(int(ceil(($mean - $window - $estimate) / $step)), int(floor($later / $step)))}]
        if {$count <= 0} {
          puts [format "clock_balance: port pin %s, early, has %.1f ps to move later" $label [expr {$later * 1e12}]]
          continue
        }
        lappend touched [$iterm getNet]
        clock_balance::buffer_ahead $block $iterm $count $master $prefix $serial
        incr serial
        puts "clock_balance: port pin $label, $count buffers of its own ahead of it"
      }
    }
  }
  return [lsort -unique $touched]
}
