# Functional ECO on the routed release database: the changed cones of a new netlist copied in,
# the dead logic swept, the new cells placed in the gaps and only their nets routed again
source flow/common.tcl
set ::clock_tree_built 1
set start_odb $::env(ECO_START)
set cones $::env(ECO_CONES)
set start_chains $::env(ECO_CHAINS)
set out_dir $build_dir/eco
set report_dir [report_stage eco]
file mkdir $build_dir/scan

read_libraries
read_db $start_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $cones

# The start database, as the frozen check will compare it
set start_places {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}
set start_pins {}
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}

# Nets whose pins changed against the start, or that are new
proc changed_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne [net_pins $net]} {
      dict set found $name $net
    }
  }
  return $found
}

remove_fillers
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Database names escape the brackets of a bus bit; new cells and nets get plain names
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}
proc plain_name {name} {
  string map {[ _ ] _ / _ \\ {}} $name
}

# The next drive strength of the same cell, or nothing
proc stronger_cell {inst} {
  if {![regexp {^(.*)_([0-9]+)$} [[$inst getMaster] getName] -> stem drive]} {
    return ""
  }
  set choices {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set suffix [string range [$other getName] [string length ${stem}_] end]
      if {[string match ${stem}_* [$other getName]] && [string is digit -strict $suffix] && $suffix > $drive} {
        lappend choices [list [$other getName] $suffix]
      }
    }
  }
  foreach choice [lsort -integer -index 1 $choices] {
    set barred 0
    foreach pattern $::dont_use_cells {
      if {[string match $pattern [lindex $choice 0]]} {
        set barred 1
      }
    }
    if {!$barred} {
      return [lindex $choice 0]
    }
  }
  return ""
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "no master $name"
  }
  return $master
}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    fail "no instance $name in the start database"
  }
  return $inst
}
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Nets at the cones' edge, from the start database
set nets {}
foreach edge $eco_edges {
  lassign $edge name kind first second
  switch $kind {
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no port net $first"
      }
      dict set nets $name [$bterm getNet]
    }
    pin {
      set inst [$block findInst [db_name $first]]
      if {$inst eq "NULL"} {
        if {[lsearch -exact -index 0 $eco_added_registers $first] < 0} {
          fail "edge $name: no instance $first"
        }
        # An added register's output, connected when the register is made
        continue
      }
      set iterm [$inst findITerm $second]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "no net on $first/$second"
      }
      dict set nets $name [$iterm getNet]
    }
    gate {
      # Logic that the start already has, by a gate of the old netlist with the same values
      foreach candidate [lrange $edge 2 end] {
        lassign $candidate inst_name pin
        set inst [$block findInst [db_name $inst_name]]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
          dict set nets $name [[$inst findITerm $pin] getNet]
          break
        }
      }
      if {![dict exists $nets $name]} {
        fail "edge $name: none of the old gates [lrange $edge 2 end] is in the start database"
      }
    }
    const {
      fail "constant edge $name: the cones are expected to bring their tie cells"
    }
  }
}

# New nets, named after the new netlist's
set added_nets 0
proc new_net {name} {
  global nets block added_nets
  if {![dict exists $nets $name]} {
    set net [odb::dbNet_create $block "eco_[plain_name $name]"]
    if {$net eq "NULL"} {
      fail "net eco_$name exists"
    }
    dict set nets $name $net
    incr added_nets
  }
  return [dict get $nets $name]
}

