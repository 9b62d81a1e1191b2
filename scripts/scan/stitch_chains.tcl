proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc connected_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc other_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq $direction} {
      return $iterm
    }
  }
  return NULL
}

# clock port of a flop, through buffers and clock gates
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[other_pin $inst INPUT] getNet]
    }
  }
  error "stitch_chains: no clock port found for [$flop getName]"
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The chain starts behind the input buffer that buffer_ports may have put on the port.
proc start_net {port} {
  set net [output_net $port [$port getName]]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [[lindex $loads 0] getInst]
    if {[string match BUF* [[$load getMaster] getName]]} {
      return [output_net [other_pin $load OUTPUT] "[$port getName]_buffered"]
    }
  }
  return $net
}

# serpentine by bands of four rows
proc serpentine {flops} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set band [expr {4 * [$site getHeight]}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# equal pieces, the first ones longer by one
proc split_even {items pieces} {
  set total [llength $items]
  set result {}
  set start 0
  for {set i 0} {$i < $pieces} {incr i} {
    set length [expr {$total / $pieces + ($i < $total % $pieces)}]
    lappend result [lrange $items $start [expr {$start + $length - 1}]]
    incr start $length
  }
  return $result
}

# flops by clock domain
set block [ord::get_db_block]
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_port $inst] $inst
  }
}
if {[dict size $domains] == 0} {
  error "stitch_chains: no scan flops, run swap_flops.tcl first"
}

# chains and their ends
set first_partition [$block findInst u_part0]
set chains {}
if {$first_partition eq "NULL"} {
  set chain_count 0
  while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
  }
  if {[dict keys $domains] ne {clk}} {
    error "stitch_chains: a partition holds clk flops only, found [dict keys $domains]"
  }
  foreach segment [split_even [serpentine [dict get $domains clk]] $chain_count] {
    set i [llength $chains]
    lappend chains [list $i clk $segment [start_net [$block findBTerm "scan_in\[$i\]"]] port [$block findBTerm "scan_out\[$i\]"]]
  }
} else {
  # The top's core segment i goes between scan_in[i] and the first partition, and axi_clk has a chain of its own.
  set core_chains 0
  while {[$first_partition findITerm "scan_in\[$core_chains\]"] ne "NULL"} {
    incr core_chains
  }
  foreach segment [split_even [serpentine [dict get $domains clk]] $core_chains] {
    set i [llength $chains]
    set link [$first_partition findITerm "scan_in\[$i\]"]
    set start [$link getNet]
    $link disconnect
    lappend chains [list $i clk $segment $start pin $link]
  }
  if {[lsort [dict keys $domains]] ne {axi_clk clk}} {
    error "stitch_chains: the top holds clk and axi_clk flops only, found [dict keys $domains]"
  }
  set i [llength $chains]
  lappend chains [list $i axi_clk [serpentine [dict get $domains axi_clk]] \
    [start_net [$block findBTerm "scan_in\[$i\]"]] port [$block findBTerm "scan_out\[$i\]"]]
}

# stitch
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set handle [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain $chains {
  lassign $chain i clock segment previous kind end
  foreach flop $segment {
    [$flop findITerm SI] connect $previous
    set previous [output_net [$flop findITerm QN] "[$flop getName]_qn"]
  }

  # The last flop drives the end through a buffer of its own, so that the port load stays off its functional net.
  set last [lindex $segment end]
  if {$kind eq "port"} {
    set end_net [$end getNet]
    set driver [driver_of $end_net]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set tied [[other_pin [$driver getInst] INPUT] getNet]
      set tie [driver_of $tied]
      if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
        set end_net $tied
      }
    }
    set tie [driver_of $end_net]
    if {$tie ne "NULL"} {
      if {![string match TIE* [[[$tie getInst] getMaster] getName]]} {
        error "stitch_chains: [$end getName] is driven by [[$tie getInst] getName], not by a tie cell"
      }
      set tie_inst [$tie getInst]
      $tie disconnect
      if {[connected_pin $tie_inst] eq "NULL"} {
        odb::dbInst_destroy $tie_inst
      }
    }
  } else {
    set end_net [odb::dbNet_create $block "scan_link\[$i\]"]
    $end connect $end_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_end\[$i\]"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $end_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  puts $handle "chain $i clock $clock length [llength $segment] first [[lindex $segment 0] getName] last [$last getName]"
}
close $handle
puts "stitch_chains: [llength $chains] chains, lengths [lmap chain $chains {llength [lindex $chain 2]}]"
