# Bad input for the ECO stage's router check: a NAND2 with its inputs swapped and both pins under an
# obstruction on Metal1 to Metal5, so that neither net can reach its pin without a short

# Eight router passes instead of the stage's 64, and no antenna rounds. No pass can clear a pin under an
# obstruction, the passes that retry stubborn tiles take many minutes each on it, and every antenna round
# would run the router on it again.
set route_end_iteration 8
set antenna_route_rounds 0

proc eco_case_block_pins {command operation} {
  trace remove execution check_placement enter eco_case_block_pins
  set block [ord::get_db_block]

  # A NAND2 whose inputs are two ordinary signal nets
  set gate NULL
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_nand2_1" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set net_a [[$inst findITerm A] getNet]
    set net_b [[$inst findITerm B] getNet]
    if {$net_a eq "NULL" || $net_b eq "NULL" || $net_a eq $net_b} {
      continue
    }
    if {[$net_a getSigType] eq "SIGNAL" && [$net_b getSigType] eq "SIGNAL"} {
      set gate $inst
      break
    }
  }
  if {$gate eq "NULL"} {
    fail "case eco_blocked_pins: no NAND2 with two signal inputs"
  }

  # Swap A and B
  set pin_a [$gate findITerm A]
  set pin_b [$gate findITerm B]
  $pin_a disconnect
  $pin_b disconnect
  $pin_a connect $net_b
  $pin_b connect $net_a

  # Each pin and 0.2 um around it on every layer that reaches it
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(0.2 * $dbu)}]
  set tech [[ord::get_db] getTech]
  foreach pin [list $pin_a $pin_b] {
    set box [$pin getBBox]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
      odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }
  }
  lassign [$gate getLocation] x y
  puts [format "Case: %s at (%.2f, %.2f) has its inputs swapped and both pins obstructed" \
    [$gate getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts "Case net: [$net_a getName]"
  puts "Case net: [$net_b getName]"
}

# The override is read before the database, so the defect is built when the stage first checks its
# legalized placement. That comes after the ECO's own edits and before it compares every net's pins,
# and the comparison takes both swapped nets up to be routed again.
trace add execution check_placement enter eco_case_block_pins
