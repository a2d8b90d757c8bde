# Shared steps of the OpenROAD stages
source flow/settings.tcl
# A test case may change settings, to see a check fail
if {[info exists ::env(FLOW_OVERRIDE)] && $::env(FLOW_OVERRIDE) ne ""} {
  puts "Override: $::env(FLOW_OVERRIDE)"
  source $::env(FLOW_OVERRIDE)
}
set build_dir $::env(BUILD_DIR)
set_thread_count $threads

proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

proc read_libraries {} {
  define_corners {*}$::corner_names
  foreach corner $::corner_names {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_stage {stage} {
  read_libraries
  read_db $::build_dir/$stage/$::design.odb
  read_checked_sdc $::flow_sdc
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal [join $::signal_layers -]
}

proc save_stage {stage} {
  file mkdir $::build_dir/$stage
  write_db $::build_dir/$stage/$::design.odb
}

# A constraint that matches nothing only warns in OpenSTA, so the warnings are caught and fail the stage
proc read_checked_sdc {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    fail "$file: $message"
  }
  set misses [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $log]
  if {[llength $misses]} {
    fail "$file: [llength $misses] constraint warnings, [lindex $misses 0]"
  }
}

proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set report [sta::redirect_string_end]

  # Spare flops have their clock pins tied low, so they are the only registers allowed no clock
  set spares 0
  set blocks [regexp -all -inline -indices {Warning: There are \d+ unclocked register/latch pins\.\n(?:  \S+\n?)*} $report]
  foreach range [lreverse $blocks] {
    lassign $range first last
    set pins [lrange [split [string trim [string range $report $first $last]] \n] 1 end]
    set others [lsearch -all -inline -not -regexp $pins {^\s*spare_\d+_\d+/CLK$}]
    if {[llength $others] == 0} {
      incr spares [llength $pins]
      set report [string replace $report $first $last]
    }
  }
  if {[regexp {Warning} $report]} {
    puts $report
    fail "timing setup is incomplete"
  }
  puts "Constraints: every endpoint constrained, every register clocked but $spares spare flops, no loops"
}

proc check_supplies {} {
  global_connect
  set misses 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        if {$misses < 20} {
          puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
        incr misses
      }
    }
  }
  if {$misses} {
    fail "$misses supply pins are not connected"
  }
}

