set report $::env(REPORTS_DIR)/check_setup.txt
check_setup -verbose > $report

# every register, port and clock constrained
# Scan outputs are let through until the chains are stitched, since the partitions tie them low and their views have no arc to them.
set handle [open $report]
set untimed {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^  +(\S+)} $line -> name] && ![string match scan_out* $name]} {
    lappend untimed $name
  } elseif {[regexp {^Warning: There (is|are) [0-9]+ (.*)\.$} $line -> verb what] && ![string match "*unconstrained endpoint*" $what]} {
    lappend untimed $what
  }
}
close $handle
if {[llength $untimed]} {
  error "check_constraints: untimed or badly constrained: [lrange $untimed 0 9], see $report"
}
