# usage: openroad -no_init -exit scripts/check_floorplan.tcl, with PARTITION_ODB set, TOP_ODB set to check the top's chains too, and CASE set to a damage script for a test
set failed 0
set open 0

proc result {verdict item text} {
  global failed open
  puts [format "%-5s %-14s %s" $verdict $item $text]
  if {$verdict eq "FAIL"} {
    incr failed
  } elseif {$verdict eq "OPEN"} {
    incr open
  }
}

proc setting {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^export $name *= *(.*)$" $text -> value]} {
    return ""
  }
  return [string trim $value]
}

read_db $::env(PARTITION_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
set core [$block getCoreArea]
set die [$block getDieArea]

# utilization of cells, taps and macros over the core, 53% +- 3
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {100.0 * $area / $core_area}]
set text [format "%.1f%% of %.0f um2" $utilization [expr {$core_area / $dbu / $dbu}]]
result [expr {abs($utilization - 53.0) <= 3.0 ? "PASS" : "FAIL"}] utilization $text

# core within 1.2 of square
set aspect [expr {max([$core dx], [$core dy]) / double(min([$core dx], [$core dy]))}]
result [expr {$aspect <= 1.2 ? "PASS" : "FAIL"}] aspect [format "%.3f" $aspect]

# banks: R0 against the east edge, MY against the west edge, each with its keep-out
set config [file join [file dirname [info script]] .. flow arw_partition config.mk]
set keep_out_x [expr {round([setting $config MACRO_ROWS_HALO_X] * $dbu)}]
set keep_out_y [expr {round([setting $config MACRO_ROWS_HALO_Y] * $dbu)}]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set banks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr banks
  set name [$inst getName]
  set box [$inst getBBox]
  set east [expr {[$box xMin] > $middle}]
  set wanted [expr {$east ? "R0" : "MY"}]
  set orientation [$inst getOrient]
  result [expr {$orientation eq $wanted ? "PASS" : "FAIL"}] orientation "$name is $orientation, wanted $wanted"

  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < $keep_out_x || [$halo yMin] < $keep_out_y || [$halo xMax] < $keep_out_x || [$halo yMax] < $keep_out_y} {
    result FAIL halo "$name has no keep-out of [setting $config MACRO_ROWS_HALO_X] x [setting $config MACRO_ROWS_HALO_Y] um"
    continue
  }
  set left [expr {[$box xMin] - $keep_out_x}]
  set right [expr {[$box xMax] + $keep_out_x}]
  set bottom [expr {[$box yMin] - $keep_out_y}]
  set top [expr {[$box yMax] + $keep_out_y}]
  set inside {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $right && [$other_box xMax] > $left && [$other_box yMin] < $top && [$other_box yMax] > $bottom} {
      lappend inside [$other getName]
    }
  }
  if {[llength $inside]} {
    result FAIL keep-out "$name has [llength $inside] cells in its keep-out, such as [lindex $inside 0]"
  } else {
    result PASS keep-out "$name is clear by [setting $config MACRO_ROWS_HALO_X] um"
  }
}
result [expr {$banks == 4 ? "PASS" : "FAIL"}] banks "$banks window banks"

# signal pins on the south edge
set away {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set box [$bterm getBBox]
  if {[$box yMin] != [$die yMin]} {
    lappend away [$bterm getName]
  }
}
if {[llength $away]} {
  result FAIL pins "[llength $away] of $pins pins off the south edge, such as [lindex $away 0]"
} else {
  result PASS pins "$pins pins on the south edge"
}

# routing layers of both levels
foreach {level layer} {arw_partition M6 mouhoun_arw M7} {
  set file [file join [file dirname [info script]] .. flow $level config.mk]
  if {![file exists $file]} {
    result FAIL layers "$level has no flow settings"
    continue
  }
  set top_layer [setting $file MAX_ROUTING_LAYER]
  result [expr {$top_layer eq $layer ? "PASS" : "FAIL"}] layers "$level routes up to $top_layer, wanted $layer"
}

