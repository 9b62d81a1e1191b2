proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        # the tree's dummy loads drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
        incr registers
      }
    }
    if {$registers && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

# SRAM clock pins on the nearest leaf of their own register tree
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  lassign $entry name root_name
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach net [tree_leaves [$block findNet $root_name]] {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_finish: no leaf of $root_name for $name"
  }
  $iterm connect $best
  puts "cts_finish: $name/clk on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}

# timing repair against the port budgets of the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# a level's own balancing of the branches behind its clock gates, where it has one
set balance $::env(PROJECT_DIR)/flow/$::env(DESIGN_NAME)/cts_balance.tcl
if {[file exists $balance]} {
  source $balance
}

# The AXI clock's tree is built apart from the core clock's, while every path between them is timed as synchronous.
# A chain of buffers at its root brings its registers to the core clock's mean arrival at the slow corner.
if {[llength [get_clocks -quiet axi_clk]]} {
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
  set root [$block findNet axi_clk]
  set loads {}
  foreach iterm [$root getITerms] {
    lappend loads $iterm
  }
  set box [[$block findBTerm axi_clk] getBBox]
  set x [$box xMin]
  set y [expr {[[$block getCoreArea] yMax] - 2700}]
  set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
  set count [expr {max(0, int(round($gap / 32.0)))}]
  set driver $root
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $master axi_clk_delay_$i]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block axi_clk_delay_net_$i]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $driver
    [$buffer findITerm Y] connect $output
    set driver $output
  }
  if {$count} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $driver
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  puts "cts_finish: axi_clk [format %.1f $gap] ps behind clk, $count buffers at its root, now [format %.1f [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]] ps"
}
repair_timing_helper
detailed_placement
check_placement -verbose
