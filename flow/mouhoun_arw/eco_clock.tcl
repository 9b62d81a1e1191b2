# The top's ECO, first run: the clock tree on the routed database, judged on the parasitics that the final report
# extracted. Its database goes to eco.tcl, which repairs the rest in a run of its own: after these edits, in the same
# run, repair_design stopped in OpenSTA's tag deletion (free(): invalid size, run r15).
#   0. the clock tree's groups (behind each gate, each partition, the free registers of each root) are shifted
#      against each other by taking buffers out of their chains or adding buffers ahead of them
#      (clock_balance.tcl), so that setup between groups meets a common target;
#      with the registers on port paths of clk held in a window about their mean, the groups by the balance and
#      the outliers in a group by moves of their clock pins up their branch or behind buffers of their own;
#   1. a leaf clock net with a register over 60 ps of slew at the slow corner has its registers split in two, and
#      the half further from its driver gets a buffer of its own at its centre.
# New cells are legalized with the old ones locked, and the wires of the changed nets and of the abutting cells' nets
# are destroyed. eco_replay.tcl copies these edits, with eco.tcl's, onto the routed database, wires and all.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
source $::env(PROJECT_DIR)/flow/mouhoun_arw/eco_nets.tcl
source $::env(PROJECT_DIR)/flow/mouhoun_arw/clock_balance.tcl
set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
# New cells and nets are named after the round's variant (eco, eco3), since a later round's layout holds the
# earlier rounds' eco_balance_*, eco_clock_* cells: a name taken makes odb give NULL (run r19's first try).
set eco_prefix [file tail $::env(RESULTS_DIR)]
# Clock pins are held to 60 ps of slew at TT; wire-bound clock slews at SS read 1.10 to 1.15 times those at TT on
# the routed top of r14, where 22 pins were over (u_merge/u_buffer's leaves spread their registers over 60 to 130 um).
set clock_slew_target 60.0

set before [eco_snapshot $block]
set_propagated_clock [all_clocks]
eco_report "routed layout, extracted"

# 1. leaf clock nets over the clock slew target, found on the extracted parasitics, before anything changes
set slow_nets {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $clock_slew_target} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    # only a net that a tree buffer drives; roots, gates and ports keep their nets
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict set slow_nets [$net getName] 1
    }
  }
}
# 0. clock balance (clock_balance.tcl), planned on the extracted parasitics: setup paths between the tree's groups
# are raised towards a common target, in 5 ps steps from -80 to ECO_SETUP_TARGET_PS at the slow corner, the pairs on
# a cycle of constraints that cannot all hold keeping the last target they met; hold between groups stays at or
# above ECO_HOLD_FLOOR_PS at either corner, for hold repair to mend; at most 6 buffers are added at one entry
sta::find_timing 1
set balance_groups {}
foreach root {clk axi_clk} {
  set root_groups($root) [clock_balance::groups $block [$block findNet $root] \
    [expr {$::env(PARTITION_CLOCK_INSERTION_PS) * 1e-12}]]
  lappend balance_groups {*}$root_groups($root)
}
set balance_steps [clock_balance::steps $balance_groups]
puts [format "eco: %d clock groups, a chain buffer %.1f ps at the slow corner and %.1f at the fast" \
  [llength $balance_groups] [expr {[lindex $balance_steps 0] * 1e12}] [expr {[lindex $balance_steps 1] * 1e12}]]
foreach group $balance_groups {
  set mean [dict get $group mean]
  puts [format "eco: group %s (%s), %d sinks at %s ps, %d buffers in its chain, parent %s" [dict get $group name] \
    [dict get $group kind] [llength [dict get $group sinks]] \
    [expr {$mean eq "" ? "-" : [format %.1f [expr {$mean * 1e12}]]}] [llength [dict get $group chain]] \
    [dict get $group parent]]
}
set balance_slacks [clock_balance::pair_slacks $balance_groups [clock_balance::members $balance_groups] \
  $::env(CORNERS) 0.25e-9 0.15e-9]
dict for {key slack} $balance_slacks {
  puts [format "eco: pair %s %.1f ps" $key [expr {$slack * 1e12}]]
}
# Registers on port paths of clk are held within ECO_PORT_WINDOW_PS of their mean at the slow corner (sign-off
# allows 5% of the period about the mean at every corner), the groups as a whole by the balance, and the registers
# that lie further than ECO_PORT_SPREAD_PS from their group's median by leaf moves after it. On r14's routed top they
# spread over 718 to 1008 ps: the free registers of clk (911 to 1008 ps) against the gated ones (817 to 860). Those
# of axi_clk met their window at every corner (r14) and are not held here.
# The windows are on where ECO_PORT_WINDOW_PS is set and not empty (the third round, eco3-top); without it the plan
# is the balance between groups alone, as in the first round (eco-top, run r17).
set port_instances {}
set port_pins {}
set ports {}
if {[info exists ::env(ECO_PORT_WINDOW_PS)] && $::env(ECO_PORT_WINDOW_PS) ne ""} {
  set port_window [expr {$::env(ECO_PORT_WINDOW_PS) * 1e-12}]
  set port_instances [clock_balance::port_registers $block {clk axi_clk scan_en scan_in* scan_out*}]
  set port_pins [clock_balance::port_pins $root_groups(clk) $port_instances]
  set port_count 0
  dict for {name pins} $port_pins {
    incr port_count [llength $pins]
  }
  puts [format "eco: %d clock pins of clk on port paths in %d groups, mean %.1f ps" $port_count \
    [dict size $port_pins] [expr {[clock_balance::port_mean $port_pins {} [lindex $balance_steps 0]] * 1e12}]]
  # The partitions' registers are held within ECO_LEVEL_WINDOW_PS of the same window's centre, which stands for the
  # top's registers (the specification's skew between levels, 56 ps at SS). The free registers' group keeps the
  # shift that setup asks for, and its registers on port paths (37 on r14, at 911 to 1008 ps) are left to leaf moves.
  set level_means {}
  set loose {}
  foreach group $root_groups(clk) {
    switch [dict get $group kind] {
      partition {
        dict set level_means [dict get $group name] [dict get $group mean]
      }
      free {
        lappend loose [dict get $group name]
      }
    }
  }
  set ports [list $port_pins $port_window [expr {$::env(ECO_PORT_SPREAD_PS) * 1e-12}] $level_means \
    [expr {$::env(ECO_LEVEL_WINDOW_PS) * 1e-12}] $loose]
}
if {[llength $ports]} {
  set port_rooms [clock_balance::port_rooms $port_pins]
}
set balance [clock_balance::plan $balance_groups $balance_slacks $balance_steps -80 $::env(ECO_SETUP_TARGET_PS) \
  $::env(ECO_HOLD_FLOOR_PS) 6 $ports]
