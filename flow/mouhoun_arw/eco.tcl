# The top's ECO, first run: the last violations of the routed layout, judged on the parasitics that the final report
# extracted, are mended by edits whose nets alone are routed again: repair_design for slew and capacitance on signal
# nets, setup by swapping cells between RVT and LVT in place, then delay on short scan inputs alone (scan_hold.tcl) and
# hold repair, each keeping the setup slack it finds. Its database goes to eco_replay.tcl, which copies its edits onto
# the routed database for incremental global routing and, in eco_route.tcl, detailed routing. This run has no global
# routing: with it, the extracted parasitics gave way to global routing's own estimates or repair stopped (run r15).
# Cells that were there before may not move, so that the wires of untouched nets stay valid. The ECO repairs setup
# only by swapping cells between RVT and LVT, in place: with the old cells locked, the gate clones and buffers of a
# full setup repair stood far from their drivers, and the setup of the routed top fell from -95.1 to -262.7 ps
# (run r13).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
# The flow's stages set the cells that repair may not use; a script of its own has to. Without it, the first run
# of this ECO buffered slew with HB1xp67 delay cells (one of them 1,008 ps of slew into u_part3/chk_sa[6]).
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_DIR)/flow/mouhoun_arw/scan_hold.tcl
source $::env(PROJECT_DIR)/flow/mouhoun_arw/eco_nets.tcl

set block [ord::get_db_block]
set before [eco_snapshot $block]
set_propagated_clock [all_clocks]

remove_fillers
# The extracted parasitics stand until the first repair command: repair_design then estimates every net from
# placement, and the repair and hold steps after it judge by estimates (r22's ECO read its worst setup as 15.1 ps
# after repair_design, where the extracted parasitics of its own database read -4.9 ps on u_merge/full_sel[5] into
# bank 2, and a placement estimate of that path +149.6 ps). The clock repeaters come before it, and the last setup
# and hold are mended after routing, on the extracted parasitics, by eco_vt.tcl. Global routing ahead of repair gave its own estimates to every net: setup +140.0 ps and hold -208.0 ps
# after the clock edits, against -27.3 and -32.8 ps on the extracted parasitics, and hold repair then put in 2,789
# buffers; with the source set to detailed routing after it, repair_design stopped (EST-0104), and without global
# routing, on detailed routing as the source, it crashed in its buffering (run r15).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
est::set_parasitics_src placement
# The port budgets count from the registers' mean arrival, which the final SDC took at the clock-tree stage: on the
# extracted parasitics sign-off took another reference pin, and scan_in[7]'s hold read -28.0 ps at SS against
# -18.3 ps here (r21). Sourced again, the SDC adds delays from the reference pins of the extracted tree.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
eco_report "on the extracted parasitics"

# registers on port paths back inside the port window, on the extracted parasitics
source $::env(PROJECT_DIR)/flow/mouhoun_arw/eco_port_window.tcl
foreach clock {clk axi_clk} {
  port_window::repair $block $clock slow
}

# The clock network is not edited here. Run r23 put 14 repeaters (eco_clock.tcl, at commit bae68a0) on clock nets
# that the router had taken round a bank pair; routed, a repeater of u_merge's tree drove 73.7 ps at FF into a
# cts_split buffer 42.9 ps further, the merge's m1_esn registers got their clock that much later, and 96 endpoints
# missed hold by up to 25.5 ps, with no cell left for the threshold voltage swap to slow.

# The clock network's buffers and inverters are held from repair, as at global routing (grt_repair.tcl), and
# released before the database is written: a threshold voltage swap of a clock buffer moves every register below it
# against the port window and the partitions (run r21, at global routing).
set clock_cells {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && $driver ne "" && \
    [regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
    lappend clock_cells [$driver getInst]
  }
}
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}
# the cells' own limit, the Liberty default of every standard cell library of the kit, in the SDC's ps
set eco_slew_limit 320
# Setup slack that the threshold voltage swap and hold repair keep on their estimates (ps), and how far under the
# limit slew is repaired (percent): r21's rerouted nets took up to 5% of slew from what the ECO estimated.
set eco_setup_margin 15
set eco_slew_margin 10

# repair, first within each cell's footprint, so that no placed neighbour has to move. Slew is repaired to
# eco_slew_margin percent under the limit, since the nets that the ECO routes again come out longer than estimated:
# r21's ECO left 11 pins over the limit at SS (worst 335.2 ps, 5% over) on nets that it had rerouted.
repair_design -match_cell_footprint -slew_margin $eco_slew_margin
eco_place_new_cells $block $before
# what keeping footprints leaves, on the extracted parasitics
set_max_transition [expr {$eco_slew_limit * (100 - $eco_slew_margin) / 100.0}] [current_design]
eco_size_slew $block 4
# OpenSTA has no unset_max_transition, and a design limit applies to every pin, the partitions' inputs too, whose
# Liberty view sets none: restored to the cells' 320 ps, it named 200 partition input pins at up to 695 ps in r22's
# ECO, which sign-off does not limit. A limit far above any slew leaves each cell's own.
set_max_transition 1e9 [current_design]
eco_place_new_cells $block $before
# setup by threshold voltage alone, which moves no cell and no wire (gate clones and buffers did, run r13)
# Setup keeps eco_setup_margin, and so does hold repair: r21's ECO kept 0 ps.
repair_timing -setup -sequence vt_swap -skip_pin_swap -setup_margin $eco_setup_margin
eco_report "after repair_design and the threshold voltage swap"
set scan_hold::legalize {eco_place_new_cells $block $before}
set scan_hold::prefix eco_hold
scan_hold::repair $::env(HOLD_SLACK_MARGIN) extracted 3
repair_timing -hold -hold_margin 8 -setup_margin $eco_setup_margin -match_cell_footprint
eco_place_new_cells $block $before
check_placement -verbose
eco_report "after hold repair"

foreach inst $clock_cells {
  $inst setDoNotTouch 0
}

lassign [eco_edits $block $before] added changed swapped edited
puts "eco: $added cells added, $changed moved or resized, $swapped swapped to another threshold voltage in place"
# eco_replay.tcl copies these edits onto the routed database inside global routing's incremental bracket
orfs_write_db $::env(RESULTS_DIR)/6_eco_repair.odb