# Added registers: scan flops on a sibling's leaf clock, each ahead of that sibling in its chain
set chain_inserts {}
set added_insts {}
foreach entry $eco_added_registers {
  lassign $entry name master_name connections siblings
  if {![dict exists $scan_flop_map $master_name]} {
    fail "added register $name is a $master_name, which has no scan flop"
  }
  # The leaf clock net of a register of the same clock gate with the fewest sinks, since the kit's
  # fanout limit of 8 binds the clock tree's leaves too
  set sibling_name ""
  set fewest 8
  foreach candidate $siblings {
    set sinks [llength [[[[find_inst $candidate] findITerm CLK] getNet] getITerms]]
    incr sinks -1
    if {$sinks < $fewest} {
      set fewest $sinks
      set sibling_name $candidate
    }
  }
  if {$sibling_name eq ""} {
    fail "added register $name: every leaf clock net of its clock gate has 8 sinks"
  }
  set sibling [find_inst $sibling_name]
  set inst [odb::dbInst_create $block [master_of [dict get $scan_flop_map $master_name]] [db_name $name]]
  lappend added_insts $inst
  foreach {pin net_name} $connections {
    if {$pin eq "CLK"} {
      connect_pin $inst CLK [[$sibling findITerm CLK] getNet]
    } elseif {[llength [lsearch -all -inline -exact -index 2 [lsearch -all -inline -exact -index 1 $eco_endpoints $name] $pin]]} {
      # Connected with the endpoints below
      continue
    } elseif {$pin eq "RESET_B" && $net_name in {"1'h1" "1'b1"}} {
      set tie [odb::dbInst_create $block [master_of [lindex $tie_high 0]] "eco_[plain_name $name]_tie"]
      lappend added_insts $tie
      set tie_net [new_net "${name}_tie"]
      connect_pin $tie [lindex $tie_high 1] $tie_net
      connect_pin $inst RESET_B $tie_net
    } else {
      connect_pin $inst $pin [new_net $net_name]
    }
  }
  connect_pin $inst SCE [[$sibling findITerm SCE] getNet]
  connect_pin $inst SCD [[$sibling findITerm SCD] getNet]
  connect_pin $sibling SCD [[$inst findITerm Q] getNet]
  dict set chain_inserts $sibling_name $name
  $inst setLocation {*}[$sibling getLocation]
  $inst setPlacementStatus PLACED
  puts "Added register $name ([[$inst getMaster] getName]) on the clock of $sibling_name ($fewest other sinks), ahead of it in its chain"
}

# Cone cells
foreach entry $eco_cells {
  lassign $entry name master_name connections
  set inst [odb::dbInst_create $block [master_of $master_name] "eco_[plain_name $name]"]
  if {$inst eq "NULL"} {
    fail "instance eco_$name exists"
  }
  lappend added_insts $inst
  foreach {pin net_name} $connections {
    connect_pin $inst $pin [new_net $net_name]
  }
}

# Endpoints onto the new cones, remembering what drove them before
set released {}
foreach entry $eco_endpoints {
  lassign $entry kind inst_name pin net_name
  if {$kind ne "pin"} {
    fail "endpoint $inst_name: only register and macro pins are handled"
  }
  set inst [find_inst $inst_name]
  set old_net [[$inst findITerm $pin] getNet]
  if {$old_net ne "NULL"} {
    lappend released $old_net
  }
  connect_pin $inst $pin [new_net $net_name]
}

# Every net of the new logic has one driver
dict for {name net} $nets {
  set drivers [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    fail "net [$net getName] of the new logic has $drivers drivers"
  }
}

# Dead logic: a cell whose outputs reach no pin and no port goes, with the antenna diodes on its
# nets, and then its own drivers are looked at. Spare cells drive nothing by design and stay.
proc dead_candidate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        return 0
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $::antenna_diode} {
          return 0
        }
      }
    }
  }
  return 1
}
# Cells are queued by name, since a cell can be queued twice and its handle dies with it
set removed {}
set queue {}
foreach net $released {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend queue [[$iterm getInst] getName]
    }
  }
}
set added_names [lmap inst $added_insts {$inst getName}]
while {[llength $queue]} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [lsearch -exact $added_names $name] >= 0 || ![dead_candidate $inst]} {
    continue
  }
  if {[regexp {^sg13g2_s?df|lgcp|^sg13g2_dl} [[$inst getMaster] getName]]} {
    fail "register or clock gate $name would be removed as dead"
  }
  set inputs {}
  set diodes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load getInst] ne $inst} {
          lappend diodes [$load getInst]
        }
      }
    } else {
      lappend inputs $net
    }
  }
  foreach diode $diodes {
    lappend removed [$diode getName]
    odb::dbInst_destroy $diode
  }
  lappend removed $name
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend queue [[$iterm getInst] getName]
      }
    }
  }
}
set removed_nets 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "ECO netlist: [llength $added_insts] cells added, [llength $removed] removed, $added_nets nets added, $removed_nets removed"

