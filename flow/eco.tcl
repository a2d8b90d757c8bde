# ECO on the routed database: rebuffer chains, input port cells, leftover slew, capacitance, setup and
# hold misses, then the changed nets routed again and the limits read again on the extracted result
source flow/common.tcl
set ::clock_tree_built 1
set out_dir $build_dir/eco
file mkdir $out_dir

# Rounds
# Each round is a session of its own on the database of the round before, the first on the routed
# stage. A round ends with the slew and capacitance limits and the setup and hold slack read on its
# extracted wires, with the flow's constraints and in each of sign-off's modes; a round with no
# miss gives the stage's database. The release run at 7623291 met every limit before its ECO
# routed about 2,580 nets again and missed one after it (an SRAM output, 65.68 fF against 64 fF),
# and the release run at c13b64d repaired hold to 0.030 ns and read -0.001 ns at an SRAM data pin
# after routing. Only a reading after routing sees such misses. The number of rounds is eco_rounds.
if {![info exists ::env(ECO_ROUND)]} {
  set input $build_dir/route/$design.odb
  set summary [open [report_stage eco]/summary.rpt w]
  puts $summary "# Written by flow/eco.tcl"
  for {set round 0} {$round < $eco_rounds} {incr round} {
    set log $out_dir/round_$round.log
    set ::env(ECO_ROUND) $round
    set ::env(ECO_INPUT) $input
    set failed [catch {exec openroad -no_init -exit -threads $threads flow/eco.tcl >& $log}]
    set file [open $log]
    set text [read $file]
    close $file
    puts "== ECO round $round"
    puts $text

    # The derivative's round 1 at 2dbeb23 stopped in the setup repair with RSZ-0074, a net whose
    # incremental global route reached one of its four pins, also when the repair ran again in the
    # same session without buffering. A fresh session of that round that repaired setup by sizing and
    # pin swaps alone ended without a miss. Such a round runs once more that way, and the setup margin
    # check still reads what it leaves. The four-channel round 0 at cd8c9f6 stopped in the same repair
    # with GRT-0703 (no segment of the incremental global route at a pin's position) in the step that
    # resized two gates and swapped the inputs of two; a fresh session that repaired setup by sizing
    # alone went on. Such a round runs once more that way.
    set retry {}
    if {$failed && [regexp {ERROR RSZ-0074} $text]} {
      set retry {sizeup,swap "sizing and pin swaps alone" RSZ-0074}
    } elseif {$failed && [regexp {ERROR GRT-0703} $text]} {
      set retry {sizeup "sizing alone" GRT-0703}
    }
    if {[llength $retry] > 0} {
      lassign $retry sequence how message
      set ::env(ECO_SETUP_SEQUENCE) $sequence
      set failed [catch {exec openroad -no_init -exit -threads $threads flow/eco.tcl >& $log}]
      unset ::env(ECO_SETUP_SEQUENCE)
      set file [open $log]
      set text [read $file]
      close $file
      puts "== ECO round $round again, setup repaired by $how"
      puts $text
      puts $summary "round $round ran again with setup repaired by $how ($message)"
    }
    if {$failed} {
      # The round's own stop is in its log, shown above
      if {[regexp -line {^FLOW FAIL: } $text]} {
        exit 1
      }
      fail "ECO round $round stopped without a message, see $log"
    }
    set file [open $out_dir/round_$round.misses]
    set misses [split [string trim [read $file]] \n]
    close $file
    set file [open [report_stage eco]/round_$round/summary.rpt]
    puts $summary "round $round:"
    puts -nonewline $summary [read $file]
    close $file
    puts $summary "misses after routing: [llength $misses]"
    # In the last round, mode hold slack left between zero and the floor is reported and kept
    set short [lsearch -all -inline -regexp $misses {^(func|shift|capture) hold (slow|fast) [0-9.]+ ns }]
    if {[llength $misses] > 0 && $round == $eco_rounds - 1 && [llength $short] == [llength $misses]} {
      puts "ECO: [llength $short] mode hold endpoints under the floor of $eco_mode_hold_floor ns left:\n[join $short \n]"
      puts $summary "mode hold endpoints under the floor left: [llength $short]"
      set misses {}
    }
    if {[llength $misses] == 0} {
      close $summary
      foreach report {after.rpt electrical_after.rpt setup_ends.rpt hold_ends.rpt modes.rpt} {
        file copy -force [report_stage eco]/round_$round/$report [report_stage eco]/$report
      }
      file copy -force $out_dir/round_$round.odb $out_dir/$design.odb
      puts "ECO: no miss after round $round"
      exit 0
    }
    set input $out_dir/round_$round.odb
  }
  close $summary
  puts "Misses after the last round:\n[join $misses \n]"
  fail "[llength $misses] misses left after routing, see $out_dir/round_[expr {$round - 1}].misses"
}
set round $::env(ECO_ROUND)
set report_dir [report_stage eco]/round_$round
file mkdir $report_dir

