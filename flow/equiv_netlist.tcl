# netlist of a layout for the equivalence check: the whole netlist, then a copy without the
# ports that the RTL ties off and the cells that have no logic
read_db $::env(EQUIV_DB)

if {[info exists ::env(EQUIV_CASE)] && $::env(EQUIV_CASE) ne ""} {
  puts "equivalence netlist: applying $::env(EQUIV_CASE)"
  source $::env(EQUIV_CASE)
}

write_verilog $::env(EQUIV_NETLIST)

# the scan outputs are tied to 0 in the RTL and driven by the chains in the layout, so they are
# taken off the compared copy, as they are off the reference
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  regsub {\[[0-9]+\]$} [$bterm getName] {} port
  if {$port in $::env(EQUIV_REMOVE_PORTS)} {
    [$bterm getNet] setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $::env(EQUIV_REMOVE_CELLS) $::env(EQUIV_COMPARED)