# Placement: each new cell at the mean of the placed pins it connects, three passes so that cells
# between new cells settle, then legalized with every other cell locked
proc pin_mean {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed $other_inst]} {
        continue
      }
      lassign [$other_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set placed {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_insts $inst] < 0} {
    dict set placed $inst 1
  }
}
foreach entry $eco_added_registers {
  dict set placed [find_inst [lindex $entry 0]] 1
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $added_insts {
    if {[lsearch -exact -index 0 $eco_added_registers [string map {\\ {}} [$inst getName]]] >= 0} {
      continue
    }
    set point [pin_mean $inst $placed]
    if {[llength $point]} {
      $inst setLocation {*}$point
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
foreach inst $added_insts {
  if {![dict exists $placed $inst]} {
    set pins [lmap iterm [$inst getITerms] {list [[$iterm getMTerm] getName] [expr {[$iterm getNet] eq "NULL" ? "-" : "[[$iterm getNet] getName] [[$iterm getNet] getSigType] [llength [[$iterm getNet] getITerms]]"}]}]
    fail "new cell [$inst getName] has no placed neighbour: $pins"
  }
}

proc legalize_new {keep} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $keep [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::place_pad_detail -right $::place_pad_detail
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose} violations] || ([string is integer -strict $violations] && $violations > 0)} {
    fail "placement is not legal after the ECO: $violations"
  }
}
legalize_new $start_places

# Timing of the new logic, in rounds. Round 0 times every net with placement estimates, since the
# edit's nets have no wires yet and a SPEF read after the estimates clears them. Each round repairs
# the paths through the new logic, routes the nets that changed, and reads the limits and slack on
# a new extraction; a later round starts from that extraction, which is exact for every net. A round
# may size the new cells and add buffers and delay cells, but never touches a start cell.
read_checked_sdc $flow_sdc
add_hold_guards
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_corners $report_dir/edited.rpt "flow/functional_eco.tcl, after the netlist edit and placement"

set endpoint_pins {}
foreach entry $eco_endpoints {
  lassign $entry kind inst_name pin
  if {$pin ne "RESET_B"} {
    lappend endpoint_pins "[db_name $inst_name]/$pin"
  }
}
proc endpoint_slacks {pins file} {
  set channel [open $file w]
  puts $channel "# Written by flow/functional_eco.tcl: slack at each changed endpoint"
  set worst {setup 1e9 hold 1e9}
  foreach pin_name $pins {
    set pin [get_pins $pin_name]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $channel [format "%-50s setup %8.3f ns  hold %8.3f ns" $pin_name $setup $hold]
    dict set worst setup [expr {min([dict get $worst setup], $setup)}]
    dict set worst hold [expr {min([dict get $worst hold], $hold)}]
  }
  close $channel
  return $worst
}

# Endpoints to repair: the changed ones, and any other whose setup or hold slack is under zero
proc repair_endpoints {pins limit} {
  set found $pins
  foreach end [find_timing_paths -path_delay $limit -group_path_count 100 -slack_max 0] {
    lappend found [get_full_name [$end pin]]
  }
  return [lsort -unique $found]
}