read_libraries
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Net names
# A net named like an instance makes the written netlist unreadable for Yosys. The tap
# balance buffers of af8f34b gave their output nets the buffers' own names, so such nets are renamed.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_out"
    incr renamed
  }
}
puts "Nets renamed because an instance has their name: $renamed"

# Parasitics as sign-off reads them
extract_nominal $::env(ECO_INPUT) $out_dir/nominal.spef

# Nets that the edits change are timed with placement estimates, every other net with its
# extracted parasitics. The fill cells go first: removing cells once the estimates are set
# leaves the estimator inconsistent (EST-0104), and repair then stops.
remove_fillers
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement
read_corner_spefs $out_dir/nominal.spef

# The port budgets count from the registers' mean clock arrival, so the constraints are read
# once the clock nets carry their extracted parasitics
read_checked_sdc $flow_sdc
add_hold_guards
set_dont_use $dont_use_cells

report_corners $report_dir/before.rpt "flow/eco.tcl, round $round, routed database before its edits"
report_check_types -scenes slow -max_slew -max_capacitance -violators > $report_dir/electrical_before.rpt

# Sign-off's modes on the same parasitics, mended after the flow's own repair below
set mode_results [read_modes $::env(ECO_INPUT) $out_dir/nominal.spef $report_dir/modes_before $eco_mode_hold_floor]
write_mode_report $report_dir/modes_before.rpt "flow/eco.tcl, round $round, routed database before its edits" $mode_results
set mode_flow_holds [flow_hold_slacks [mode_misses $mode_results]]

