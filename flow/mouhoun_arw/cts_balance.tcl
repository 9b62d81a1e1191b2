# Sourced by flow/common/cts_finish.tcl for the top, once the SDC is read after the tree. Every group of clk is
# brought to the latency of the latest one at the slow corner: the top's free registers, the registers behind each
# clock gate, and each partition's registers, whose insertion behind the clock pin comes from the partition's own
# table at the pin's slew (PARTITION_INSERTION_TABLE). The tree builder balances its macro and register trees by
# delay buffers at their roots, ahead of the gates: 119 BUFx12 on run r14's placement, most of the top's idle clock
# power in run r18. They are taken out, and each group gets the delay that it lacks in small buffers, as high in the
# tree as the groups below allow and behind a gate where one stands, so that an idle gate stops it.

namespace eval cts_balance {
  variable chain_master BUFx4_ASAP7_75t_R
  variable drive_master BUFx12_ASAP7_75t_R
  variable serial 0
  # A leaf net whose loads span more than this (half perimeter of their box, in um) is split: in run r21 the leaves
  # of small gated groups spanned up to 139 um under one BUFx12 and gave the clock pins 130.8 ps of slew at TT.
  variable leaf_span_um 30.0
  # A partition's clock pin gets a buffer in front of it, and the wire from its gate's drive buffer a repeater every
  # repeat_um: the south copies' pins were driven over 113 um from the spine's north end, at 120 ps of slew routed
  # and 221 to 230 ps estimated, so that the tree balanced them on an insertion that routing did not give (r21).
  variable repeat_um 60.0
  # setup slack that a root gate's enable keeps at this stage, in ps, for what routing takes from it
  variable enable_margin 20.0
}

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

proc cts_balance::kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {(^|/)clkload[0-9]+$} [$inst getName]]} {
    return load
  } elseif {[string match ICG* $master]} {
    return gate
  } elseif {$master eq "arw_partition"} {
    return partition
  } elseif {[string match fakeram* $master]} {
    return sink
  } elseif {[string match BUF* $master] || [string match INV* $master]} {
    return buffer
  } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
    return sink
  }
  return other
}

proc cts_balance::loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc cts_balance::output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc cts_balance::sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc cts_balance::mean {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set time [cts_balance::arrival [cts_balance::sta_pin $iterm]]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# a chain of count buffers between a pin and its net, placed at the pin
proc cts_balance::chain {block iterm count} {
  variable chain_master
  variable serial
  set master [[ord::get_db] findMaster $chain_master]
  set driver [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  incr serial
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $master cts_balance_${serial}_$i]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block cts_balance_${serial}_net_$i]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $driver
    [$buffer findITerm Y] connect $output
    set driver $output
  }
  $iterm disconnect
  $iterm connect $driver
}

# single-fanout buffers of this script's chains that drive a pin, nearest first
proc cts_balance::own_chain {iterm} {
  set chain {}
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [cts_balance::loads $net]] != 1} {
      break
    }
    set inst [$driver getInst]
    if {![string match cts_balance_* [$inst getName]] || [string match cts_balance_drive_* [$inst getName]]} {
      break
    }
    lappend chain $inst
    set iterm [$inst findITerm A]
  }
  return $chain
}

