# Global routing settings of the top, set here so that only global routing reads them. The track reserve: the placer
# keeps the platform's 0.25 from the floorplan.
#
# The top's overflow is horizontal, over the association banks and in the gaps above and below them: every bank is
# read from the west (lookup) and written from the east (merge), and over the banks, which block M1 to M4, M6 is the
# only horizontal layer. With the platform's 0.25 on every layer the overflow stalled near 800 after 25 congestion
# iterations, and with 0.15 on every layer near 50 to 100 (run r11). M6 and M7 carry no cell pins and have the widest
# pitch, so they keep the smallest reserve; M2 to M5 keep 0.15.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.05

# The tree builder gives the root net of every tree a non-default rule with double spacing, so each of the 250 or so
# trees behind the units' clock gates takes two tracks a wire, in the gaps beside the banks where the overflow sits;
# the router itself drops such rules one net a round when it cannot remove the overflow. The rule stays on the roots
# of the port clocks, the merge's root gate and the partitions' gates.
set kept 0
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {[regexp {^(clk|axi_clk|merge_clk|part_clk.*)$} [$net getName]]} {
    incr kept
  } else {
    $net setNonDefaultRule NULL
    incr dropped
  }
}
if {$kept == 0} {
  error "grt_layers.tcl: no clock root kept its non-default rule"
}
puts "grt_layers.tcl: non-default rule kept on $kept clock roots, dropped from $dropped gated-tree roots"
