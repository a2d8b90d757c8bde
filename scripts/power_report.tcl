# Power estimate of a placed or clock-tree database under the workload's activity
source flow/settings.tcl
set_thread_count [expr {min($threads, 4)}]

proc fail {message} {
  puts "POWER REPORT FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# Inputs
set database [setting POWER_DATABASE]
set activity_file [setting POWER_ACTIVITY]
set report_dir [setting POWER_REPORTS]
set scope [setting POWER_SCOPE activity_top/bench/dut]
foreach file [concat [list $database $activity_file] $corner_libs_typ] {
  if {![file readable $file]} {
    fail "missing input: $file"
  }
}
file mkdir $report_dir

# Design at the typical corner
foreach lib $corner_libs_typ {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
# A placed database has no tree yet, so its clocks stay ideal
set ::clock_tree_built [expr {[$block findInst clk_core_feed_0] ne "NULL"}]
read_sdc constraints/glacier_demod_func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set scene [sta::cmd_scene]

# Clock pins of a placed database
# Before the tree, one driver carries each whole clock domain with a slew of some 30 ns, and
# OpenSTA caps a pin's toggle rate at one over its slew. Every clock pin is given the mean
# register clock-pin slew of the baseline tree at the typical corner (32 ps) instead, so the
# registers and gates are costed as behind a tree, and the tree itself is left out.
if {!$::clock_tree_built} {
  set clock_pins [get_pins -hierarchical * -filter "is_clock"]
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      lappend clock_pins $pin
    }
  }
  set_assigned_transition 0.032 $clock_pins
}

# Activity
switch -- [file extension $activity_file] {
  .saif {
    set failed [catch {read_saif -scope $scope $activity_file} message]
  }
  .vcd {
    set failed [catch {read_vcd -scope $scope $activity_file} message]
  }
  default {
    fail "$activity_file is neither SAIF nor VCD"
  }
}
if {$failed} {
  fail "$activity_file could not be read: $message"
}

