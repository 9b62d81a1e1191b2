set block [ord::get_db_block]

# every supply pin on a supply net
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  error "check_supply: [llength $loose] supply pins on no net, such as [lrange $loose 0 4]"
}

# each supply net in one piece; a net fed by bumps has no pins
foreach net {VDD VSS} {
  set fed_by_bumps [expr {[llength [[$block findNet $net] getBTerms]] == 0}]
  if {![check_power_grid -net $net {*}[expr {$fed_by_bumps ? "-dont_require_terminals" : ""}]]} {
    error "check_supply: $net is not in one piece"
  }
}
