# usage: openroad -no_init -exit scripts/check_floorplan.tcl, with PARTITION_ODB set and CASE set to a damage script for a test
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

# scan chains from scan_in to scan_out
proc chain_end {net seen} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $seen
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          return [chain_end [$output getNet] [expr {$seen + 1}]]
        }
      }
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          return [chain_end [$output getNet] $seen]
        }
      }
    }
  }
  return -1
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops == 0} {
  result OPEN chains "not yet checkable: the database has no scan flops"
} else {
  set chains 0
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL" && [chain_end [$bterm getNet] 0] > 0} {
      incr chains
    }
  }
  result [expr {$chains == 8 ? "PASS" : "FAIL"}] chains "$chains chains through $scan_flops scan flops, wanted 8"
}

if {$failed} {
  puts "FLOORPLAN CHECK FAIL: $failed items"
  exit 1
} elseif {$open} {
  puts "FLOORPLAN CHECK OPEN: $open items not yet checkable"
} else {
  puts "FLOORPLAN CHECK PASS"
}
