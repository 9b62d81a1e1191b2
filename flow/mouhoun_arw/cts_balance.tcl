# Sourced by flow/common/cts_finish.tcl for the top, once the SDC is read after the tree. The tree builder balances
# the top's free registers to the partitions' insertion, but builds the tree behind each clock gate on its own. Each
# gate on the free tree whose registers arrive earlier on average than the free registers, by more than half a step,
# gets a chain of BUFx12 in front of its clock pin that brings their mean to that of the free registers at the slow
# corner. In run r11 the means lay within 30 ps of each other (free registers 883 ps, the merge's 877 ps) while the
# registers behind the merge's inner gates spread from 720 to 956 ps, which no chain at a root gate mends; the scan
# chains are therefore ordered again by arrival (cts_restitch.tcl).
#
# Two steps come first and last. First, each leaf buffer of the tree that stands more than 10 um from the centroid of
# its registers moves to that centroid: the tree builder's leaf buffers of the inference's gated trees stood in the
# logic column between the banks, 20 to 50 um from registers on the banks' far sides, and 209 clock pins read more
# than 60 ps of slew at TT (run r13). Last, each partition's clock pin gets a chain of BUFx12 that brings its
# registers, PARTITION_CLOCK_INSERTION_PS behind the pin at the slow corner, to the mean of the free registers: the
# partitions' registers arrived 118 to 149 ps ahead of the top's at SS in the flat timing of run r13.

namespace eval cts_balance {}

# latest arrival of the rising clock edge at a pin, in seconds, at whichever corner is slowest
proc cts_balance::arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {$latest eq "" || [$path arrival] > $latest} {
      set latest [$path arrival]
    }
  }
  $paths finish
  return $latest
}

# register clock pins behind a net, through buffers and inverters; gates met on the way are collected, not crossed
proc cts_balance::walk {net registers_var gates_var} {
  upvar $registers_var registers
  upvar $gates_var gates
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master]} {
        lappend gates $cell
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        # the tree's dummy loads drive nothing
        set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        if {[llength $output] && $output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
        lappend registers $pin
      }
    }
  }
}

proc cts_balance::mean {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [cts_balance::arrival $pin]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# leaf buffers moved to the centroid of their loads, where they stand further than limit_um from it
proc cts_balance::relocate_leaves {block limit_um} {
  set dbu [$block getDefUnits]
  set moved 0
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ne "BUFx12_ASAP7_75t_R"} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
      set load_master [[$iterm getInst] getMaster]
      if {[string match *DFF* [$load_master getName]] || [string match SDF* [$load_master getName]]} {
        incr registers
      }
    }
    if {!$registers} {
      continue
    }
    set centre_x [expr {$sum_x / $loads}]
    set centre_y [expr {$sum_y / $loads}]
    lassign [$driver getAvgXY] found x y
    set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}]
    if {$distance <= $limit_um} {
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {int($centre_x - [$master getWidth] / 2)}] [expr {int($centre_y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    puts [format "cts_balance: %s moved %.1f um to the centroid of its %d loads" [$inst getName] $distance $loads]
    incr moved
  }
  return $moved
}

# a chain of count buffers between an instance's clock pin and its net
proc cts_balance::chain {block master clock_pin count prefix} {
  set driver [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] found x y
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $master ${prefix}_$i]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${prefix}_net_$i]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $driver
    [$buffer findITerm Y] connect $output
    set driver $output
  }
  $clock_pin disconnect
  $clock_pin connect $driver
}

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set moved [cts_balance::relocate_leaves $block 10.0]
puts "cts_balance: $moved leaf buffers moved"
if {$moved} {
  detailed_placement
  estimate_parasitics -placement
}
# arrivals are read from the timing graph, which a report would otherwise bring up to date
sta::find_timing 1
set step 32e-12
set free {}
set gates {}
cts_balance::walk [get_nets clk] free gates
set target [cts_balance::mean $free]
if {$target eq ""} {
  error "cts_balance: no free register of clk has an arrival"
}
puts [format "cts_balance: %d free registers of clk at %.1f ps on average, %d gates on the free tree" \
  [llength $free] [expr {$target * 1e12}] [llength $gates]]

set chains 0
foreach gate $gates {
  set registers {}
  set inner {}
  cts_balance::walk [get_nets -of_objects [get_pins -of_objects $gate -filter "direction==output"]] registers inner
  # gates behind gates move with their parent
  set queue $inner
  while {[llength $queue]} {
    set next [lindex $queue 0]
    set queue [lrange $queue 1 end]
    cts_balance::walk [get_nets -of_objects [get_pins -of_objects $next -filter "direction==output"]] registers queue
  }
  set mean [cts_balance::mean $registers]
  set name [get_full_name $gate]
  if {$mean eq ""} {
    continue
  }
  set count [expr {int(round(($target - $mean) / $step))}]
  puts [format "cts_balance: %s, %d registers at %.1f ps on average" $name [llength $registers] [expr {$mean * 1e12}]]
  if {$count <= 0} {
    continue
  }
  set inst [sta::sta_to_db_inst $gate]
  cts_balance::chain $block $master [$inst findITerm CLK] $count cts_balance_${chains}
  puts "cts_balance: $count buffers ahead of $name"
  incr chains
}

# partitions' clock pins, whose registers sit PARTITION_CLOCK_INSERTION_PS behind them at the slow corner
set insertion [expr {$::env(PARTITION_CLOCK_INSERTION_PS) * 1e-12}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "arw_partition"} {
    lappend partitions [$inst getName]
  }
}
if {[llength $partitions] != 4} {
  error "cts_balance: expected four partitions, found [llength $partitions]"
}
foreach name [lsort $partitions] {
  set arrival [cts_balance::arrival [get_pins $name/clk]]
  if {$arrival eq ""} {
    error "cts_balance: $name/clk has no clock arrival"
  }
  set count [expr {int(round(($target - $arrival - $insertion) / $step))}]
  puts [format "cts_balance: %s/clk at %.1f ps, its registers at about %.1f ps" $name [expr {$arrival * 1e12}] \
    [expr {($arrival + $insertion) * 1e12}]]
  if {$count <= 0} {
    continue
  }
  cts_balance::chain $block $master [[$block findInst $name] findITerm clk] $count cts_balance_${chains}
  puts "cts_balance: $count buffers ahead of $name/clk"
  incr chains
}

if {$chains} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
  sta::find_timing 1
  foreach gate $gates {
    set registers {}
    set inner {}
    cts_balance::walk [get_nets -of_objects [get_pins -of_objects $gate -filter "direction==output"]] registers inner
    set mean [cts_balance::mean $registers]
    if {$mean ne ""} {
      puts [format "cts_balance: after, %s at %.1f ps against %.1f" [get_full_name $gate] [expr {$mean * 1e12}] \
        [expr {[cts_balance::mean $free] * 1e12}]]
    }
  }
  foreach name [lsort $partitions] {
    puts [format "cts_balance: after, %s/clk at %.1f ps, its registers at about %.1f ps against %.1f" $name \
      [expr {[cts_balance::arrival [get_pins $name/clk]] * 1e12}] \
      [expr {([cts_balance::arrival [get_pins $name/clk]] + $insertion) * 1e12}] [expr {[cts_balance::mean $free] * 1e12}]]
  }
}

source $::env(PROJECT_DIR)/flow/mouhoun_arw/cts_restitch.tcl