proc check_grid {} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "power grid $net: $message"
    }
  }
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [expr {round($::manufacturing_grid * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set misses {}
  set placed {}
  foreach inst [macros] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend misses "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend misses "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend misses "$name is off the manufacturing grid"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend misses "$name overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }
  foreach miss $misses {
    puts "Illegal macro: $miss"
  }
  if {[llength $misses]} {
    fail "[llength $misses] macro placement errors"
  }
}

proc report_stage {stage} {
  set report_dir $::build_dir/$stage/reports
  file mkdir $report_dir
  return $report_dir
}

# Setup and hold at each corner, one line a corner
proc report_corners {file source} {
  set report [open $file w]
  puts $report "# Written by $source"
  foreach corner $::corner_names {
    puts $report [format "%-5s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  TNS %10.3f ns" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  close $report
}

# Hold guards for the modes that the flow SDC folds together
# In func and capture, sign-off times scan_in against the functional clocks, which reach the
# chains' first flops about 3 ns after an ideal clk_scan edge. In shift it times the data ports
# against clk_scan. Both references are added as minimum delays only, so that hold repair sees
# them and setup is unchanged.
proc add_hold_guards {} {
  set_input_delay -clock clk_core -min 0.0 -add_delay [get_ports scan_in*]
  set_input_delay -clock clk_smp -min 0.0 -add_delay [get_ports scan_in*]
  set_input_delay {*}[at_mean_arrival clk_scan] -min 0.0 -add_delay \
    [get_ports {smp_i* smp_q* smp_chan* smp_valid cfg_data* cfg_valid sym_ready}]
}

# Hold at the input ports
# A port path misses hold by some tens of ps at the fast corner: its minimum input delay counts from
# the registers' mean clock arrival, and a capture register later in the tree needs more. Hold
# repair has only one delay cell, 0.27 ns at the fast corner and 0.6 ns at the slow one, and puts it
# on the port's net, ahead of every endpoint of the port. So each endpoint that a port path leaves
# under the margin first gets, ahead of its own pin, the smallest of port_hold_cells that lifts it to
# the margin, and none where the flow's setup reading of the pin would drop under setup_floor; what
# is left goes to the general repair. Returns the number of cells added.
# insert_buffer and replace_cell leave the nets' parasitics as they were until the next estimate
proc estimate_cell_nets {inst_name} {
  foreach pin [get_pins $inst_name/*] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      est::estimate_parasitic_net $net
    }
  }
}

proc repair_port_holds {margin setup_floor} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set name [get_full_name [$path pin]]
    set slack [$path slack]
    # An endpoint comes once for each clock that times it
    if {[get_pins -quiet $name] ne "" && (![dict exists $ends $name] || $slack < [dict get $ends $name])} {
      dict set ends $name $slack
    }
  }
  set added 0
  set sizes {}
  dict for {name slack} $ends {
    set pin [get_pins $name]
    set slack [sta::time_sta_ui $slack]
    set inst [insert_buffer -buffer_cell [lindex $::port_hold_cells 0] -load_pins [list $name] \
      -buffer_name port_hold -net_name port_hold_net]
    set inst_name [get_full_name $inst]
    estimate_cell_nets $inst_name
    foreach cell [lrange $::port_hold_cells 1 end] {
      if {[get_property $pin slack_min] >= $margin} {
        break
      }
      replace_cell $inst_name $cell
      estimate_cell_nets $inst_name
    }
    set setup [get_property $pin slack_max]
    set cell [get_property [get_cells $inst_name] ref_name]
    if {$setup < $setup_floor} {
      remove_buffers $inst_name
      puts [format "Port hold at %s (%.3f ns): %s would leave %.3f ns of setup, left to the general repair" \
        $name $slack $cell $setup]
      continue
    }
    set hold [get_property $pin slack_min]
    if {$hold < $margin} {
      puts [format "Port hold at %s: %.3f to %.3f ns with %s, the rest left to the general repair" $name $slack $hold $cell]
    } else {
      puts [format "Port hold at %s: %.3f to %.3f ns with %s" $name $slack $hold $cell]
    }
    dict incr sizes $cell
    incr added
  }
  puts "Port holds: [dict size $ends] endpoints under [format %.3f $margin] ns, $added cells ([join [lmap {cell count} $sizes {list $count $cell}] {, }])"
  return $added
}

# Parasitics as sign-off reads them
# Extraction puts every wire of its session in order, and the detailed router then misreads the
# wires (see check_router_wires), so it runs in a session of its own.
proc extract_nominal {odb spef} {
  set script [file rootname $spef].tcl
  set file [open $script w]
  puts $file "read_db $odb"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules"
  puts $file "write_spef $spef"
  close $file
  if {[catch {exec openroad -no_init -exit -threads $::threads $script >& [file rootname $spef].log} message]} {
    fail "extraction of $odb failed, see [file rootname $spef].log: $message"
  }
}

# The extraction rules are nominal. Max RC at the slow corner is their capacitance times 1.12
# and min RC at the fast corner times 0.88, so each corner reads a copy of the SPEF whose
# capacitance unit carries its factor.
proc read_corner_spefs {nominal} {
  set file [open $nominal]
  set text [read $file]
  close $file
  foreach {corner factor} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" scaled]} {
      fail "$nominal: no capacitance unit of 1 PF to scale"
    }
    set spef [file rootname $nominal]_$corner.spef
    set file [open $spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $spef
  }
}

# Routed wires in the ECOs
# Nets with a non-default rule (the clock_trunk nets) lose their wires in every round that
# routes. The detailed router reads their wires back without the rule's tapers and finds spacing
# violations on them that the routing stage did not have. The trunk that it routes again then
# comes back with segments missing (paths of one point), and it reports no violation. Laid
# again from their guides, the trunk nets come back whole and almost unchanged.
proc nondefault_rule_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      lappend found $net
    }
  }
  return $found
}

# The detailed router writes a wire one segment, via or patch a path and reads such a wire
# back as it was written, extended points included (the truncated ends on off-grid macro and
# port pins). Once odb puts a wire in order, as extract_parasitics and read_def do for every
# wire of their session, the reader joins an extended point after a turn to the segment
# before the turn and stops with DRT-1010, and the ordering has already dropped every patch.
# Such a session must not route.
proc check_router_wires {} {
  set decoder [odb::dbWireDecoder]
  set wires 0
  set extended 0
  set ordered {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr wires
    $decoder begin $wire
    set points 0
    set vias 0
    set has_extension 0
    set in_order 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH} {
        set points 0
        set vias 0
      } elseif {$op == $odb::dbWireDecoder_POINT} {
        incr points
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        incr points
        set has_extension 1
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        incr vias
      } elseif {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                          $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM]} {
        set in_order 1
      }
      if {$points + $vias > 2 || $vias > 1} {
        set in_order 1
      }
    }
    if {$in_order} {
      lappend ordered [$net getName]
    } elseif {$has_extension} {
      incr extended
    }
  }
  puts "Routed wires: $wires, $extended of them with extended points, [llength $ordered] in order"
  if {[llength $ordered]} {
    fail "[llength $ordered] wires were put in order in this session (first [lindex $ordered 0]),\
      and the detailed router misreads them"
  }
}

# A path of one point, with no via or patch on it, is a segment the router has lost
proc check_lone_points {} {
  set decoder [odb::dbWireDecoder]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set points 0
    set shapes 0
    set lone 0
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_END_DECODE} {
        if {$points == 1 && $shapes == 0} {
          incr lone
        }
        set points 0
        set shapes 0
        if {$op == $odb::dbWireDecoder_END_DECODE} {
          break
        }
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        incr points
      } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_RECT]} {
        incr shapes
      }
    }
    if {$lone} {
      lappend found "[$net getName] ($lone)"
    }
  }
  if {[llength $found]} {
    fail "[llength $found] nets have paths of one point after routing: [lrange $found 0 4]"
  }
  puts "Routed wires: no path of one point"
}

# Timing in sign-off's modes
# Each mode and corner is read in a session of its own with only that corner loaded, as sign-off
# reads it. With both corners in one session, a divided or generated clock gets the slow corner's
# latency at the fast corner too, and the reading no longer matches sign-off's. Parasitics are
# placement estimates, or with a SPEF the copies of it that read_corner_spefs scaled for each corner.
proc read_modes {odb spef dir {hold_floor 0}} {
  file mkdir $dir
  set results {}
  foreach {mode sdc} $::mode_sdcs {
    foreach corner $::corner_names {
      set stem $dir/${mode}_$corner
      set file [open $stem.tcl w]
      puts $file "source flow/common.tcl"
      puts $file "set ::clock_tree_built 1"
      puts $file "set corner_names $corner"
      puts $file "read_libraries"
      puts $file "read_db $odb"
      puts $file "source \$platform_dir/setRC.tcl"
      puts $file "set_routing_layers -signal \[join \$signal_layers -\]"
      if {$spef eq ""} {
        puts $file "estimate_parasitics -placement"
      } else {
        puts $file "read_spef -corner $corner [file rootname $spef]_$corner.spef"
      }
      puts $file "read_checked_sdc $sdc"
      puts $file "write_mode_reading $mode $corner $stem.result $hold_floor"
      close $file
      if {[catch {exec openroad -no_init -exit -threads $::threads $stem.tcl >& $stem.log} message]} {
        fail "timing of mode $mode at the $corner corner failed, see $stem.log: $message"
      }
      set file [open $stem.result]
      set lines [split [string trim [read $file]] \n]
      close $file
      if {[llength [lsearch -all -index 0 $lines reading]] != 1} {
        fail "timing of mode $mode at the $corner corner: no reading in $stem.result"
      }
      lappend results {*}$lines
    }
  }
  return $results
}

# One line a reading and one a missed endpoint, as Tcl lists. A hold slack under hold_floor counts as a miss.
proc write_mode_reading {mode corner file {hold_floor 0}} {
  set channel [open $file w]
  set line [list reading $mode $corner]
  foreach {check limit} {setup max hold min} {
    lappend line [sta::worst_slack -$limit] [sta::total_negative_slack -$limit]
  }
  puts $channel $line
  foreach {check limit} {setup max hold min} {
    set floor [expr {$check eq "hold" ? $hold_floor : 0}]
    foreach end [find_timing_paths -path_delay $limit -group_path_count 100000 -endpoint_path_count 1 -slack_max $floor] {
      puts $channel [list miss $mode $corner $check [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
    }
  }
  close $channel
}

proc mode_misses {results} {
  lsearch -all -inline -index 0 $results miss
}

# The flow's own hold slack at each pin of the misses, as a dict
proc flow_hold_slacks {misses} {
  set found {}
  foreach miss $misses {
    set pin [get_pins -quiet [lindex $miss 5]]
    if {$pin ne ""} {
      dict set found [lindex $miss 5] [get_property $pin slack_min]
    }
  }
  return $found
}

proc write_mode_report {file source results} {
  set channel [open $file w]
  puts $channel "# Written by $source, one session a mode and corner"
  puts $channel [format "%-8s %-5s %9s %11s %9s %11s %7s %7s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" \
    "setup" "hold"]
  foreach line [lsearch -all -inline -index 0 $results reading] {
    lassign $line - mode corner setup setup_tns hold hold_tns
    set misses [lsearch -all -inline -index 1 [lsearch -all -inline -index 2 [mode_misses $results] $corner] $mode]
    puts $channel [format "%-8s %-5s %9.3f %11.3f %9.3f %11.3f %7d %7d" $mode $corner $setup \
      $setup_tns $hold $hold_tns \
      [llength [lsearch -all -index 3 $misses setup]] [llength [lsearch -all -index 3 $misses hold]]]
  }
  set misses [mode_misses $results]
  if {[llength $misses]} {
    puts $channel "\nMissed endpoints (slack in ns), the worst 50:"
    foreach miss [lrange [lsort -real -index 4 $misses] 0 49] {
      lassign $miss - mode corner check slack pin
      puts $channel [format "%-8s %-5s %-5s %8.3f  %s" $mode $corner $check $slack $pin]
    }
  }
  close $channel
}

# A hold miss in any mode gets a delay cell ahead of its endpoint, as long as the flow's own
# setup reading of that pin stays at mode_setup_floor or more. Setup misses are not mended here: the
# flow's constraints already time setup in func and shift, so one in a mode points to a fault
# elsewhere. With flow_holds, the flow's own hold slack of each pin when the modes were read, a
# pin whose flow reading has since gained its whole miss is left to the repair that gained it.
# A miss may also be a slack under the reading's hold floor. Returns the number of delay cells added.
proc repair_mode_holds {misses {flow_holds {}} {hold_floor 0}} {
  set worst {}
  foreach miss $misses {
    lassign $miss - mode corner check slack pin_name
    if {$check eq "setup"} {
      continue
    }
    if {![dict exists $worst $pin_name] || $slack < [dict get $worst $pin_name]} {
      dict set worst $pin_name $slack
    }
  }
  set added 0
  set left {}
  dict for {pin_name slack} $worst {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      # An output port, which needs its hold from the driver side
      lappend left $pin_name
      continue
    }
    if {[dict exists $flow_holds $pin_name] && [get_property $pin slack_min] - [dict get $flow_holds $pin_name] >= $hold_floor - $slack} {
      puts [format "Mode hold at %s (%.3f ns): mended by the flow's own repair" $pin_name $slack]
      continue
    }
    set net_name [get_full_name [get_nets -of_objects $pin]]
    insert_buffer -buffer_cell $::hold_delay_cell -net $net_name -load_pins [list $pin_name] \
      -buffer_name mode_hold -net_name mode_hold_net
    set setup [get_property $pin slack_max]
    if {$setup < $::mode_setup_floor} {
      set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter direction==output] 0]
      remove_buffers [get_full_name [get_cells -of_objects $driver]]
      lappend left $pin_name
      puts [format "Mode hold at %s (%.3f ns): a delay cell would leave %.3f ns of setup, not added" $pin_name \
        $slack $setup]
      continue
    }
    incr added
  }
  puts "Mode holds: [dict size $worst] endpoints, $added delay cells, [llength $left] left"
  return $added
}

# Modes on a placed database: read, mend the hold misses, legalize and read again, up to
# mode_rounds times. The last reading goes to reports/modes.rpt, and a miss left fails the stage.
proc repair_modes {stage} {
  set dir $::build_dir/$stage/modes
  set report_dir [report_stage $stage]
  for {set round 0} {1} {incr round} {
    file mkdir $dir
    write_db $dir/round_$round.odb
    set results [read_modes $dir/round_$round.odb "" $dir/round_$round]
    file delete $dir/round_$round.odb
    write_mode_report $report_dir/modes_round_$round.rpt "flow/$stage.tcl, mode round $round" $results
    set misses [mode_misses $results]
    puts "Modes, round $round: [llength $misses] missed endpoints"
    if {![llength $misses] || $round == $::mode_rounds || ![repair_mode_holds $misses]} {
      break
    }
    detailed_placement
  }
  file copy -force $report_dir/modes_round_$round.rpt $report_dir/modes.rpt
  # Setup misses in func and capture are the flow constraints' own paths, which the later stages
  # repair against the extracted wires; this stage stops only on hold and on shift
  set stops {}
  foreach miss $misses {
    lassign $miss - mode corner check
    if {$check ne "setup" || $mode eq "shift"} {
      lappend stops $miss
    }
  }
  if {[llength $stops]} {
    fail "[llength $stops] mode misses left, see $report_dir/modes.rpt"
  }
  if {[llength $misses]} {
    puts "Modes: [llength $misses] setup misses in func or capture left to later repair, see $report_dir/modes.rpt"
  }
}

# Rebuffer chains
# The repair keeps a pass that gains nothing for up to 50 passes of one endpoint, and keeps
# it for good once a later pass on that endpoint gains. On a driver with one critical and one
# side load, the rebuffer move takes its own earlier buffer for a plain load and puts another
# buf_1 in front of it, which gains nothing, so every such pass adds a cell to the side path
# until its slack is spent. Runs of three or more rebuffer cells, each driving only the next,
# are removed here. The list is checked to be non-empty, because remove_buffers without names
# strips every buffer.
# The ECO stage uses the first two procs for its own removal, which keeps only runs on paths under its margin.
proc chain_buffer {inst} {
  expr {$inst ne "NULL" && [string match rebuffer* [$inst getName]]
    && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}

# The next buffer of a chain: the only load of this one, itself a chain buffer
proc next_in_chain {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return NULL
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [chain_buffer [lindex $loads 0]]} {
    return [lindex $loads 0]
  }
  return NULL
}

proc driver_inst {inst} {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set chain_names {}
  set chain_count 0
  foreach inst [$block getInsts] {
    if {![chain_buffer $inst]} {
      continue
    }
    set driver [driver_inst $inst]
    if {[chain_buffer $driver] && [next_in_chain $driver] eq $inst} {
      continue
    }
    set chain [list $inst]
    while {[set next [next_in_chain [lindex $chain end]]] ne "NULL"} {
      lappend chain $next
    }
    if {[llength $chain] >= 3} {
      puts [format "Rebuffer chain of %d after %s, %s" [llength $chain] \
        [expr {$driver eq "NULL" ? "a port" : [$driver getName]}] \
        [[[lindex $chain 0] getMaster] getName]]
      incr chain_count
      lappend chain_names {*}[lmap buffer $chain {$buffer getName}]
    }
  }
  if {[llength $chain_names]} {
    remove_buffers {*}$chain_names
    estimate_parasitics -placement
  }
  puts [format "Rebuffer chains removed: %d, %d buffers, setup WNS %.3f ns" $chain_count \
    [llength $chain_names] [sta::worst_slack -max]]
}