# the nearest count buffers of a chain taken out
proc cts_balance::shorten {iterm count} {
  foreach inst [lrange [cts_balance::own_chain $iterm] 0 [expr {$count - 1}]] {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach load [cts_balance::loads $output] {
      $load disconnect
      $load connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

proc cts_balance::add {contexts_var context key value} {
  upvar $contexts_var contexts
  set entry [dict get $contexts $context]
  dict lappend entry $key $value
  dict set contexts $context $entry
}

# The clock network as contexts: "" for the free tree of clk, and one for each gate, with its entry pin (where its
# delay goes), its parent, its own sinks, its child gates and its partitions.
proc cts_balance::walk {net context} {
  upvar contexts contexts
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [cts_balance::loads $net] {
      set inst [$iterm getInst]
      switch [cts_balance::kind $inst] {
        buffer {
          set output [cts_balance::output $inst]
          if {$output ne "NULL"} {
            lappend nets $output
          }
        }
        gate {
          set name [$inst getName]
          cts_balance::add contexts $context children $name
          set drive [lindex [cts_balance::loads [[$inst findITerm GCLK] getNet]] 0]
          dict set contexts $name [dict create parent $context entry $drive clock [$inst findITerm CLK] sinks {} \
            children {} partitions {}]
          cts_balance::walk [[$inst findITerm GCLK] getNet] $name
        }
        partition {
          cts_balance::add contexts $context partitions $iterm
        }
        sink {
          cts_balance::add contexts $context sinks $iterm
        }
      }
    }
  }
}

proc cts_balance::contexts {block} {
  set contexts [dict create "" [dict create parent "" entry "" sinks {} children {} partitions {}]]
  cts_balance::walk [$block findNet clk] ""
  return $contexts
}

# late mean insertion of the partition's registers behind its clock pin at the slow corner, in seconds, at the pin's
# slew in ps, from the table of scripts/partition_insertion.tcl
proc cts_balance::insertion {table slew} {
  set points {}
  foreach line [lrange [split [string trim $table] \n] 1 end] {
    lassign $line corner slew_ps registers mean min max late_mean
    if {$corner eq "slow"} {
      lappend points [list $slew_ps $late_mean]
    }
  }
  if {[llength $points] < 2} {
    error "cts_balance: the insertion table has [llength $points] rows for the slow corner"
  }
  set points [lsort -real -index 0 $points]
  lassign [lindex $points 0] low low_value
  if {$slew <= $low} {
    return [expr {$low_value * 1e-12}]
  }
  foreach point [lrange $points 1 end] {
    lassign $point high high_value
    if {$slew <= $high} {
      return [expr {($low_value + ($high_value - $low_value) * ($slew - $low) / ($high - $low)) * 1e-12}]
    }
    set low $high
    set low_value $high_value
  }
  return [expr {$low_value * 1e-12}]
}

# groups as {context kind count mean}: each context's own sinks, and each partition
proc cts_balance::groups {contexts table} {
  set groups {}
  dict for {name context} $contexts {
    set sinks [dict get $context sinks]
    if {[llength $sinks]} {
      set mean [cts_balance::mean $sinks]
      if {$mean eq ""} {
        error "cts_balance: no rising clock arrival at the [llength $sinks] sinks of '$name', such as\
          [lmap iterm [lrange $sinks 0 2] {[$iterm getInst] getName}]"
      }
      lappend groups [list $name sinks [llength $sinks] $mean]
    }
    foreach pin [dict get $context partitions] {
      set sta_pin [cts_balance::sta_pin $pin]
      set time [cts_balance::arrival $sta_pin]
      set insertion [cts_balance::insertion $table [get_property $sta_pin slew_max]]
      lappend groups [list $name [[$pin getInst] getName] 0 [expr {$time + $insertion}]]
    }
  }
  return $groups
}

# least delay that every group below a context lacks, in seconds
proc cts_balance::lack {contexts context needs} {
  set least ""
  if {[dict exists $needs $context]} {
    set least [dict get $needs $context]
  }
  foreach child [dict get $contexts $context children] {
    set below [cts_balance::lack $contexts $child $needs]
    if {$below ne "" && ($least eq "" || $below < $least)} {
      set least $below
    }
  }
  return $least
}

# Entry pins of a context's own sinks where its net also serves gates or partitions: the input of each buffer
# whose tree holds only the context's own sinks, or the sink itself.
proc cts_balance::own_entries {net} {
  set entries {}
  foreach iterm [cts_balance::loads $net] {
    set inst [$iterm getInst]
    switch [cts_balance::kind $inst] {
      buffer {
        set output [cts_balance::output $inst]
        if {$output eq "NULL"} {
          continue
        }
        if {[regexp {^cts_balance_[0-9]+_[0-9]+$} [$inst getName]]} {
          lappend entries {*}[cts_balance::own_entries $output]
        } elseif {[cts_balance::pure $output]} {
          lappend entries $iterm
        } else {
          lappend entries {*}[cts_balance::own_entries $output]
        }
      }
      sink {
        lappend entries $iterm
      }
    }
  }
  return $entries
}

proc cts_balance::pure {net} {
  foreach iterm [cts_balance::loads $net] {
    set inst [$iterm getInst]
    switch [cts_balance::kind $inst] {
      buffer {
        set output [cts_balance::output $inst]
        if {$output ne "NULL" && ![cts_balance::pure $output]} {
          return 0
        }
      }
      gate - partition - other {
        return 0
      }
    }
  }
  return 1
}

# the net below a context's entry, where its own sinks and child gates hang
proc cts_balance::context_net {block contexts context} {
  if {$context eq ""} {
    return [$block findNet clk]
  }
  return [cts_balance::output [[dict get $contexts $context entry] getInst]]
}

# A gate at the root of the tree takes its delay after it, where an idle gate stops it. A gate behind another gate
# takes it ahead of its clock pin, which keeps the time that its enable has.
proc cts_balance::pad_pin {contexts context} {
  if {[dict get $contexts $context parent] eq ""} {
    return [dict get $contexts $context entry]
  }
  return [dict get $contexts $context clock]
}

# delay added top-down: each gate takes what all groups below it lack, its own sinks the rest
proc cts_balance::plan {block contexts context needs step offset} {
  set added 0
  if {$context ne ""} {
    set entry [cts_balance::pad_pin $contexts $context]
    set count [expr {int(floor(([cts_balance::lack $contexts $context $needs] - $offset) / $step))}]
    if {$count > 0} {
      cts_balance::chain $block $entry $count
      set offset [expr {$offset + $count * $step}]
      incr added $count
    }
  }
  foreach child [dict get $contexts $context children] {
    incr added [cts_balance::plan $block $contexts $child $needs $step $offset]
  }
  if {[dict exists $needs $context] && [llength [dict get $contexts $context children]]} {
    set count [expr {int(round(([dict get $needs $context] - $offset) / $step))}]
    if {$count > 0} {
      foreach own [cts_balance::own_entries [cts_balance::context_net $block $contexts $context]] {
        cts_balance::chain $block $own $count
        incr added $count
      }
    }
  }
  return $added
}

# half perimeter of the box around points {iterm x y}, in database units
proc cts_balance::span {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
    [tcl::mathfunc::min {*}$ys]}]
}

