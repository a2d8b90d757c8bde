# Bad input for the ECO stage's reading after routing: one round only, and once the round has routed, a
# load far past its driver's capacitance limit on an output port and an input delay that breaks hold at
# the register behind cfg_data[5], so that the reading finds misses of both kinds that no later round
# can mend
set eco_rounds 1

proc eco_case_routed_load {command operation} {
  trace remove execution write_db enter eco_case_routed_load
  set loaded 0
  foreach port [all_outputs] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [set net [$bterm getNet]] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set_load 2.0 $port
        puts "Case: 2 pF on output port [get_full_name $port]"
        puts "Case pin: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set loaded 1
        break
      }
    }
    if {$loaded} {
      break
    }
  }
  if {!$loaded} {
    fail "case eco_routed_load: no output port with a driving cell"
  }
  set port [get_ports {cfg_data[5]}]
  set_input_delay -min -3.0 -clock clk_core $port
  set end [lindex [find_timing_paths -from $port -path_delay min] 0]
  if {$end eq "" || [$end slack] >= 0} {
    fail "case eco_routed_load: the input delay on cfg_data\[5\] breaks no hold check"
  }
  puts "Case: minimum input delay of -3 ns on cfg_data\[5\]"
  puts "Case pin: [get_full_name [$end pin]]"
}

# The override is read before the stage's own procedures exist. A round first writes a database when
# it has routed and filled, for the copy that it extracts, so the defects go in there, ahead of the
# reading after routing.
trace add execution write_db enter eco_case_routed_load