# scan chains from scan_in[i] to scan_out[i], every flop in exactly one, one clock each
proc scan_load {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
      return [list flop $inst]
    }
    if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
      return [list block $inst $index]
    }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set found [scan_load [$output getNet]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        if {[$inst findITerm $pin] ne "NULL"} {
          set next [[$inst findITerm $pin] getNet]
        }
      }
    }
    set net $next
  }
  return none
}

proc check_chains {level block wanted} {
  set flops 0
  set plain 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr flops
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      incr plain
    }
  }
  if {$flops == 0} {
    result FAIL chains "$level has no scan flops"
    return
  }
  if {$plain} {
    result FAIL chains "$level has $plain flops or latches without scan"
  }

  set seen [dict create]
  set lengths {}
  for {set i 0} {$i < $wanted} {incr i} {
    set port [$block findBTerm "scan_in\[$i\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      result FAIL chains "$level chain $i has no scan_in\[$i\]"
      continue
    }
    set net [$port getNet]
    set length 0
    set blocks {}
    set clocks {}
    set end ""
    while {$net ne "NULL"} {
      set load [scan_load $net]
      lassign $load kind object index
      if {$kind eq "port"} {
        set end $object
        break
      } elseif {$kind eq "block"} {
        lappend blocks [$object getName]
        set net [[$object findITerm "scan_out\[$index\]"] getNet]
      } elseif {$kind eq "flop"} {
        if {[dict exists $seen [$object getName]]} {
          set end "a loop at [$object getName]"
          break
        }
        dict set seen [$object getName] $i
        incr length
        set clock [clock_port $object]
        if {$clock ni $clocks} {
          lappend clocks $clock
        }
        set net [[$object findITerm QN] getNet]
      } else {
        break
      }
    }
    lappend lengths $length
    set text "$level chain $i: $length flops, clock [join $clocks {, }]"
    if {[llength $blocks]} {
      append text ", through [join $blocks {, }]"
    }
    set links {}
    if {[$block findInst u_part0] ne "NULL" && $i < 8} {
      set links {u_part0 u_part1 u_part2 u_part3}
    }
    if {$end ne "scan_out\[$i\]"} {
      result FAIL chains "$text, ends [expr {$end eq "" ? "nowhere" : "at $end"}]"
    } elseif {$blocks ne $links} {
      result FAIL chains "$text, wanted through [expr {[llength $links] ? [join $links {, }] : "no partition"}]"
    } elseif {[llength $clocks] != 1} {
      result FAIL chains "$text, mixes clocks"
    } else {
      result PASS chains $text
    }
  }

  set missed [expr {$flops - [dict size $seen]}]
  if {$missed} {
    result FAIL chains "$level has $missed of $flops scan flops in no chain"
  } else {
    result PASS chains "$level has all $flops scan flops in its $wanted chains"
  }
  return $lengths
}

# chain lengths within one flop of each other, the top's axi_clk chain aside
proc check_balance {level lengths} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  result [expr {$spread <= 1 ? "PASS" : "FAIL"}] balance "$level chains $spread flop apart ([join $lengths { }])"
}

set lengths [check_chains arw_partition $block 8]
if {[llength $lengths] == 8} {
  check_balance arw_partition $lengths
}
if {[info exists ::env(TOP_ODB)] && $::env(TOP_ODB) ne ""} {
  set top_db [odb::dbDatabase_create]
  odb::read_db $top_db $::env(TOP_ODB)
  set top_block [[$top_db getChip] getBlock]
  set lengths [check_chains mouhoun_arw $top_block 9]
  if {[llength $lengths] == 9} {
    check_balance mouhoun_arw [lrange $lengths 0 7]
  }
}

if {$failed} {
  puts "FLOORPLAN CHECK FAIL: $failed items"
  exit 1
} elseif {$open} {
  puts "FLOORPLAN CHECK OPEN: $open items not yet checkable"
} else {
  puts "FLOORPLAN CHECK PASS"
}
