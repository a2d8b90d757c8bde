# Bad input for the ECO stage's reading of the limits after routing: one round only, and a load far
# past its driver's capacitance limit put on an output port once the round has routed, so that the
# reading finds a miss that no later round can mend
set eco_rounds 1

proc eco_case_routed_load {command operation} {
  trace remove execution write_db enter eco_case_routed_load
  foreach port [all_outputs] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [set net [$bterm getNet]] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set_load 2.0 $port
        puts "Case: 2 pF on output port [get_full_name $port]"
        puts "Case pin: $driver"
        return
      }
    }
  }
  fail "case eco_routed_load: no output port with a driving cell"
}

# The override is read before the stage's own procedures exist. A round first writes a database when
# it has routed and filled, for the copy that it extracts, so the load goes on there, ahead of the
# reading of the limits.
trace add execution write_db enter eco_case_routed_load