# points cut in halves across their longer side until each part spans at most limit
proc cts_balance::bisect {points limit} {
  if {[llength $points] < 2 || [cts_balance::span $points] <= $limit} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cts_balance::bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [cts_balance::bisect [lrange $sorted $half end] $limit]]
}

proc cts_balance::centre {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 1]}]
    set sum_y [expr {$sum_y + [lindex $point 2]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc cts_balance::place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# The leaf nets of the tree, each buffer's net that serves registers or SRAMs: where their loads span more
# than leaf_span_um, the loads are cut into parts that span less, and each part gets a buffer of the driver's master
# at its centre. A tree buffer is copied beside itself on its input net, so that the parts keep their depth; a gate's
# drive buffer, which an ICGx1 drives, keeps its net and drives a buffer for each part. A leaf that spans less keeps
# its buffer, moved to the centre of its loads where it stands further than 10 um from it. Nets that serve clock gates
# alone are left as the tree builder made them: split, the leaves of the merge gate's tree lengthened the nets above
# them, and every gated group of the merge came 26 to 52 ps later (a trial of this stage on r21's placement).
# Returns {moved split added}.
proc cts_balance::split_leaves {block} {
  variable leaf_span_um
  set dbu [$block getDefUnits]
  set limit [expr {int($leaf_span_um * $dbu)}]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[cts_balance::kind $inst] ne "buffer" || [regexp {^(clk_(port|root|units)_buffer|cts_pin_)} [$inst getName]]} {
      continue
    }
    set served 0
    set partition 0
    foreach iterm [cts_balance::loads $net] {
      switch [cts_balance::kind [$iterm getInst]] {
        sink {
          set served 1
        }
        partition {
          set partition 1
        }
      }
    }
    if {$served && !$partition} {
      lappend leaves $net
    }
  }
  set moved 0
  set split 0
  set added 0
  foreach net $leaves {
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set points {}
    foreach iterm [cts_balance::loads $net] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend points [list $iterm [expr {int($x)}] [expr {int($y)}]]
      }
    }
    if {![llength $points]} {
      continue
    }
    set parts [cts_balance::bisect $points $limit]
    if {[llength $parts] == 1} {
      lassign [cts_balance::centre $points] centre_x centre_y
      lassign [$driver getAvgXY] found x y
      if {(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu > 10.0} {
        cts_balance::place_at $inst $centre_x $centre_y
        incr moved
      }
      continue
    }
    set master [$inst getMaster]
    set drive [string match cts_balance_drive_* [$inst getName]]
    set input [[$inst findITerm A] getNet]
    set first 1
    foreach part $parts {
      lassign [cts_balance::centre $part] centre_x centre_y
      if {$first && !$drive} {
        cts_balance::place_at $inst $centre_x $centre_y
        set first 0
        continue
      }
      set buffer [odb::dbInst_create $block $master cts_split_$added]
      set output [odb::dbNet_create $block cts_split_net_$added]
      $output setSigType CLOCK
      [$buffer findITerm A] connect [expr {$drive ? $net : $input}]
      [$buffer findITerm Y] connect $output
      foreach point $part {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $output
      }
      cts_balance::place_at $buffer $centre_x $centre_y
      incr added
    }
    puts [format "cts_balance: %s, %d loads over %.1f um, cut into %d parts" [$net getName] [llength $points] \
      [expr {double([cts_balance::span $points]) / $dbu}] [llength $parts]]
    incr split
  }
  return [list $moved $split $added]
}

