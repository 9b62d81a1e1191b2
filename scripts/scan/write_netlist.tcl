# usage: openroad -no_init -exit scripts/scan/write_netlist.tcl, with ODB and NETLIST set, and CASE set to an edit script for a test
read_db $::env(ODB)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

# cells without a logic function stay out of the simulation
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
