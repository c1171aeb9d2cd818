# one AND gate of the placed slice becomes an OR, which the equivalence check must reject
set victim ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "AND2x2_ASAP7_75t_R"} {
    if {$victim eq "" || [string compare [$inst getName] [$victim getName]] < 0} {
      set victim $inst
    }
  }
}
if {$victim eq ""} {
  error "equiv_gate_swap: no AND2x2_ASAP7_75t_R in the layout"
}
puts "equiv_gate_swap: [$victim getName] AND2x2_ASAP7_75t_R -> OR2x2_ASAP7_75t_R"
$victim swapMaster [[ord::get_db] findMaster OR2x2_ASAP7_75t_R]