# Tie cells
# A cell without inputs is a root of OpenSTA's graph and starts at the default input activity
# (a tenth of the fastest clock, duty 0.5). The flow adds tie cells that the netlist never had,
# one on each unused reset of a flop, so their outputs are set to their constants here.
set ties 0
foreach cell [get_lib_cells */*] {
  if {[llength [get_lib_pins -quiet -of_objects $cell -filter "direction == input"]]} {
    continue
  }
  foreach port [get_lib_pins -quiet -of_objects $cell -filter "direction == output"] {
    set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == [get_name $cell]" *] \
      -filter "lib_pin_name == [get_name $port]"]
    if {[llength $pins] && [$port function] in {0 1}} {
      set_power_activity -pins $pins -density 0 -duty [$port function]
      incr ties [llength $pins]
    }
  }
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc activity {pin} {
  return [get_property $pin activity]
}

proc simulated {pin} {
  return [expr {[lindex [activity $pin] 2] in {saif vcd}}]
}

proc pin_of {inst port} {
  return [get_pins -of_objects $inst -filter "lib_pin_name == $port"]
}

# Cycles per second of the clock at a pin, 0 where no clock arrives
proc clock_rate {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    return 0.0
  }
  return [expr {1e9 / [get_property [lindex $clocks 0] period]}]
}

proc clock_names {pins} {
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks]} {
      return [join [lsort [lmap clock $clocks {get_name $clock}]] +]
    }
  }
  return "-"
}

# Registers
# OpenSTA counts the SRAMs as registers, and they are kept apart here.
set registers {}
set macros {}
foreach inst [all_registers -cells] {
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend registers $inst
  }
}
set outputs 0
set annotated 0
foreach reg $registers {
  foreach pin [get_pins -of_objects $reg -filter "direction == output"] {
    if {[get_nets -quiet -of_objects $pin] ne ""} {
      incr outputs
      incr annotated [simulated $pin]
    }
  }
}
if {$outputs == 0} {
  fail "no register outputs in $database"
}
set share [expr {double($annotated) / $outputs}]
set annotation_note [format "Register outputs with simulated activity: %d of %d (%.1f%%)" $annotated $outputs [expr {100 * $share}]]
puts $annotation_note
if {$share < 0.9} {
  fail [format "only %.1f%% of the register outputs took an activity from %s (scope %s), 90%% needed" \
    [expr {100 * $share}] $activity_file $scope]
}

# The cell that drives a pin, found back through buffers (and inverters on clock nets), as
# {instance pin}; memoized by net
set buffer_cells {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_buffer]} {
    dict set buffer_cells [get_name $cell] buffer
  } elseif {[get_property $cell is_inverter]} {
    dict set buffer_cells [get_name $cell] inverter
  }
}
set net_source {}
proc source_of {iterm {pass {buffer}}} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set key [list [$net getName] $pass]
  if {[dict exists $::net_source $key]} {
    return [dict get $::net_source $key]
  }
  set found ""
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set found [list $inst [[$driver getMTerm] getName]]
    if {[dict exists $::buffer_cells $master] && [dict get $::buffer_cells $master] in $pass} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set found [source_of $input $pass]
        }
      }
    }
  }
  dict set ::net_source $key $found
  return $found
}

# Clock gates
# A gate copy that the tree made carries no simulated activity. OpenSTA then derives its GCLK
# from the enable (clock density times GATE duty plus GATE density times clock duty), which
# takes every GATE edge for a GCLK edge. Each copy takes the simulated activity of the gate
# whose enable comes from the same driver instead. Repair may have buffered the enable net
# between them, so the driver is found through buffers.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates [get_cells -quiet -filter "ref_name == $clock_gate_cell" *]
proc enable_source {gate} {
  lassign [source_of [[sta::sta_to_db_inst $gate] findITerm GATE]] inst pin
  return [expr {$inst eq "" ? "" : "[$inst getName]/$pin"}]
}
set simulated_gclk {}
foreach gate $gates {
  set gclk [pin_of $gate GCLK]
  if {[simulated $gclk]} {
    dict set simulated_gclk [enable_source $gate] [lrange [activity $gclk] 0 1]
  }
}
set copied {}
set orphans 0
set ratios {}
foreach gate $gates {
  set gclk [pin_of $gate GCLK]
  if {[simulated $gclk]} {
    continue
  }
  set enable [enable_source $gate]
  if {$enable eq "" || ![dict exists $simulated_gclk $enable]} {
    incr orphans
    continue
  }
  lassign [dict get $simulated_gclk $enable] density duty
  if {$density > 0} {
    lappend ratios [expr {[lindex [activity $gclk] 0] / $density}]
  }
  lappend copied [list $gclk $density $duty]
}
# Every activity change makes OpenSTA propagate again on the next query, so the copies are set
# only after all the queries above
foreach copy $copied {
  lassign $copy gclk density duty
  set_power_activity -pins $gclk -density [expr {$density * 1e-9}] -duty $duty
}
set gate_note [format "Clock gates: %d, of which %d copies took the GCLK activity of their original and %d found no simulated original" \
  [llength $gates] [llength $copied] $orphans]
if {[llength $ratios]} {
  set ratios [lsort -real $ratios]
  append gate_note [format ". OpenSTA's own GCLK density on the copies was %.2f to %.2f times the original's, median %.2f" \
    [lindex $ratios 0] [lindex $ratios end] [lindex $ratios [expr {[llength $ratios] / 2}]]]
}
puts $gate_note

# Origin of every cell output's activity: simulated, propagated by OpenSTA, or OpenSTA's default
# OpenSTA's propagation never visits the SRAM read-data outputs, which only a clock-to-output
# arc reaches, and it uses an annotation only where it visits. Those outputs and the buffers
# behind them therefore show as unknown and count no internal or switching power.
set origins {}
set defaults {}
set unknown {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[get_nets -quiet -of_objects $pin] eq ""} {
    continue
  }
  set origin [lindex [activity $pin] 2]
  dict incr origins $origin
  if {$origin eq "input"} {
    lappend defaults [get_full_name $pin]
  } elseif {$origin eq "unknown"} {
    dict incr unknown [get_property [get_cells -of_objects $pin] ref_name]
  }
}
set origin_note "Cell outputs by activity origin:"
dict for {origin count} $origins {
  append origin_note " $origin $count"
}
append origin_note " (user: $ties tie outputs set to their constants and the gate copies)"
if {[llength $defaults]} {
  append origin_note ". At OpenSTA's default input activity: [join [lrange $defaults 0 4] {, }]"
}
if {[dict size $unknown]} {
  append origin_note ". Unknown, so without activity:"
  dict for {cell count} $unknown {
    append origin_note " $count $cell"
  }
}
puts $origin_note

# The clock gate above each register, empty where the clock comes from a controller without one
proc gate_of {reg} {
  lassign [source_of [[sta::sta_to_db_inst $reg] findITerm CLK] {buffer inverter}] inst pin
  if {$inst eq "" || [$inst getMaster] ne $::gate_master} {
    return ""
  }
  return [plain [$inst getName]]
}

# Power of every instance: internal, switching, leakage and total in W
set power {}
foreach inst [get_cells *] {
  dict set power [get_full_name $inst] [sta::instance_power $inst $scene]
}

proc add_power {table_name key inst} {
  upvar $table_name table
  if {![dict exists $table $key]} {
    dict set table $key {0 0.0 0.0 0.0 0.0}
  }
  set sums [lassign [dict get $table $key] count]
  set values [dict get $::power [get_full_name $inst]]
  dict set table $key [list [incr count] {*}[lmap sum $sums value $values {expr {$sum + $value}}]]
}

# Clock tree levels, by the names that flow/cts.tcl gives
set levels {
  controllers "Clock controllers (u_clock_ctrl_*)"
  ports "Port buffers (clk_*_port, clk_*_flops_*)"
  trunk "Trunk feed and branches"
  balance "Balance delay buffers (*_delay_*)"
  taps "Taps (clk_*_tap_*_N)"
  groups "Group buffers (*_group_*)"
  gates "Clock gates and copies (sg13g2_slgcp_1)"
  gated_leaves "Leaf buffers behind a gate (*_leaf)"
  leaves "Leaf buffers of ungated clusters (*_leaf_*)"
  other "Other cells on clock nets"
  gated_registers "Registers behind a gate"
  ungated_registers "Registers clocked every cycle"
  macros "SRAMs"
}
set kind {}
foreach reg $registers {
  dict set kind [get_full_name $reg] register
}
foreach macro $macros {
  dict set kind [get_full_name $macro] macro
}
set register_gate {}
foreach reg $registers {
  dict set register_gate [get_full_name $reg] [gate_of $reg]
}
set level_rows {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set domain [clock_names $outputs]
  set what [expr {[dict exists $kind $name] ? [dict get $kind $name] : ""}]
  if {$what eq "macro"} {
    set level macros
    set domain [clock_names [get_pins -of_objects $inst -filter "is_clock"]]
  } elseif {[string match u_clock_ctrl_* $name]} {
    set level controllers
    if {$domain eq "-"} {
      set domain [clock_names [get_pins -of_objects $inst -filter "is_clock"]]
    }
  } elseif {$what eq "register"} {
    set level [expr {[dict get $register_gate $name] eq "" ? "ungated_registers" : "gated_registers"}]
    set domain [clock_names [get_pins -of_objects $inst -filter "is_clock"]]
  } elseif {[get_property $inst ref_name] eq $clock_gate_cell} {
    set level gates
  } elseif {[regexp {_delay_\d+$} $name]} {
    set level balance
  } elseif {[regexp {_group_\d+$} $name]} {
    set level groups
  } elseif {[regexp {_leaf_\d+$} $name]} {
    set level leaves
  } elseif {[regexp {_leaf$} $name]} {
    set level gated_leaves
  } elseif {[regexp {^clk_(core|smp)_tap_(\d+|remote)_\d+$} $name]} {
    set level taps
  } elseif {[regexp {^clk_(core|smp)_(feed|branch|remote)_} $name]} {
    set level trunk
  } elseif {[regexp {^clk_(core|smp|scan)_(port|flops_\d+)$} $name]} {
    set level ports
  } elseif {$domain ne "-"} {
    set level other
  } else {
    continue
  }
  add_power level_rows [list $level $domain] $inst
}

# Registers and gates by module
proc module_of {name} {
  set dot [string first . $name]
  return [expr {$dot < 0 ? "(top level)" : [string range $name 0 $dot-1]}]
}
set gate_registers {}
set module_rows {}
set register_lines {}
foreach reg $registers {
  set name [get_full_name $reg]
  set module [module_of $name]
  set gate [dict get $register_gate $name]
  set reg_power [lindex [dict get $power $name] 3]
  # Share of clock cycles in which the register takes a new value
  set rate [clock_rate [get_pins -of_objects $reg -filter "is_clock"]]
  set load -1
  if {$rate > 0} {
    set load [expr {[lindex [activity [pin_of $reg Q]] 0] / $rate}]
  }
  if {![dict exists $module_rows $module]} {
    dict set module_rows $module {registers 0 gated 0 watts 0.0 loads {} idle 0 idle_watts 0.0}
  }
  dict with module_rows $module {
    incr registers
    set watts [expr {$watts + $reg_power}]
    if {$gate ne ""} {
      incr gated
    } elseif {$load >= 0} {
      lappend loads $load
      if {$load < 0.1} {
        incr idle
        set idle_watts [expr {$idle_watts + $reg_power}]
      }
    }
  }
  if {$gate ne ""} {
    dict lappend gate_registers $gate $module
  }
  lappend register_lines [list $name $module [expr {$gate eq "" ? "-" : $gate}] [format %.4f $load] \
    [format %.3f [expr {1e6 * $reg_power}]]]
}

# Share of clock cycles in which each gate is open: GCLK toggles over CLK toggles. A gate
# belongs to the module that holds most of its registers.
set module_opens {}
set gate_lines {}
foreach gate $gates {
  set name [get_full_name $gate]
  set gclk [pin_of $gate GCLK]
  set rate [clock_rate [pin_of $gate CLK]]
  set open -1
  if {$rate > 0} {
    set open [expr {[lindex [activity $gclk] 0] / (2 * $rate)}]
  }
  set counts {}
  if {[dict exists $gate_registers $name]} {
    foreach module [dict get $gate_registers $name] {
      dict incr counts $module
    }
  }
  set module "(no registers)"
  set most 0
  dict for {candidate count} $counts {
    if {$count > $most} {
      set module $candidate
      set most $count
    }
  }
  if {$open >= 0} {
    dict lappend module_opens $module $open
  }
  lappend gate_lines [list $name $module [::tcl::mathop::+ 0 {*}[dict values $counts]] [format %.4f $open] \
    [lindex [activity $gclk] 2]]
}

# Reports
proc mw {watts} {
  return [format %.3f [expr {1e3 * $watts}]]
}
proc mean {values} {
  if {[llength $values] == 0} {
    return "-"
  }
  return [format %.3f [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]]
}
set report [open $report_dir/power.rpt w]
proc out {{line ""}} {
  puts $::report $line
  puts $line
}
out "# Written by scripts/power_report.tcl"
out "Database $database"
out "Activity $activity_file (scope $scope)"
if {$::clock_tree_built} {
  out "Mode func, corner typ_1p20V_25C, placement parasitics, propagated clocks"
} else {
  out "Mode func, corner typ_1p20V_25C, placement parasitics, ideal clocks at 32 ps slew; no clock tree yet, so the"
  out "clock group holds only the controllers, the gates and the unbuffered clock nets"
}
out "Activity of the synthesized netlist's workload run, matched to this database by instance and pin name."
out "Sign-off instead simulates the final netlist, tree included, and reads the routed database's extracted"
out "parasitics, so these figures are estimates."
out $annotation_note
out $gate_note
out $origin_note
out

out "Totals by report_power group (mW)"
out [format "%-16s %10s %10s %10s %10s" Group Internal Switching Leakage Total]
set design [sta::design_power $scene]
foreach group {Total Sequential Combinational Clock Macro} index {0 1 2 3 4} {
  set values [lrange $design [expr {4 * $index}] [expr {4 * $index + 3}]]
  out [format "%-16s %10s %10s %10s %10s" $group {*}[lmap value $values {mw $value}]]
}
out

out "Clock tree by level (mW)"
out [format "%-46s %-8s %6s %10s %10s %10s %10s %8s" Level Clock Cells Internal Switching Leakage Total "uW/cell"]
set tree_total 0.0
foreach {level title} $levels {
  foreach key [lsort [dict keys $level_rows]] {
    if {[lindex $key 0] ne $level} {
      continue
    }
    lassign [dict get $level_rows $key] count internal switching leakage total
    out [format "%-46s %-8s %6d %10s %10s %10s %10s %8.2f" $title [lindex $key 1] $count \
      [mw $internal] [mw $switching] [mw $leakage] [mw $total] [expr {1e6 * $total / $count}]]
    if {$level ni {controllers gated_registers ungated_registers macros}} {
      set tree_total [expr {$tree_total + $total}]
    }
  }
}
out "Tree from the port buffers to the leaf buffers: [mw $tree_total] mW"
out

out "Registers by module"
out [format "%-20s %9s %6s %9s %6s %9s %9s %9s %9s" Module Registers Gated "Power mW" Gates "Gate open" \
  "New value" "Under 10%" "Their mW"]
foreach module [lsort [dict keys $module_rows]] {
  dict with module_rows $module {
    set opens [expr {[dict exists $module_opens $module] ? [dict get $module_opens $module] : {}}]
    out [format "%-20s %9d %6d %9s %6d %9s %9s %9d %9s" $module $registers $gated [mw $watts] [llength $opens] \
      [mean $opens] [mean $loads] $idle [mw $idle_watts]]
  }
}
out
out "Gate open: mean share of cycles with a GCLK pulse over the module's gates and copies. New value: mean share of"
out "cycles in which a register without a gate takes a new value. Under 10%: such registers that take one in fewer"
out "than ten cycles, and their power."
close $report

set table [open $report_dir/registers.tsv w]
puts $table "# Written by scripts/power_report.tcl"
puts $table "register\tmodule\tclock_gate\tnew_value_share\tpower_uw"
foreach line $register_lines {
  puts $table [join $line \t]
}
close $table
set table [open $report_dir/gates.tsv w]
puts $table "# Written by scripts/power_report.tcl"
puts $table "clock_gate\tmodule\tregisters\topen_share\tactivity_origin"
foreach line $gate_lines {
  puts $table [join $line \t]
}
close $table
puts "POWER REPORT DONE: $report_dir/power.rpt"