# Cells and nets before the edits
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Rebuffer chains
# Setup repair in the earlier stages left runs of a dozen or more single-load buffers within a
# few microns of each other, up to 3 ns of plain delay on the worst paths. A run of three or
# more that carries a path under the setup margin is removed before any repair. The list is
# checked to be non-empty, because remove_buffers without names strips every buffer, the
# clock tree too.
set eco_setup_margin 0.15
proc driver_iterm {inst} {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set chain_names {}
set chain_drivers {}
foreach inst [$block getInsts] {
  if {![chain_buffer $inst]} {
    continue
  }
  set driver [driver_iterm $inst]
  if {$driver ne "NULL" && [chain_buffer [$driver getInst]] && [next_in_chain [$driver getInst]] eq $inst} {
    continue
  }
  set chain [list $inst]
  while {[set next [next_in_chain [lindex $chain end]]] ne "NULL"} {
    lappend chain $next
  }
  set slack [get_property [get_pins [$inst getName]/X] slack_max]
  if {[llength $chain] >= 3 && $driver ne "NULL" && $slack < $eco_setup_margin} {
    puts [format "Rebuffer chain of %d after %s, slack %.3f ns" [llength $chain] [[$driver getInst] getName] $slack]
    lappend chain_drivers $driver
    foreach buffer $chain {
      lappend chain_names [$buffer getName]
    }
  }
}
if {[llength $chain_names]} {
  remove_buffers {*}$chain_names
}
puts [format "Rebuffer chains removed: %d, %d buffers, setup WNS %.3f ns" [llength $chain_drivers] \
  [llength $chain_names] [sta::worst_slack -max -scene slow]]

# Incremental global routing in. The router takes up only nets that change from here on, so
# each net that a removed chain merged is disconnected from its driver and connected again.
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach driver $chain_drivers {
  set net [$driver getNet]
  $driver disconnect
  $driver connect $net
}

# Input port cells
# The placer leaves the first cell on some input ports' nets hundreds of microns from the port, so
# that the port's net is a long wire. A timing model lumps a port's net into one pin capacitance: in
# the views of the release run at 7623291 that put cfg_data[2] 22 to 31 ps off the flat block, where
# hold repair had put a delay cell 580 um from the port on the port's net. An input port whose net
# has one cell besides antenna diodes, further than port_cell_distance from the port, gets that cell
# and its diodes moved to the port; the legalization below places them. Where many ports lie side by
# side, legalization spreads their cells along the edge, some further than port_cell_distance, and a
# later round moves those again. The clocks' ports keep their tree roots where the trees were built.
set port_cell_distance 25.0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_cells_moved {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set cells {}
  set diodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $antenna_diode} {
      lappend diodes $inst
    } else {
      lappend cells $inst
    }
  }
  if {[llength $cells] != 1} {
    puts "Input port [$bterm getName]: [llength $cells] cells on its net, left in place"
    continue
  }
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set cell_box [[lindex $cells 0] getBBox]
  set distance [expr {(abs(([$cell_box xMin] + [$cell_box xMax]) / 2 - $port_x)
    + abs(([$cell_box yMin] + [$cell_box yMax]) / 2 - $port_y)) / double($dbu)}]
  if {$distance <= $port_cell_distance} {
    continue
  }
  foreach inst [concat $cells $diodes] {
    set master [$inst getMaster]
    set x [expr {min(max($port_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($port_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    lappend port_cells_moved [$inst getName]
  }
  puts [format "Input port %s: %s (%s) and %d diodes moved %.0f um to the port" [$bterm getName] \
    [[lindex $cells 0] getName] [[[lindex $cells 0] getMaster] getName] [llength $diodes] $distance]
}

# The moves above and the chain drivers' reconnections edit the database directly, and the
# parasitics estimator only marks their nets. A marked net still pending when a repair command
# starts stops it (EST-0104). A limit or margin buffer ahead of the repairs used to clear the marks,
# and the derivative's round 1 of d1c9e07, which had none, stopped at its first port hold buffer.
# Setting the nets again right after the moves was not enough: after a setup repair that found
# nothing to do, the first port hold buffer of 5fd447f's round 1 still stopped, and with the nets set
# again just ahead of it the round went on. So the nets are set again after the moves and ahead of
# each hold repair: placement estimates for all, the extracted parasitics read over them, and
# placement estimates again for every net of a moved cell or chain driver.
proc set_parasitics_again {where} {
  if {![llength $::port_cells_moved] && ![llength $::chain_drivers]} {
    return
  }
  estimate_parasitics -placement
  read_corner_spefs $::out_dir/nominal.spef
  foreach name $::port_cells_moved {
    estimate_cell_nets $name
  }
  foreach driver $::chain_drivers {
    estimate_cell_nets [[$driver getInst] getName]
  }
  puts "Parasitics set again $where: [llength $::port_cells_moved] moved cells and [llength $::chain_drivers] chain drivers on placement estimates"
}
set_parasitics_again "after the moves"

# Slew and capacitance
# Pins over their limit at the slow corner, by kind. Antenna diodes add to a net's capacitance
# but are no fanout here, so fanout is left out.
proc limit_misses {} {
  sta::redirect_string_begin
  report_check_types -scenes slow -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set misses {}
  set kind {}
  foreach line [split $report \n] {
    if {[regexp {^max (slew|capacitance)$} [string trim $line] -> found]} {
      set kind $found
    } elseif {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin_name]} {
      if {$kind eq ""} {
        fail "limit report: a violation outside a section: $line"
      }
      lappend misses $kind $pin_name
    }
  }
  return $misses
}

# Limits and slack on the routed and extracted result, one line a miss: a pin over its slew or
# capacitance limit, or a corner's worst setup or hold slack under zero with its endpoint
proc routed_misses {file} {
  set channel [open $file w]
  foreach {kind pin_name} [limit_misses] {
    puts $channel "$kind $pin_name"
  }
  foreach corner $::corner_names {
    foreach {check limit} {setup max hold min} {
      set slack [sta::worst_slack -$limit -scene $corner]
      if {$slack < 0} {
        # One path a group; the worst of them ends where the corner's worst slack is
        set worst ""
        foreach end [find_timing_paths -path_delay $limit -scenes $corner -group_path_count 1] {
          if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
          }
        }
        puts $channel [format "%s %s %.4f ns %s" $check $corner $slack [get_full_name [$worst pin]]]
      }
    }
  }
  close $channel
}

# Macro outputs within macro_output_margin of their capacitance limit. Every round routes the
# macros' pin nets again (see below), and in the release run at 7623291 one SRAM output came out
# 3% over its limit, so those near it are mended ahead of routing too.
set macro_output_margin 0.85
proc macro_output_margins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      sta::redirect_string_begin
      report_check_types -max_capacitance -net [get_nets [[$iterm getNet] getName]] -scenes slow -digits 5
      set report [sta::redirect_string_end]
      if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $report -> pin_name limit cap]} {
        fail "no capacitance check on the net of [$inst getName]/[[$iterm getMTerm] getName]: $report"
      }
      if {$cap > $::macro_output_margin * $limit} {
        lappend found $pin_name
      }
    }
  }
  return $found
}

proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The next drive strength of the same cell, or nothing
proc stronger_cell {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> stem drive]} {
    return ""
  }
  set choices {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set other_name [$other getName]
      set suffix [string range $other_name [string length ${stem}_] end]
      if {[string match ${stem}_* $other_name] && [string is digit -strict $suffix] && $suffix > $drive} {
        lappend choices [list $other_name $suffix]
      }
    }
  }
  foreach choice [lsort -integer -index 1 $choices] {
    set name [lindex $choice 0]
    set barred 0
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      return $name
    }
  }
  return ""
}

# Driver of a net among its instance pins, or NULL for a port
proc driver_iterm_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A slow edge at a load pin gets a buffer right at the pin, whatever made the edge slow. An
# overloaded driver is made stronger, or, where it is a macro, buffered at its pin so that the
# long wire hangs on the buffer.
set eco_buffer sg13g2_buf_4
set changes [open $report_dir/changes.rpt w]
puts $changes "# Written by flow/eco.tcl"
set misses [limit_misses]
set macro_margin_buffers 0
foreach pin_name [macro_output_margins] {
  if {[lsearch -exact $misses $pin_name] < 0} {
    lappend misses "capacitance margin" $pin_name
    incr macro_margin_buffers
  }
}
foreach {kind pin_name} $misses {
  set pin [get_pins $pin_name]
  set net_name [get_full_name [get_nets -of_objects $pin]]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set inst_name [get_full_name [get_cells -of_objects $pin]]
  if {[get_property $pin direction] eq "input"} {
    insert_buffer -buffer_cell $eco_buffer -net $net_name -load_pins [list $pin_name] \
      -location [pin_xy $pin] -buffer_name eco_buffer -net_name eco_net
    puts $changes "$kind at $pin_name: a buffer ($eco_buffer) ahead of the pin"
    continue
  }
  set stronger [expr {[[$inst getMaster] isBlock] ? "" : [stronger_cell $inst]}]
  if {$stronger ne ""} {
    set weaker [[$inst getMaster] getName]
    replace_cell $inst_name $stronger
    puts $changes "$kind at $pin_name: $inst_name from $weaker to $stronger"
  } else {
    insert_buffer -buffer_cell $eco_buffer -net $net_name -location [pin_xy $pin] \
      -buffer_name eco_buffer -net_name eco_net
    puts $changes "$kind at $pin_name: a buffer ($eco_buffer) at the driver, for every load"
  }
}

