set block [ord::get_db_block]

# scan enable net
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  error "swap_flops: the design has no scan_en port"
}
set scan_net [$scan_port getNet]
if {$scan_net eq "NULL"} {
  set scan_net [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_net
}

# Drop the tie cell behind a pin that is moved to another net, once it drives nothing else.
proc release_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set ties {}
  set others 0
  foreach other [$net getITerms] {
    if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
      lappend ties [$other getInst]
    } else {
      incr others
    }
  }
  if {$others == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# flops to SDFH of the same drive and Vt
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$old_master getName] -> drive vt]} {
    continue
  }
  set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$new_master eq "NULL"} {
    error "swap_flops: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set module [$inst getModule]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $new_master $name 0 $module]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_net
  $flop setOrient $orientation
  $flop setLocation {*}$location
  if {$status ne "NONE"} {
    $flop setPlacementStatus $status
  }
  incr swapped
}

# Clock gates that synthesis inferred have SE tied low, and join scan_en here so that shift sees a free clock.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] eq $scan_net} {
    continue
  }
  release_pin $enable
  $enable connect $scan_net
  incr joined
}

puts "swap_flops: $swapped flops made scan flops, $joined clock gates joined to scan_en"
