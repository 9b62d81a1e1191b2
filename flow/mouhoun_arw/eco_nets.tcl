# Procedures shared by the top's ECO scripts (eco.tcl, eco_replay.tcl, eco_route.tcl).

# the signal nets of a cell (as in flow/arw_partition/eco.tcl, an input of the partition's ECO stage, left as it is)
proc eco_signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# placed cells, other than those given, that abut one of them in its row (a gap of up to one site between them)
proc eco_neighbours {block insts} {
  set site [expr {[[lindex [$block getRows] 0] getSpacing]}]
  set given {}
  foreach inst $insts {
    dict set given [$inst getName] 1
  }
  # the cells of each row, in buckets of 5 um
  set bucket 5000
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [dict exists $given [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    for {set b [expr {[$box xMin] / $bucket}]} {$b <= [$box xMax] / $bucket} {incr b} {
      dict lappend rows [list [$box yMin] $b] $inst
    }
  }
  set found {}
  foreach inst $insts {
    set box [$inst getBBox]
    set low [expr {[$box xMin] - $site}]
    set high [expr {[$box xMax] + $site}]
    for {set b [expr {$low / $bucket}]} {$b <= $high / $bucket} {incr b} {
      set key [list [$box yMin] $b]
      if {![dict exists $rows $key]} {
        continue
      }
      foreach other [dict get $rows $key] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $low && [$other_box xMin] <= $high} {
          dict set found [$other getName] $other
        }
      }
    }
  }
  return [dict values $found]
}

proc eco_report {title} {
  puts "eco: $title"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}

# each cell's location and master, to find what an ECO step added, moved or resized
proc eco_snapshot {block} {
  set snapshot {}
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $snapshot
}

# A cell's master without its threshold voltage: ASAP7's RVT, LVT and SLVT cells share size and pins, and differ
# only in the implant layers, so that a swap between them leaves every wire valid.
proc eco_vt_base {master} {
  regsub {_75t_(R|L|SL)$} $master {} base
  return $base
}

# Only cells that the ECO adds or resizes may move while the placer legalizes (a resized flop may be wider).
proc eco_place_new_cells {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [eco_vt_base [lindex [dict get $before $name] 1]] eq [eco_vt_base [[$inst getMaster] getName]] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Cells added, moved or resized since the snapshot, as {added changed swapped edited}: a cell swapped to another
# threshold voltage in place is counted but not edited, since its wires stay valid.
proc eco_edits {block before} {
  set added 0
  set changed 0
  set swapped 0
  set edited {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      incr added
      lappend edited $inst
    } elseif {[dict get $before $name] eq [list [$inst getLocation] $master]} {
      continue
    } elseif {[lindex [dict get $before $name] 0] eq [$inst getLocation] &&
        [eco_vt_base [lindex [dict get $before $name] 1]] eq [eco_vt_base $master]} {
      incr swapped
    } else {
      incr changed
      lappend edited $inst
    }
  }
  return [list $added $changed $swapped $edited]
}

# destroys the wires of the given nets, of every net of the edited cells and of the cells that abut them in their
# rows; returns the number of nets
proc eco_unroute {block nets edited} {
  set touched $nets
  foreach inst $edited {
    lappend touched {*}[eco_signal_nets $inst]
  }
  set neighbours [eco_neighbours $block $edited]
  foreach inst $neighbours {
    lappend touched {*}[eco_signal_nets $inst]
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $neighbours] old cells abut the edited ones; [llength $touched] nets to route again"
  return [llength $touched]
}

# The drivers of the pins over their slew limit are swapped a size up in their own family and threshold voltage, a
# step a round. repair_design estimates the nets that it looks at from placement, and passed the port buffers of the
# north AXI pins, which drive 106 um of wire over u_part0 and u_part1, at up to 360 ps on the extracted parasitics
# (r21). Returns the number of swaps.
proc eco_size_slew {block rounds} {
  set pattern {^([A-Za-z0-9]+)x([0-9]+)[a-z]*_ASAP7_75t_(R|L|SL)$}
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp $pattern [$master getName] -> family drive vt]} {
        dict lappend sizes "$family $vt" [list [$master getWidth] $master]
      }
    }
  }
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set drivers {}
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {[llength $pin] != 1} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] == 1} {
        dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
      }
    }
    set swapped 0
    foreach inst [dict keys $drivers] {
      if {[$inst isDoNotTouch] || ![regexp $pattern [[$inst getMaster] getName] -> family drive vt]} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      foreach size [lsort -integer -index 0 [dict get $sizes "$family $vt"]] {
        if {[lindex $size 0] > $width} {
          $inst swapMaster [lindex $size 1]
          incr swapped
          break
        }
      }
    }
    puts "eco: slew round [expr {$round + 1}], [dict size $drivers] drivers, $swapped swapped a size up"
    incr swaps $swapped
    if {$swapped == 0} {
      break
    }
  }
  return $swaps
}