# Controller inputs
# The flow's constraints hold the functional clocks and clk_scan exclusive, so no earlier stage
# times scan_en, scan_mode or the triggers into the controllers' synchronizers, which shift and
# capture bound to one clk_core period after their 20 ns input delay. In the release run at
# 7623291 scan_en reached the clk_core controller 0.23 ns late, through buf_1 fanout stages with
# edges of up to 1.5 ns. Each buffer from such a port to a synchronizer gets stronger sizes until
# its output edge at the slow corner is under control_input_slew.
set control_input_slew 0.3
foreach controller {u_clock_ctrl_core u_clock_ctrl_smp} {
  foreach sync {u_scan_en_sync u_scan_mode_sync u_trigger_sync} {
    set flop [$block findInst $controller.$sync.u_stage1]
    if {$flop eq "NULL"} {
      fail "no synchronizer $controller.$sync.u_stage1"
    }
    set net [[$flop findITerm D] getNet]
    while {$net ne "NULL" && [set driver [driver_iterm_of_net $net]] ne "NULL"} {
      set inst [$driver getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        break
      }
      set name [$inst getName]
      while {[get_property [get_pins $name/X] slew_max] > $control_input_slew && [set stronger [stronger_cell $inst]] ne ""} {
        puts $changes "controller input $controller.$sync: $name from [[$inst getMaster] getName] to $stronger"
        replace_cell $name $stronger
      }
      set net [[$inst findITerm A] getNet]
    }
  }
}

# Setup on the few endpoints left, with a margin for the new wires. Hold is repaired only
# where it is under its margin, to keep the edits small. With a hold margin of zero, an SRAM
# data pin repaired here still missed by 0.3 ps at sign-off; with 0.03 ns, routing again took one
# SRAM data pin from 0.030 ns or more to -0.001 ns (release run at c13b64d).
set setup_sequence {}
if {[info exists ::env(ECO_SETUP_SEQUENCE)]} {
  set setup_sequence [list -sequence $::env(ECO_SETUP_SEQUENCE)]
}
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
  -max_utilization $repair_max_utilization -verbose {*}$setup_sequence
set eco_hold_margin 0.06
if {[sta::worst_slack -min -scene fast] < $eco_hold_margin || [sta::worst_slack -min -scene slow] < $eco_hold_margin} {
  set_parasitics_again "ahead of the hold repair"
  repair_port_holds $eco_hold_margin $mode_setup_floor
  unset_dont_use $hold_delay_cell
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_max_utilization -verbose
  set_dont_use $hold_delay_cell
}
set_parasitics_again "ahead of the mode holds"
repair_mode_holds [mode_misses $mode_results] $mode_flow_holds $eco_mode_hold_floor

# What the edits changed
set changed_insts {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters_before $name]} {
    lappend changed_insts $inst
    puts $changes "added $name ($master)"
    incr added
  } elseif {[dict get $masters_before $name] ne $master} {
    lappend changed_insts $inst
    puts $changes "resized $name from [dict get $masters_before $name] to $master"
    incr resized
  }
  dict unset masters_before $name
}
# Repair may have removed a moved cell since, so they are found again by name
foreach name $port_cells_moved {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lsearch -exact $changed_insts $inst] < 0} {
    lappend changed_insts $inst
    puts $changes "moved [$inst getName] ([[$inst getMaster] getName]) to its input port"
  }
}
set removed 0
dict for {name master} $masters_before {
  if {[lsearch -exact $fill_cells $master] < 0} {
    puts $changes "removed $name ($master)"
    incr removed
  }
}
puts $changes "cells added $added, resized $resized, removed $removed"
close $changes
puts "ECO: cells added $added, resized $resized, removed $removed"

# Legalize the changed cells alone: the others are locked while the placer runs
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $changed_insts]} {
  set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} violations] || ([string is integer -strict $violations] && $violations > 0)} {
  fail "placement is not legal after the ECO: $violations"
}

