# Detailed routing of the top's ECO (eco.tcl), in a run of its own so that it can be repeated. A try can stop with
# DRT-1231 on a pin of an untouched cell that has no access point beside the ECO's new cells. eco_route.sh then lists
# such pins in 6_eco_access.txt; the wires of each one's net, and of the nets of its cell and of the cells that abut
# it in its row, are destroyed here, and the next try routes them with the rest.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_edit.odb 5_route.sdc
source $::env(PROJECT_DIR)/flow/mouhoun_arw/eco_nets.tcl
set block [ord::get_db_block]

set access_file $::env(RESULTS_DIR)/6_eco_access.txt
set destroyed 0
if {[file exists $access_file]} {
  set handle [open $access_file]
  set pins [split [string trim [read $handle]] \n]
  close $handle
  set nets {}
  foreach name $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "eco_route: no pin $name"
    }
    set inst [$iterm getInst]
    lappend nets {*}[eco_signal_nets $inst]
    foreach other [eco_neighbours $block [list $inst]] {
      lappend nets {*}[eco_signal_nets $other]
    }
  }
  foreach net [lsort -unique $nets] {
    # the router follows the guides that global routing left in the database
    if {![llength [$net getGuides]]} {
      error "eco_route: net [$net getName] has no route guides"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco_route: [llength $pins] pins without an access point before, wires of $destroyed nets destroyed"
}

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
