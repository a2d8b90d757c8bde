# Bad input for the ECO stage's antenna check: the diodes taken off up to four gate nets that need them,
# and no antenna rounds to put diodes back
set antenna_route_rounds 0

# A net is taken only if its routed wires break the rule once its diodes are off
proc eco_case_remove_diodes {command operation} {
  trace remove execution check_placement enter eco_case_remove_diodes
  set block [ord::get_db_block]
  set diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::antenna_diode} {
      set net [[$inst findITerm A] getNet]
      if {$net ne "NULL"} {
        dict lappend diodes [$net getName] $inst
      }
    }
  }

  set taken 0
  dict for {name insts} $diodes {
    foreach inst $insts {
      [$inst findITerm A] disconnect
    }
    set net [$block findNet $name]
    if {[check_antennas -net $name] == 0} {
      foreach inst $insts {
        [$inst findITerm A] connect $net
      }
      continue
    }
    foreach inst $insts {
      odb::dbInst_destroy $inst
    }
    puts "Case: [llength $insts] diodes removed"
    puts "Case net: $name"
    if {[incr taken] == 4} {
      break
    }
  }
  if {$taken == 0} {
    fail "case eco_removed_diodes: no net breaks the antenna rule without its diodes"
  }
}

# The override is read before the database, so the diodes are removed when the stage first checks its
# legalized placement. That comes after the ECO's own edits and before it compares every net's pins,
# and the comparison takes the nets up to be routed again.
trace add execution check_placement enter eco_case_remove_diodes