# Nets whose pins changed or moved lose their wires and are routed again. Pin swaps and
# removed buffers leave the cells in place, so every net's pins are compared too.
set touched {}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set touched_count [dict size $touched]

# When the round routes, the clock trunk nets go too (see nondefault_rule_nets). Every other net
# keeps its wires, those on off-grid pins as well, since the router reads back what it wrote as
# long as no wire of this session has been put in order (see check_router_wires).
if {$touched_count} {
  foreach net [nondefault_rule_nets] {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $touched_count nets changed, [dict size $touched] to route again"
check_router_wires
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# Detailed routing and antennas. With nothing touched, the input's routing and its router report stand.
set drc_file [expr {$round == 0 ? "$build_dir/route/reports/drc.rpt" : "[file dirname $report_dir]/round_[expr {$round - 1}]/drc.rpt"}]
if {[dict size $touched]} {
  set drc_file $report_dir/drc.rpt
  detailed_route -output_drc $drc_file -output_maze $report_dir/maze.log \
    -droute_end_iter $route_end_iteration -verbose 1
  check_lone_points
}
set antenna_round 0
while {[check_antennas -report_file $report_dir/antennas_round_$antenna_round.rpt] && $antenna_round < $antenna_route_rounds} {
  set drc_file $report_dir/drc.rpt
  repair_antennas $antenna_diode -iterations 1
  detailed_route -output_drc $drc_file -output_maze $report_dir/maze.log \
    -droute_end_iter $route_end_iteration -verbose 1
  check_lone_points
  incr antenna_round
}
set antenna_nets [check_antennas -report_file $report_dir/antennas.rpt]

set drc_count 0
if {[file exists $drc_file]} {
  set file [open $drc_file]
  set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}

filler_placement $fill_cells
if {[catch {check_placement -verbose} violations] || ([string is integer -strict $violations] && $violations > 0)} {
  fail "placement is not legal after fill: $violations"
}
check_supplies
check_grid

if {$drc_count > 0} {
  fail "$drc_count router violations left, see $drc_file"
}
if {$antenna_nets > 0} {
  fail "$antenna_nets nets break the antenna rule, see $report_dir/antennas.rpt"
}

# Timing after the ECO, extracted again from a copy of the database
write_db $out_dir/extract.odb
extract_nominal $out_dir/extract.odb $out_dir/nominal.spef
read_corner_spefs $out_dir/nominal.spef
set mode_results [read_modes $out_dir/extract.odb $out_dir/nominal.spef $report_dir/modes_after $eco_mode_hold_floor]
file delete $out_dir/extract.odb
write_mode_report $report_dir/modes.rpt "flow/eco.tcl, round $round, after its edits and routing" $mode_results
report_corners $report_dir/after.rpt "flow/eco.tcl, round $round, after its edits and routing"
report_check_types -scenes slow -max_slew -max_capacitance -violators > $report_dir/electrical_after.rpt
routed_misses $out_dir/round_$round.misses
set channel [open $out_dir/round_$round.misses a]
foreach miss [mode_misses $mode_results] {
  lassign $miss - mode corner check slack pin_name
  puts $channel [format "%s %s %s %.4f ns %s" $mode $check $corner $slack $pin_name]
}
close $channel
report_checks -path_delay max -group_path_count 10 -format end -digits 3 > $report_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 3 > $report_dir/hold_ends.rpt

set summary [open $report_dir/summary.rpt w]
puts $summary "# Written by flow/eco.tcl"
puts $summary "cells added $added, resized $resized, removed $removed"
puts $summary "nets changed $touched_count, routed again [dict size $touched]"
puts $summary "router violations after the last pass: $drc_count"
puts $summary "antenna rounds: $antenna_round"
puts $summary "cells moved to their input ports, diodes included: [llength $port_cells_moved]"
puts $summary "macro outputs buffered within the margin of their limit: $macro_margin_buffers"
close $summary
utl::redirectFileAppendBegin $report_dir/summary.rpt
report_design_area
utl::redirectFileEnd

write_db $out_dir/round_$round.odb
