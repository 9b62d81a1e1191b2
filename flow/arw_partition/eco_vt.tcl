# Hold by threshold voltage on the routed partition, after flow/arw_partition/eco.tcl and its final report.
#
# The ECO repairs hold against estimated parasitics for the nets it routes again. With the extracted ones, the bank
# clock buffers that it adds arrive later than estimated, and five bank inputs missed hold at FF by up to 3.3 ps at
# sign-off (run r10). A buffer would need another detailed route of the whole partition (nearly three hours in r10),
# while an LVT cell and its RVT twin share footprint and pins, so a swap needs no new wire. Each endpoint whose hold
# slack lies under the margin has the LVT or SLVT cells on its worst path swapped to RVT, the one nearest the
# endpoint first, until it meets the margin. An endpoint left under the margin with no cell to swap is listed, and the
# script stops if setup gets worse than it was.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# ps; sign-off read the worst of these paths 1.8 ps worse than this analysis (-3.3 against -1.5 ps, run r10)
set margin 5.0
set block [ord::get_db_block]
set db [ord::get_db]
namespace eval eco_vt {}

proc eco_vt::rvt_twin {master_name} {
  foreach flavour {_ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$flavour $master_name]} {
      return [string range $master_name 0 end-[string length $flavour]]_ASAP7_75t_R
    }
  }
  return ""
}

proc eco_vt::register_output {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {![llength $cell] || [get_property $pin direction] ne "output"} {
    return 0
  }
  set master [get_property $cell ref_name]
  return [expr {[string match *DFF* $master] || [string match SDF* $master] || [string match fakeram* $master]}]
}

# Worst slacks are taken from the paths: after swapMaster, sta::worst_slack_cmd and report_worst_slack can keep a
# slack that no path has (-904.5 ps, where the worst path and a new session both read -4.7 ps).
proc eco_vt::worst_slack {delay} {
  set worst 1e9
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$end slack] * 1e12)}]
  }
  return $worst
}

set setup_before [eco_vt::worst_slack max]
set swapped {}
for {set round 0} {$round < 20} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  if {![llength $ends]} {
    break
  }
  set changed 0
  foreach end $ends {
    # the data path's cells, from the endpoint back to the launching register
    set candidates {}
    foreach pin [lrange [[$end path] pins] 1 end] {
      if {[eco_vt::register_output $pin]} {
        break
      }
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell] || [get_property $pin direction] ne "output"} {
        continue
      }
      set twin [eco_vt::rvt_twin [get_property $cell ref_name]]
      if {$twin ne "" && [$db findMaster $twin] ne "NULL"} {
        lappend candidates [list $cell $twin]
      }
    }
    if {![llength $candidates]} {
      continue
    }
    lassign [lindex $candidates 0] cell twin
    set inst [sta::sta_to_db_inst $cell]
    puts [format "eco_vt: %s %s -> %s, hold slack %.1f ps at %s" [$inst getName] [[$inst getMaster] getName] $twin \
      [expr {[$end slack] * 1e12}] [get_full_name [[$end path] pin]]]
    $inst swapMaster [$db findMaster $twin]
    lappend swapped [$inst getName]
    incr changed
  }
  if {!$changed} {
    break
  }
}

foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
  puts [format "eco_vt: %s keeps %.1f ps of hold slack, under the %.1f ps margin with no LVT cell left to swap" \
    [get_full_name [[$end path] pin]] [expr {[$end slack] * 1e12}] $margin]
}
set setup_after [eco_vt::worst_slack max]
puts [format "eco_vt: %d cells swapped to RVT; worst setup slack %.1f ps before, %.1f ps after" [llength $swapped] $setup_before $setup_after]
if {$setup_after < min($setup_before, 0.0)} {
  error "eco_vt: the swaps made setup worse than it was"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