set eco_setup_margin 0.15
set eco_hold_margin 0.06
set eco_buffer sg13g2_buf_4
set max_fanout 8
set eco_rounds 3
set new_names [lmap inst $added_insts {$inst getName}]
set summary_lines {}
for {set round 0} {$round < $eco_rounds} {incr round} {
  set round_dir $report_dir/round_$round
  file mkdir $round_dir
  if {$round > 0} {
    remove_fillers
    global_route -start_incremental
  }
  set worst [endpoint_slacks $endpoint_pins $round_dir/endpoints_before.rpt]
  puts "ECO round $round, changed endpoints: setup [dict get $worst setup] ns, hold [dict get $worst hold] ns"
  set resized {}

  # Slew, capacitance and fanout on the changed nets. A driver over the fanout limit gets buffers
  # for groups of its loads, new loads first. Otherwise a new driver gets stronger, and a start
  # cell's net gets a buffer for its new loads, placed among them.
  set limit_fixes 0
  for {set pass 0} {$pass < 4} {incr pass} {
    sta::redirect_string_begin
    report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report \n] {
      if {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin_name]} {
        lappend pins $pin_name
      }
    }
    set changed [changed_nets]
    set nets_fixed {}
    set candidates {}
    foreach pin_name [lsort -unique $pins] {
      set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
      if {$net ne "NULL" && $net ne ""} {
        lappend candidates $net
      }
    }
    # The flow's timing does not apply the Liberty fanout limit, so every changed net is counted
    dict for {name net} $changed {
      set count [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_diode} {
          incr count
        }
      }
      if {$count > $max_fanout} {
        lappend candidates $net
      }
    }
    foreach net $candidates {
      if {![dict exists $changed [$net getName]] || [lsearch -exact $nets_fixed [$net getName]] >= 0} {
        continue
      }
      lappend nets_fixed [$net getName]
      set driver ""
      set new_loads {}
      set old_loads {}
      foreach iterm [$net getITerms] {
        set load_inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set driver $load_inst
        } elseif {[$iterm isInputSignal] && [[$load_inst getMaster] getName] ne $antenna_diode} {
          set load "[$load_inst getName]/[[$iterm getMTerm] getName]"
          if {[dict exists $start_places [$load_inst getName]]} {
            lappend old_loads $load
          } else {
            lappend new_loads $load
          }
        }
      }
      set loads [concat $new_loads $old_loads]
      set buffers 0
      if {[llength $loads] + [llength [$net getBTerms]] > $max_fanout} {
        while {[llength $loads] + $buffers + [llength [$net getBTerms]] > $max_fanout} {
          set group [lrange $loads 0 [expr {$max_fanout - 1}]]
          set loads [lrange $loads $max_fanout end]
          set sum_x 0
          set sum_y 0
          foreach load $group {
            lassign [[$block findInst [file dirname $load]] getLocation] x y
            incr sum_x $x
            incr sum_y $y
          }
          insert_buffer -buffer_cell $eco_buffer -net [$net getName] -load_pins $group \
            -location [list [expr {double($sum_x) / [llength $group] / $dbu}] [expr {double($sum_y) / [llength $group] / $dbu}]] \
            -buffer_name eco_fanout -net_name eco_fanout_net
          incr buffers
          incr limit_fixes
        }
        continue
      }
      if {$driver ne "" && ![dict exists $start_places [$driver getName]] && [set stronger [stronger_cell $driver]] ne ""} {
        replace_cell [$driver getName] $stronger
        lappend resized [$driver getName]
        incr limit_fixes
        continue
      }
      set loads {}
      set sum_x 0
      set sum_y 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $start_places [[$iterm getInst] getName]]} {
          lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          lassign [[$iterm getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
      }
      if {[llength $loads] == 0} {
        fail "limit miss on net [$net getName], which has no new load to buffer"
      }
      insert_buffer -buffer_cell $eco_buffer -net [$net getName] -load_pins $loads \
        -location [list [expr {double($sum_x) / [llength $loads] / $dbu}] [expr {double($sum_y) / [llength $loads] / $dbu}]] \
        -buffer_name eco_buffer -net_name eco_buffer_net
      incr limit_fixes
    }
    if {[llength $nets_fixed] == 0} {
      break
    }
  }

  # Setup: the new cells one size up on the worst path to each endpoint under the margin, a step at
  # a time while it helps
  set sized 0
  foreach pin_name [repair_endpoints $endpoint_pins max] {
    for {set step 0} {$step < 12 && [get_property [get_pins $pin_name] slack_max] < $eco_setup_margin} {incr step} {
      set path [lindex [find_timing_paths -to [get_pins $pin_name] -path_delay max -sort_by_slack] 0]
      set before [get_property $path slack]
      set changed_here {}
      foreach pin [[$path path] pins] {
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [lsearch -exact $new_names $inst_name] >= 0 && [get_property $pin direction] eq "output"
            && [set stronger [stronger_cell $inst]] ne ""} {
          lappend changed_here [list $inst_name [[$inst getMaster] getName]]
          replace_cell $inst_name $stronger
        }
      }
      if {[llength $changed_here] == 0} {
        break
      }
      if {[get_property [get_pins $pin_name] slack_max] <= $before} {
        foreach change $changed_here {
          replace_cell {*}$change
        }
        break
      }
      foreach change $changed_here {
        lappend resized [lindex $change 0]
        incr sized
      }
    }
  }

  # Hold: a delay cell ahead of each endpoint under the margin, again while needed
  set hold_cells 0
  foreach pin_name [repair_endpoints $endpoint_pins min] {
    for {set step 0} {$step < 4 && [get_property [get_pins $pin_name] slack_min] < $eco_hold_margin} {incr step} {
      set net_name [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
      insert_buffer -buffer_cell $hold_delay_cell -net $net_name -load_pins [list $pin_name] \
        -buffer_name eco_hold -net_name eco_hold_net
      incr hold_cells
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] && [lsearch -exact $new_names [$inst getName]] < 0} {
      lappend added_insts $inst
      lappend new_names [$inst getName]
    }
  }
  set worst [endpoint_slacks $endpoint_pins $round_dir/endpoints_repaired.rpt]
  set repair_line "round $round: $limit_fixes limit fixes, $sized cells sized up, $hold_cells delay cells; changed endpoints setup [format %.3f [dict get $worst setup]] ns, hold [format %.3f [dict get $worst hold]] ns before routing"
  puts "ECO $repair_line"
  legalize_new $start_places
  # The placed database is kept, and ECO_PLACE_ONLY stops here to judge a placement before routing
  if {$round == 0} {
    write_db $out_dir/placed.odb
    if {[info exists ::env(ECO_PLACE_ONLY)]} {
      exit 0
    }
  }

  # Nets that changed against the start, and the nets of cells sized in this round, lose their
  # wires, and the router routes them and whatever it must move around them
  set touched [changed_nets]
  foreach net [nondefault_rule_nets] {
    dict set touched [$net getName] $net
  }
  foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [lrange [dict get $start_places $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      fail "start cell $name moved"
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO round $round: [dict size $touched] nets routed again"
  check_router_wires
  global_route -end_incremental -congestion_report_file $round_dir/congestion.rpt

  set drc_file $round_dir/drc.rpt
  detailed_route -output_drc $drc_file -output_maze $round_dir/maze.log -droute_end_iter $route_end_iteration -verbose 1
  check_lone_points
  set antenna_round 0
  while {[check_antennas -report_file $round_dir/antennas_round_$antenna_round.rpt] && $antenna_round < $antenna_route_rounds} {
    repair_antennas $antenna_diode -iterations 1
    detailed_route -output_drc $drc_file -output_maze $round_dir/maze.log -droute_end_iter $route_end_iteration -verbose 1
    check_lone_points
    incr antenna_round
  }
  set antenna_nets [check_antennas -report_file $round_dir/antennas.rpt]
  set file [open $drc_file]
  set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file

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
    fail "$antenna_nets nets break the antenna rule, see $round_dir/antennas.rpt"
  }

  # Limits and slack on a new extraction of the routed result, from a copy of the database
  write_db $out_dir/extract.odb
  extract_nominal $out_dir/extract.odb $out_dir/nominal.spef
  file delete $out_dir/extract.odb
  read_corner_spefs $out_dir/nominal.spef
  report_corners $round_dir/after.rpt "flow/functional_eco.tcl, round $round, after routing"
  report_check_types -scenes slow -max_slew -max_capacitance -violators > $round_dir/electrical_after.rpt
  report_checks -path_delay max -group_path_count 10 -format end -digits 3 > $round_dir/setup_ends.rpt
  report_checks -path_delay min -group_path_count 10 -format end -digits 3 > $round_dir/hold_ends.rpt
  endpoint_slacks $endpoint_pins $round_dir/endpoints_routed.rpt
  set misses {}
  foreach corner $corner_names {
    foreach {check limit} {setup max hold min} {
      set slack [sta::worst_slack -$limit -scene $corner]
      if {$slack < 0} {
        lappend misses [format "%s %s %.4f ns" $check $corner $slack]
      }
    }
  }
  set file [open $round_dir/electrical_after.rpt]
  set limit_misses [regexp -all -line {\(VIOLATED\)$} [read $file]]
  close $file
  lappend summary_lines $repair_line
  lappend summary_lines "round $round: [dict size $touched] nets routed again, $drc_count router violations, $antenna_round antenna rounds, $limit_misses limit misses and [llength $misses] slack misses after routing [join $misses {, }]"
  puts "ECO [lindex $summary_lines end]"
  if {$limit_misses == 0 && [llength $misses] == 0} {
    break
  }
}
foreach report {after.rpt electrical_after.rpt setup_ends.rpt hold_ends.rpt endpoints_routed.rpt} {
  file copy -force $round_dir/$report $report_dir/$report
}

