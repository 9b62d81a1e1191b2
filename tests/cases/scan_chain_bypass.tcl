# chain 3 skips one flop: the hundredth flop takes its scan input from the ninety-eighth
set block [ord::get_db_block]

proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

set net [[$block findBTerm {scan_in[3]}] getNet]
set chain {}
while {[llength $chain] < 100} {
  set flop [next_flop $net]
  if {$flop eq "NULL"} {
    error "scan_chain_bypass: chain 3 ends after [llength $chain] flops"
  }
  lappend chain $flop
  set net [[$flop findITerm QN] getNet]
}
set input [[lindex $chain 99] findITerm SI]
$input disconnect
$input connect [[[lindex $chain 97] findITerm QN] getNet]
puts "scan_chain_bypass: [[lindex $chain 98] getName] left out of chain 3"