if {$balance eq ""} {
  error "eco: no clock balance meets a setup target of -80 ps between groups"
}
lassign $balance balance_target balance_lowest balance_held balance_cost balance_shifts balance_totals
puts "eco: clock balance for a setup target of $balance_target ps between groups, $balance_held pairs held at\
  targets down to $balance_lowest ps, hold at $::env(ECO_HOLD_FLOOR_PS) ps or above, $balance_cost buffers added or\
  taken out"

remove_fillers
set balance_nets [clock_balance::apply $block $balance_groups $balance_shifts $clock_buffer ${eco_prefix}_balance]
if {[llength $ports]} {
  lappend balance_nets {*}[clock_balance::port_moves $block $root_groups(clk) $port_pins $balance_totals \
    [lindex $balance_steps 0] $port_window $clock_buffer ${eco_prefix}_port $port_rooms \
    [expr {$::env(ECO_SETUP_TARGET_PS) * 1e-12}] [expr {$::env(ECO_HOLD_FLOOR_PS) * 1e-12}]]
}

# 1. the registers of each such clock net split in two by distance (two-means on their positions); the cluster
# whose centre lies further from the net's driver gets a buffer of its own at that centre, driven by the net

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set serial 0
set split_nets {}
dict for {name flag} $slow_nets {
  # a net of a chain that the clock balance took out is gone
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  lassign [[$net getFirstOutput] getAvgXY] found dx dy
  set driver [list $dx $dy]
  set loads {}
  # registers only: buffers and gates on the net keep their subtrees' timing
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [clock_balance::kind [$iterm getInst]] ne "register"} {
      continue
    }
    # registers on port paths stay on their net, which the port window chose
    if {[dict exists $port_instances [[$iterm getInst] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm [list $x $y]]
  }
  if {[llength $loads] < 2} {
    continue
  }
  # seeds: the sink nearest the driver and the one furthest from it
  set sorted [lsort -real -index 0 [lmap load $loads {list [eco_distance [lindex $load 1] $driver] {*}$load}]]
  set centres [list [lindex $sorted 0 2] [lindex $sorted end 2]]
  for {set round 0} {$round < 8} {incr round} {
    set members {{} {}}
    foreach load $loads {
      set side [expr {[eco_distance [lindex $load 1] [lindex $centres 0]] <=
        [eco_distance [lindex $load 1] [lindex $centres 1]] ? 0 : 1}]
      lset members $side [concat [lindex $members $side] [list $load]]
    }
    if {![llength [lindex $members 0]] || ![llength [lindex $members 1]]} {
      break
    }
    set centres {}
    foreach side {0 1} {
      set sx 0
      set sy 0
      foreach load [lindex $members $side] {
        incr sx [lindex $load 1 0]
        incr sy [lindex $load 1 1]
      }
      set count [llength [lindex $members $side]]
      lappend centres [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }
  }
  if {![llength [lindex $members 0]] || ![llength [lindex $members 1]]} {
    continue
  }
  set far [expr {[eco_distance [lindex $centres 1] $driver] > [eco_distance [lindex $centres 0] $driver] ? 1 : 0}]
  lassign [lindex $centres $far] x y
  set inst [odb::dbInst_create $block $clock_buffer ${eco_prefix}_clock_$serial]
  if {$inst eq "NULL"} {
    error "eco: cell ${eco_prefix}_clock_$serial exists"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${eco_prefix}_clock_net_$serial]
  if {$output eq "NULL"} {
    error "eco: net ${eco_prefix}_clock_net_$serial exists"
  }
  $output setSigType CLOCK
  foreach load [lindex $members $far] {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  lappend split_nets $net
  puts "eco: clock net $name, [llength [lindex $members $far]] of [llength $loads] sinks on a buffer at\
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  incr serial
}
puts "eco: $serial clock nets split"
lappend balance_nets {*}$split_nets
global_connect
eco_place_new_cells $block $before
check_placement -verbose
lassign [eco_edits $block $before] added changed swapped edited
puts "eco: $added cells added, $changed moved or resized"
eco_unroute $block $balance_nets $edited
# the nets whose extracted parasitics no longer fit, for eco.tcl
set changed $balance_nets
foreach inst $edited {
  lappend changed {*}[eco_signal_nets $inst]
}
set handle [open $::env(RESULTS_DIR)/6_eco_clock_nets.txt w]
foreach net [lsort -unique $changed] {
  puts $handle [$net getName]
}
close $handle
orfs_write_db $::env(RESULTS_DIR)/6_eco_clock.odb