# What changed against the start
set added {}
set removed_cells {}
set current {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
    dict set current [$inst getName] 1
    if {![dict exists $start_places [$inst getName]]} {
      lappend added "[$inst getName] [[$inst getMaster] getName]"
    }
  }
}
dict for {name place} $start_places {
  if {![dict exists $current $name]} {
    lappend removed_cells "$name [lindex $place 0]"
  }
}
set file [open $report_dir/cells.rpt w]
puts $file "# Written by flow/functional_eco.tcl"
puts $file "cells added [llength $added], removed [llength $removed_cells]"
foreach line $added {
  puts $file "added $line"
}
foreach line $removed_cells {
  puts $file "removed $line"
}
close $file

set summary [open $report_dir/summary.rpt w]
puts $summary "# Written by flow/functional_eco.tcl"
puts $summary "cells added [llength $added], removed [llength $removed_cells]"
foreach line $summary_lines {
  puts $summary $line
}
close $summary
utl::redirectFileAppendBegin $report_dir/summary.rpt
report_design_area
utl::redirectFileEnd

# Scan listing and DEF of the start with the added registers in their chains
set file [open $start_chains]
set lines [split [string trimright [read $file] \n] \n]
close $file
set chains_out [open $build_dir/scan/$design.chains w]
set scandef [open $build_dir/scan/$design.scandef w]
puts $chains_out "# Written by flow/functional_eco.tcl from $start_chains, with the ECO's registers added"
puts $scandef "# Written by flow/functional_eco.tcl from $start_chains, with the ECO's registers added"
set chain_lines {}
foreach line $lines {
  if {[string match "#*" $line]} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> index domain length scan_in scan_out]} {
    lappend chain_lines [list $index $domain $scan_in $scan_out {}]
    continue
  }
  set flop [string trim $line]
  set chain [lindex $chain_lines end]
  if {[dict exists $chain_inserts $flop]} {
    lset chain 4 [concat [lindex $chain 4] [list [dict get $chain_inserts $flop]]]
  }
  lset chain 4 [concat [lindex $chain 4] [list $flop]]
  lset chain_lines end $chain
}
puts $scandef "SCANCHAINS [llength $chain_lines] ;"
foreach chain $chain_lines {
  lassign $chain index domain scan_in scan_out flops
  puts $chains_out "chain $index $domain [llength $flops] $scan_in $scan_out"
  puts $scandef "- chain$index\n  + START PIN $scan_in\n  + ORDERED"
  foreach flop $flops {
    puts $chains_out "  $flop"
    set inst [$block findInst [db_name $flop]]
    if {$inst eq "NULL"} {
      fail "scan flop $flop of chain $index is not in the database"
    }
    puts $scandef "    [$inst getName] ( IN SCD ) ( OUT Q )"
  }
  puts $scandef "  + STOP PIN $scan_out ;"
}
puts $scandef "END SCANCHAINS"
close $chains_out
close $scandef

write_db $out_dir/$design.odb
if {$limit_misses || [llength $misses]} {
  fail "[expr {$limit_misses + [llength $misses]}] misses left after routing, see $report_dir/summary.rpt"
}
