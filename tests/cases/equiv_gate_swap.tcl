# one AND gate that drives a register file input becomes an OR, which the equivalence check must
# reject; a gate at a macro pin makes the difference visible at once, with no register to match
proc drives_macro {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

set victim ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "AND2x2_ASAP7_75t_R" || ![drives_macro $inst]} {
    continue
  }
  if {$victim eq "" || [string compare [$inst getName] [$victim getName]] < 0} {
    set victim $inst
  }
}
if {$victim eq ""} {
  error "equiv_gate_swap: no AND2x2_ASAP7_75t_R drives a macro pin"
}
puts "equiv_gate_swap: [$victim getName] AND2x2_ASAP7_75t_R -> OR2x2_ASAP7_75t_R"
$victim swapMaster [[ord::get_db] findMaster OR2x2_ASAP7_75t_R]
