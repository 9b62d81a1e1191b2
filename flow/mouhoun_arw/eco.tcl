# The top's ECO on its routed database: the last violations of the routed layout, judged on the parasitics that
# the final report extracted, are mended by edits whose nets alone are routed again.
#   1. a clock net whose sinks see more than the slew limit gets a buffer of its own at the centre of its sinks
#      (after global routing of run r13, the leaf of u_inference's check registers stood 50 um from its twelve
#      sinks: 442 ps against the libraries' 320);
#   2. repair_design for slew and capacitance on signal nets;
#   3. delay on short scan inputs alone (scan_hold.tcl), then hold repair, each keeping the setup slack it finds;
#   4. the nets of the detailed router's leftover violations are routed again with the touched ones.
# Cells that were there before may not move, so that the wires of untouched nets stay valid. The ECO repairs no
# setup: with the old cells locked, its gate clones and buffers stood far from their drivers, and the setup of the
# routed top fell from -95.1 to -262.7 ps (run r13).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
# The flow's stages set the cells that repair may not use; a script of its own has to. Without it, the first run
# of this ECO buffered slew with HB1xp67 delay cells (one of them 1,008 ps of slew into u_part3/chk_sa[6]).
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_DIR)/flow/mouhoun_arw/scan_hold.tcl

# the extracted parasitics, for each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
# the libraries' max_transition is 320 ps; the ECO aims under it by the margin that extraction may move a slew
set clock_slew_target 300.0

proc eco_signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc eco_report {title} {
  puts "eco: $title"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Only cells that the ECO adds or resizes may move while the placer legalizes (a resized flop may be wider).
proc eco_place_new_cells {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set_propagated_clock [all_clocks]
eco_report "routed layout, extracted"

# nets of the detailed router's leftover violations
set drc_nets {}
set drc_file $::env(RESULTS_DIR)/5_route_drc.rpt
if {![file readable $drc_file]} {
  error "eco: no $drc_file"
}
set handle [open $drc_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend drc_nets $net
        }
      }
    }
  }
}
close $handle
set drc_nets [lsort -unique $drc_nets]
puts "eco: [llength $drc_nets] signal nets in the detailed router's violations"

# 1. clock nets over the slew target, found on the extracted parasitics, before anything is routed again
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
      dict set slow_nets [$net getName] $net
    }
  }
}
remove_fillers
global_route
global_route -start_incremental

# 1. a buffer at the centre of the sinks of each such clock net

set serial 0
dict for {name net} $slow_nets {
  set loads {}
  set sx 0
  set sy 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend loads $iterm
    lassign [$iterm getAvgXY] found x y
    incr sx $x
    incr sy $y
  }
  if {![llength $loads]} {
    continue
  }
  set x [expr {$sx / [llength $loads]}]
  set y [expr {$sy / [llength $loads]}]
  set inst [odb::dbInst_create $block $clock_buffer eco_clock_$serial]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block eco_clock_net_$serial]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  puts "eco: clock net $name, [llength $loads] sinks, a buffer at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  incr serial
}
puts "eco: $serial clock nets buffered at their sinks"
global_connect
eco_place_new_cells $block $before

# 2. to 3. repair; no resized cell changes its footprint, so that no placed neighbour has to move
repair_design -match_cell_footprint
eco_place_new_cells $block $before
set scan_hold::legalize {eco_place_new_cells $block $before}
set scan_hold::prefix eco_hold
scan_hold::repair $::env(HOLD_SLACK_MARGIN) extracted 3
repair_timing -hold -hold_margin 8 -setup_margin 0 -match_cell_footprint
eco_place_new_cells $block $before
check_placement -verbose

# every net of a cell that is new, moved or resized is routed again, with the violations' nets
set touched $drc_nets
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    lappend touched {*}[eco_signal_nets $inst]
  } elseif {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
    lappend touched {*}[eco_signal_nets $inst]
  }
}
puts "eco: $added cells added, $changed cells moved or resized"
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
