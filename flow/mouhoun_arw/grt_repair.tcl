# The top's repair after global routing, in place of the flow's (SKIP_INCREMENTAL_REPAIR = 1), sourced as
# POST_GLOBAL_ROUTE_TCL. The flow's sequence stands (repair_design, then setup, then hold, each on global-route
# parasitics, with incremental routing of what moved) with one step more: before the flow's hold repair, the scan
# inputs short of hold get delay of their own (scan_hold.tcl). In run r13 the flow's hold repair at this stage spent
# over 40 minutes on 1,535 endpoints, most of them scan inputs of u_inference, and was stuck at -79 ps on one of them
# when it was stopped; in run r12 it put hold buffers on flop outputs ahead of their functional fan-out.

#
# Setup and hold repair here keep GRT_SETUP_MARGIN of setup slack, not SETUP_SLACK_MARGIN: the routed top read
# -95.1 ps where global routing had read -40.4 (run r13), on a path that global routing did not list, whose start
# carried two hold buffers ahead of its functional fan-out.

source $::env(PROJECT_DIR)/flow/mouhoun_arw/scan_hold.tcl
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)

namespace eval grt_repair {}

# The clock network's buffers and inverters are not repair's to change: in run r21 the setup repair here swapped ten
# BUFx12 of the trunk and of the free tree to LVT, which moved the registers below them 37 to 90 ps earlier than the
# tree had balanced them, and with them the port window and the partitions' place against the registers. They are
# held for the repairs of this stage and released at its end, since the ECO edits the database again. The clock
# gates are not held: their enable pins belong to signal nets that repair buffers (RSZ-3006 on a held gate), and
# no repair changed a gate in r21.
proc grt_repair::clock_cells {block} {
  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $driver ne "" && [regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      dict set cells [$driver getInst] 1
    }
  }
  return [dict keys $cells]
}
proc grt_repair::hold_clock {cells held} {
  foreach inst $cells {
    $inst setDoNotTouch $held
  }
}
proc grt_repair::report {title} {
  puts "grt_repair: $title"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}

set clock_cells [grt_repair::clock_cells [ord::get_db_block]]
grt_repair::hold_clock $clock_cells 1
puts "grt_repair: [llength $clock_cells] buffers and inverters of the clock network held from repair"

estimate_parasitics -global_routing
grt_repair::report "before repair"

global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing

repair_timing_helper -setup
grt_repair::report "after setup repair"

scan_hold::repair $::env(HOLD_SLACK_MARGIN) global_routing

global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

# what the flow's hold repair left on scan inputs
scan_hold::repair $::env(HOLD_SLACK_MARGIN) global_routing 2

# Slew and capacitance once more, on the nets that hold repair and the scan delays changed, so that routing starts
# clean: in run r18 the worst slew (513.9 ps at SS) was an SDFHx1 output driving a scan delay 41 um away.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_slew.rpt
estimate_parasitics -global_routing
grt_repair::report "after repair"
grt_repair::hold_clock $clock_cells 0
