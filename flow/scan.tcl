# Scan chains, stitched by location
source flow/common.tcl
open_stage pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rough placement for the chain order and the pins
global_placement -skip_io -density $place_density -overflow $scan_place_overflow \
  -pad_left $place_pad_global -pad_right $place_pad_global
if {$pin_start_def eq ""} {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_min_distance
}

# One tie cell beside each tied pin, now that the pins have places
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# Domain of each scan flop, traced from its clock pin back through clock gates to a controller
set roots [dict create]
foreach {controller clock} {u_clock_ctrl_core clk_core u_clock_ctrl_smp clk_smp} {
  dict set roots $controller.u_mux.u_cell $clock
}
proc clock_domain {inst roots} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [string map {\\ {}} [$driver getName]]
    if {[dict exists $roots $name]} {
      return [dict get $roots $name]
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set scan_masters [dict values $scan_flop_map]
set flops [dict create clk_core {} clk_smp {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set domain [clock_domain $inst $roots]
  if {$domain eq ""} {
    fail "scan flop [$inst getName] is not clocked through a controller"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $inst $x $y]
}
set core_count [llength [dict get $flops clk_core]]
set smp_count [llength [dict get $flops clk_smp]]
set smp_chains [expr {max(1, round($scan_chain_count * $smp_count / double($core_count + $smp_count)))}]
set core_chains [expr {$scan_chain_count - $smp_chains}]
puts "Scan flops: $core_count on clk_core in $core_chains chains, $smp_count on clk_smp in $smp_chains chains"

# Order by location
# Each domain is cut into horizontal bands of equal flop count, one band a chain. A chain
# runs east along the lower half of its band and back west along the upper half, so it
# starts and ends near the scan ports at the west end.
proc serpentine {members} {
  set members [lsort -integer -index 2 $members]
  set half [expr {[llength $members] / 2}]
  set outward [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $members $half end]]
  return [concat $outward $back]
}
proc split_chains {members count} {
  set members [lsort -integer -index 2 $members]
  set total [llength $members]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend chains [end_outside_crossings [serpentine [lrange $members $first $last]]]
  }
  return $chains
}
# No chain ends on a register that starts a clock domain crossing. Its scan output would take the
# crossing's data past its synchronizer or select, and sign-off's crossing check fails that path
# (chain 7 ended on a sample FIFO word in the first release 1.2 run). The last such register
# moves behind the nearest register that starts none.
proc end_outside_crossings {members} {
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set name [string map {\\ {}} [[lindex $members $index 0] getName]]
    set excluded 0
    foreach pattern $::scan_end_excluded {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      break
    }
  }
  if {$index < 0} {
    fail "every flop of a chain starts a crossing"
  }
  if {$index == $last} {
    return $members
  }
  puts "Scan: [string map {\\ {}} [[lindex $members $index 0] getName]] moved to the end of its chain"
  return [concat [lreplace $members $index $index] [list [lindex $members $index]]]
}

set chains {}
foreach chain [split_chains [dict get $flops clk_core] $core_chains] {
  lappend chains [list clk_core $chain]
}
foreach chain [split_chains [dict get $flops clk_smp] $smp_chains] {
  lappend chains [list clk_smp $chain]
}

# Stitch: scan_in to the first SCD, each Q to the next SCD, the last Q to scan_out
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}
set ties {}
set index 0
foreach chain $chains {
  lassign $chain domain members
  set previous [port_net "scan_in\[$index\]"]
  foreach member $members {
    set inst [lindex $member 0]
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$out_port getNet]
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      }
    }
    $out_port disconnect
  }
  $out_port connect $previous
  incr index
}

# The tie cells that held scan_out low go once nothing else reads them. They are taken in the order
# of their names. Sorted as object handles, the order followed memory addresses: this stage's database
# then came out with other bytes from run to run (the same DEF), and global placement of the same
# netlist came out differently after it.
foreach tie_name [lsort -unique [lmap tie $ties {$tie getName}]] {
  set tie [$block findInst $tie_name]
  set loads 0
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $tie
  }
}

# Hand-off: plain list and DEF SCANCHAINS
set out_dir $build_dir/scan
file mkdir $out_dir
set listing [open $out_dir/$design.chains w]
set scandef [open $out_dir/$design.scandef w]
puts $listing "# Written by flow/scan.tcl: scan chains of $design, scan_in to scan_out, one flop a line"
puts $scandef "# Written by flow/scan.tcl"
puts $scandef "SCANCHAINS [llength $chains] ;"
set report [open [report_stage scan]/chains.rpt w]
puts $report "# Written by flow/scan.tcl"
set index 0
foreach chain $chains {
  lassign $chain domain members
  puts $listing "chain $index $domain [llength $members] scan_in\[$index\] scan_out\[$index\]"
  puts $scandef "- chain$index\n  + START PIN scan_in\[$index\]\n  + ORDERED"
  set length 0.0
  set last_x 0
  set last_y [lindex $members 0 2]
  foreach member $members {
    lassign $member inst x y
    puts $listing "  [string map {\\ {}} [$inst getName]]"
    puts $scandef "    [$inst getName] ( IN SCD ) ( OUT Q )"
    set length [expr {$length + (abs($x - $last_x) + abs($y - $last_y)) / double($dbu)}]
    set last_x $x
    set last_y $y
  }
  puts $scandef "  + STOP PIN scan_out\[$index\] ;"
  puts $report [format "chain %d  %-8s  %5d flops  %8.0f um" $index $domain [llength $members] $length]
  incr index
}
puts $scandef "END SCANCHAINS"
close $listing
close $scandef
close $report

check_supplies
check_constraints
save_stage scan
