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
  if {[regexp {Warning} $report]} {
    puts $report
    fail "timing setup is incomplete"
  }
  puts "Constraints: every endpoint constrained, every register clocked, no loops"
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