# Each partition's clock pin gets a buffer just outside the partition's edge in front of it, and the wire from its
# gate's drive buffer a repeater every repeat_um on the way. Returns the buffers added.
proc cts_balance::partition_pins {block} {
  variable drive_master
  variable repeat_um
  set dbu [$block getDefUnits]
  set master [[ord::get_db] findMaster $drive_master]
  set added 0
  foreach inst [$block getInsts] {
    if {[cts_balance::kind $inst] ne "partition"} {
      continue
    }
    set name [$inst getName]
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set gap [expr {round(1.5 * $dbu)}]
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set y [expr {[$box yMin] - $gap - [$master getHeight] / 2}]
    } else {
      set y [expr {[$box yMax] + $gap + [$master getHeight] / 2}]
    }
    lassign [[$net getFirstOutput] getAvgXY] found from_x from_y
    set distance [expr {(abs($from_x - $pin_x) + abs($from_y - $y)) / $dbu}]
    set count [expr {max(1, int(ceil($distance / $repeat_um)))}]
    set driver $net
    for {set i 1} {$i <= $count} {incr i} {
      set buffer [odb::dbInst_create $block $master cts_pin_${name}_$i]
      set output [odb::dbNet_create $block cts_pin_${name}_net_$i]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $driver
      [$buffer findITerm Y] connect $output
      set fraction [expr {double($i) / $count}]
      cts_balance::place_at $buffer [expr {$from_x + ($pin_x - $from_x) * $fraction}] \
        [expr {$from_y + ($y - $from_y) * $fraction}]
      set driver $output
      incr added
    }
    $pin disconnect
    $pin connect $driver
    puts [format "cts_balance: %s/clk %.1f um from its drive buffer, %d buffers" $name $distance $count]
  }
  return $added
}

