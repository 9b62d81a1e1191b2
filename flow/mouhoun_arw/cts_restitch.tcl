# Sourced by flow/mouhoun_arw/cts_balance.tcl once the tree is built. Stitching by location at global placement runs
# each chain across gated and free branches whose registers arrive up to 240 ps apart at the slow corner, and a shift
# path into a late register then misses hold (1,250 scan inputs in run r11). Each top chain keeps its flops and its
# ends, and is ordered again: by arrival in bins of 30 ps, the latest bin first, so that every step between bins goes
# to an earlier register, and in a serpentine by location inside a bin. The chain-end buffers also lose the brackets
# in their names, which the extracted parasitics cannot match.

namespace eval cts_restitch {}

proc cts_restitch::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set block [ord::get_db_block]
set bin 30e-12
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set report [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
set restitched 0
foreach inst [$block getInsts] {
  if {![regexp {^scan_end\\?\[([0-9]+)\\?\]$} [$inst getName] -> chain]} {
    continue
  }
  # The chain, from its end back to the net that feeds its first flop. Hold buffers that placement put on a shift
  # path alone serve the old order and go.
  set flops {}
  set dropped {}
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [cts_restitch::driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[string match BUF* [[$cell getMaster] getName]] && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
      # only a buffer that a flop or another such buffer drives; the port buffer at the chain's start stays
      set source [cts_restitch::driver [[$cell findITerm A] getNet]]
      while {$source ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
        set source [cts_restitch::driver [[[$source getInst] findITerm A] getNet]]
      }
      if {$source ne "NULL" && [string match SDFH* [[[$source getInst] getMaster] getName]]} {
        lappend dropped $cell
        set net [[$cell findITerm A] getNet]
        continue
      }
    }
    if {![string match SDFH* [[$cell getMaster] getName]]} {
      break
    }
    set flops [linsert $flops 0 $cell]
    set net [[$cell findITerm SI] getNet]
  }
  set start $net
  foreach cell $dropped {
    set output [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
  if {![llength $flops]} {
    error "cts_restitch: chain $chain has no flops"
  }

  set keyed {}
  foreach flop $flops {
    set pin [get_pins -quiet "[$flop getName]/CLK"]
    if {[llength $pin] != 1} {
      error "cts_restitch: no timing pin for [$flop getName]/CLK"
    }
    set arrival [cts_balance::arrival $pin]
    if {$arrival eq ""} {
      error "cts_restitch: [$flop getName] has no clock arrival"
    }
    set group [expr {-int(floor($arrival / $bin))}]
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $group $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {lindex $item 3}]

  set previous $start
  foreach flop $ordered {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set end_input [$inst findITerm A]
  $end_input disconnect
  $end_input connect $previous
  $inst rename scan_end_$chain
  incr restitched
  puts $report "chain $chain length [llength $ordered] shift-path buffers removed [llength $dropped] bins [llength [lsort -unique [lmap item $keyed {lindex $item 0}]]] first [[lindex $ordered 0] getName] last [[lindex $ordered end] getName]"
}
close $report
if {$restitched == 0} {
  error "cts_restitch: no chain-end buffer found"
}
puts "cts_restitch: $restitched chains ordered by clock arrival"
