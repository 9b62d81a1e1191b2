set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The root gates of the partitions and the merge move together to where the clock enters the spine from the north
# channel, so that every gated branch starts at one point and the tree builder balances the branches.
set gates {}
foreach inst [$block getInsts] {
  if {[string match {gen_part_gate*u_icg} [$inst getName]] || [$inst getName] eq "u_merge_gate/u_icg"} {
    lappend gates $inst
  }
}
if {[llength $gates] != 5} {
  error "global_place.tcl: expected five root clock gates, found [llength $gates]"
}
set spine_top [[[$block findInst u_part0] getBBox] yMin]
set root_x [expr {[[$block getDieArea] xCenter] - 4 * round(1.512 * $dbu)}]
set root_y [expr {$spine_top - round(4.32 * $dbu)}]
foreach gate $gates {
  $gate setLocation $root_x $root_y
  $gate setPlacementStatus PLACED
  puts "global_place.tcl: [$gate getName] at ([expr {$root_x / double($dbu)}], [expr {$root_y / double($dbu)}])"
  incr root_x [expr {round(1.512 * $dbu)}]
}

# An ICGx1 output cannot drive the long wire to a partition's clock pin (about 300 ps at SS in run r09), so each
# partition gate gets a BUFx12 of its own beside it, ahead of the tree builder, which then balances the top's
# registers to the partition's own insertion.
set drive [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set drivers 0
foreach gate $gates {
  if {![regexp {^gen_part_gate\\?\[([0-9]+)} [$gate getName] -> part]} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set buffer [odb::dbInst_create $block $drive gen_part_gate_${part}_drive]
  set driven [odb::dbNet_create $block part_clk_${part}_drive]
  $driven setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $driven
  set location [$gate getLocation]
  $buffer setLocation [lindex $location 0] [expr {[lindex $location 1] - round(0.27 * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts "global_place.tcl: [$buffer getName] drives [llength $loads] pins from [$gate getName]"
  incr drivers
}
if {$drivers != 4} {
  error "global_place.tcl: expected four partition gates to buffer, found $drivers"
}
global_connect

source $::env(PROJECT_DIR)/scripts/scan/stitch_chains.tcl
