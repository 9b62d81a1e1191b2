source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# parasitics that the final report extracted from the routed layout
read_spef $::env(RESULTS_DIR)/5_route.spef
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set small_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc add_buffer {block master name net loads x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType [$net getSigType]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $inst
}

# Stitching named the chain-end buffers with brackets, which the extracted parasitics cannot match.
foreach inst [$block getInsts] {
  if {[regexp {^scan_end\[([0-9]+)\]$} [$inst getName] -> chain]} {
    $inst rename scan_end_$chain
  }
}

# where every cell stands before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route
global_route -start_incremental

# The SRAM clock pins share register leaves, and the longest of them breaks the clock slew limit.
# Each bank gets a buffer of its own next to its clock pin.
set touched {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set name "[string map {\\ "" / _ \[ _ \] _ . _} [$inst getName]]_clock"
    set box [$inst getBBox]
    set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -1 : 1}]
    set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
    add_buffer $block $buffer $name $net [list $iterm] [expr {$edge + $side * 3000}] $y
    lappend touched $net
  }
}

# A scan input that reaches its first flop's SI without a port buffer can miss hold on the routed parasitics, and
# the hold repair below left one such port (scan_in[5], -4.3 ps in run r23); each gets a buffer by its flop.
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL" || [[[lindex $loads 0] getMTerm] getName] ne "SI"} {
    continue
  }
  lassign [[lindex $loads 0] getAvgXY] found x y
  add_buffer $block $small_buffer scan_in_${chain}_buffer $port_net $loads $x $y
  puts "eco: port buffer on scan_in\[$chain\]"
  lappend touched $port_net
}

global_connect

# Only cells that the ECO adds may move: every other cell is locked while the placer legalizes,
# so that the routed wires of untouched nets stay valid.
proc place_new_cells {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
place_new_cells $block $before

# hold, with a margin for the nets that the ECO routes again; no cell changes its footprint
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 8 -setup_margin 0 -match_cell_footprint
place_new_cells $block $before
check_placement -verbose

# every net of a cell that is new, moved or resized is routed again
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    lappend touched {*}[signal_nets $inst]
  } elseif {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
    lappend touched {*}[signal_nets $inst]
  }
}
puts "eco: $added cells added, $changed cells moved or resized"

# pins that an earlier try left without an access point (flow/mouhoun_arw/eco_route.sh): the nets of each one's
# cell and of the cells that abut it in its row are routed again too
source $::env(PROJECT_DIR)/flow/mouhoun_arw/eco_nets.tcl
set access_file $::env(RESULTS_DIR)/6_eco_access.txt
if {[file exists $access_file]} {
  set handle [open $access_file]
  set access_insts {}
  foreach name [split [string trim [read $handle]] \n] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "eco: no pin $name"
    }
    lappend access_insts [$iterm getInst]
  }
  close $handle
  foreach inst [concat $access_insts [eco_neighbours $block $access_insts]] {
    lappend touched {*}[signal_nets $inst]
  }
  puts "eco: [llength $access_insts] pins without an access point before"
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