# Each group's own registers spread about its mean, most in the free tree, whose leaves the tree builder left up to
# 67 ps apart (on r21's placement, with a late tail of six leaves behind one 60 um net). Sign-off centres the port
# window on the mean of every register of clk, so a group whose latest register is further after that mean than its
# earliest is before it, by more than a chain buffer, loses a buffer at its entry, and one the other way gains one.
# Returns {mean shortened lengthened}.
proc cts_balance::centre_groups {block contexts step} {
  set all {}
  set spans {}
  dict for {name context} $contexts {
    set times {}
    foreach iterm [dict get $context sinks] {
      if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set time [cts_balance::arrival [cts_balance::sta_pin $iterm]]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {[llength $times]} {
      lappend all {*}$times
      dict set spans $name [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set shortened 0
  set lengthened 0
  dict for {name span} $spans {
    lassign $span earliest latest
    set imbalance [expr {($latest - $mean) + ($earliest - $mean)}]
    if {abs($imbalance) <= $step} {
      continue
    }
    if {[llength [dict get $contexts $name children]] || $name eq ""} {
      set entries [cts_balance::own_entries [cts_balance::context_net $block $contexts $name]]
    } else {
      set entries [list [cts_balance::pad_pin $contexts $name]]
    }
    foreach entry $entries {
      if {$imbalance > 0} {
        if {[llength [cts_balance::own_chain $entry]]} {
          cts_balance::shorten $entry 1
          incr shortened
        }
      } else {
        cts_balance::chain $block $entry 1
        incr lengthened
      }
    }
    puts [format "cts_balance: %s, registers from %+.1f to %+.1f ps about the mean of %.1f ps" \
      [expr {$name eq "" ? "clk free" : $name}] [expr {($earliest - $mean) * 1e12}] [expr {($latest - $mean) * 1e12}] \
      [expr {$mean * 1e12}]]
  }
  return [list $mean $shortened $lengthened]
}

proc cts_balance::report {title groups target} {
  set worst 0.0
  foreach group $groups {
    lassign $group context kind count mean
    set name [expr {$context eq "" ? "clk free" : $context}]
    if {$kind ne "sinks"} {
      set name $kind
    }
    set off [expr {($mean - $target) * 1e12}]
    if {abs($off) > abs($worst)} {
      set worst $off
    }
    puts [format "cts_balance: %s, %s, %d sinks at %.1f ps (%+.1f)" $title $name $count [expr {$mean * 1e12}] $off]
  }
  puts [format "cts_balance: %s, %d groups, the farthest %+.1f ps from %.1f ps" $title [llength $groups] $worst \
    [expr {$target * 1e12}]]
}

set block [ord::get_db_block]
set handle [open $::env(PARTITION_INSERTION_TABLE)]
set insertion [read $handle]
close $handle

# the tree builder's delay buffers out
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {(^|/)delaybuf_[0-9]+} [$inst getName]] || [cts_balance::kind $inst] ne "buffer"} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach load [cts_balance::loads $output] {
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "cts_balance: $removed delay buffers of the tree builder taken out"

# An ICGx1 does not drive a tree's root net: each gate gets a buffer beside it, where its delay chain will start.
set drive_master [[ord::get_db] findMaster $cts_balance::drive_master]
set drives 0
foreach inst [$block getInsts] {
  if {[cts_balance::kind $inst] ne "gate"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set loads [cts_balance::loads $net]
  if {[llength $loads] == 1 && [string match *_drive [[[lindex $loads 0] getInst] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $drive_master cts_balance_drive_$drives]
  set driven [odb::dbNet_create $block cts_balance_drive_net_$drives]
  $driven setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $driven
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  incr drives
}
puts "cts_balance: $drives gates got a drive buffer"
puts "cts_balance: [cts_balance::partition_pins $block] buffers on the partitions' clock pins"
lassign [cts_balance::split_leaves $block] moved split added
puts "cts_balance: $moved leaf buffers moved to their loads, $split leaves split by $added buffers"
global_connect
detailed_placement
estimate_parasitics -placement
sta::find_timing 1

set contexts [cts_balance::contexts $block]
set groups [cts_balance::groups $contexts $insertion]
set target 0.0
foreach group $groups {
  set target [expr {max($target, [lindex $group 3])}]
}
cts_balance::report before $groups $target

# A first plan on an assumed step, then two rounds that correct each group at its own entry on measured delays.
set step 34e-12
set needs {}
foreach group $groups {
  lassign $group context kind count mean
  set need [expr {$target - $mean}]
  if {![dict exists $needs $context] || $need < [dict get $needs $context]} {
    dict set needs $context $need
  }
}
set added [cts_balance::plan $block $contexts "" $needs $step 0.0]
puts "cts_balance: $added buffers added"
global_connect
detailed_placement
estimate_parasitics -placement
sta::find_timing 1

set delays {}
foreach inst [$block getInsts] {
  if {[regexp {^cts_balance_[0-9]+_[0-9]+$} [$inst getName]]} {
    set in [cts_balance::arrival [get_pins [$inst getName]/A]]
    set out [cts_balance::arrival [get_pins [$inst getName]/Y]]
    if {$in ne "" && $out ne ""} {
      lappend delays [expr {$out - $in}]
    }
  }
}
if {[llength $delays]} {
  set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}
puts [format "cts_balance: a chain buffer takes %.1f ps at the slow corner" [expr {$step * 1e12}]]

for {set round 1} {$round <= 2} {incr round} {
  set groups [cts_balance::groups $contexts $insertion]
  cts_balance::report "round $round" $groups $target
  set changed 0
  foreach group $groups {
    lassign $group context kind count mean
    set count [expr {int(round(($target - $mean) / $step))}]
    if {$count == 0 || $context eq "" && $kind ne "sinks"} {
      continue
    }
    if {$kind eq "sinks" && [llength [dict get $contexts $context children]] || $context eq ""} {
      set entries [cts_balance::own_entries [cts_balance::context_net $block $contexts $context]]
    } elseif {$kind ne "sinks" && [llength [dict get $contexts $context children]]} {
      # a partition behind a gate that also serves other gates keeps what it has
      continue
    } else {
      set entries [list [cts_balance::pad_pin $contexts $context]]
    }
    foreach entry $entries {
      if {$count > 0} {
        cts_balance::chain $block $entry $count
      } else {
        cts_balance::shorten $entry [expr {-$count}]
      }
      incr changed
    }
  }
  if {!$changed} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  sta::find_timing 1
}

# A root gate whose enable has less than enable_margin of setup slack takes buffers of its delay from after it to
# ahead of its clock pin.
for {set round 1} {$round <= 2} {incr round} {
  set moved 0
  dict for {name context} $contexts {
    if {$name eq "" || [dict get $context parent] ne ""} {
      continue
    }
    set slack [get_property [get_pins $name/ENA] slack_max]
    if {$slack eq "INF" || $slack >= $cts_balance::enable_margin} {
      continue
    }
    set entry [dict get $context entry]
    set count [expr {min(int(ceil(($cts_balance::enable_margin - $slack) * 1e-12 / $step)), \
      [llength [cts_balance::own_chain $entry]])}]
    if {$count <= 0} {
      puts [format "cts_balance: enable of %s at %.1f ps, no delay after the gate to move" $name $slack]
      continue
    }
    cts_balance::shorten $entry $count
    cts_balance::chain $block [dict get $context clock] $count
    puts [format "cts_balance: enable of %s at %.1f ps, %d buffers moved ahead of the gate" $name $slack $count]
    incr moved
  }
  if {!$moved} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  sta::find_timing 1
}
lassign [cts_balance::centre_groups $block $contexts $step] mean shortened lengthened
if {$shortened || $lengthened} {
  puts "cts_balance: groups centred on the registers' mean, $shortened entries a buffer shorter, $lengthened longer"
  global_connect
  detailed_placement
  estimate_parasitics -placement
  sta::find_timing 1
}
cts_balance::report after [cts_balance::groups $contexts $insertion] $target

source $::env(PROJECT_DIR)/flow/mouhoun_arw/cts_restitch.tcl
