# Skew and insertion delay of both fast clock domains (openroad, from the project root)

source flow/settings.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/final/$design.odb"}]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build_dir/views/${design}_typ.spef"}]
set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$build_dir/check_clock_tree"}]
set jobs [expr {[info exists ::env(CHECK_JOBS)] ? $::env(CHECK_JOBS) : 2}]
set modes [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : "func shift capture"}]
set corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : "slow fast"}]

# Limits of the specification, in ns
set skew_limit 0.6
set insertion_limit 2.7

# Parasitics
# We read the typical view's SPEF, extracted with the nominal PDK rules. Sign-off scales capacitance
# from those rules by 1.12 at the slow corner and 0.88 at the fast one, so every capacitance of the
# SPEF, coupling included, is scaled by the same factor here. Resistance stays nominal.
set capacitance_factor {slow 1.12 fast 0.88}

# The slow corner is judged on late arrivals and the fast corner on early ones, with the SDC's derates
set corner_analysis {slow max fast min}

# Domains: controller, and the clock at its registers in each mode
set domains {
  clk_core {controller u_clock_ctrl_core func clk_core shift clk_scan capture clk_core}
  clk_smp {controller u_clock_ctrl_smp func clk_smp shift clk_scan capture clk_smp}
}

proc session_name {mode corner} {
  return "${mode}_$corner"
}

proc file_text {file} {
  if {![file exists $file]} {
    return ""
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Parasitics of one corner

proc scaled_line {line factor} {
  set line [string trimright $line]
  set cut [string last " " $line]
  set value [string range $line [expr {$cut + 1}] end]
  if {![string is double -strict $value]} {
    error "unparsed capacitance '$value' in: $line"
  }
  return "[string range $line 0 $cut][format %.6g [expr {$value * $factor}]]"
}

proc scale_spef {source target factor} {
  set input [open $source r]
  set output [open $target.new w]
  fconfigure $input -buffersize 1000000
  fconfigure $output -buffersize 1000000
  set in_caps 0
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set in_caps [expr {$line eq "*CAP"}]
      if {[string match "\\*D_NET *" $line]} {
        set line [scaled_line $line $factor]
      }
    } elseif {$in_caps && $line ne ""} {
      set line [scaled_line $line $factor]
      incr scaled
    }
    puts $output $line
  }
  close $input
  close $output
  if {$scaled == 0} {
    error "no capacitance found"
  }
  file rename -force $target.new $target
  return $scaled
}

# Driver

proc run_driver {} {
  global out_dir odb_file spef_file modes corners jobs domains skew_limit insertion_limit capacitance_factor mode_sdcs
  file mkdir $out_dir
  set misses {}
  set started [clock seconds]
  puts "check_clock_tree: $odb_file, $spef_file"

  # Inputs
  set inputs [list $odb_file $spef_file]
  foreach mode $modes {
    if {![dict exists $mode_sdcs $mode]} {
      puts "CHECK CLOCK TREE FAIL: unknown mode $mode"
      exit 1
    }
    lappend inputs [dict get $mode_sdcs $mode]
  }
  foreach corner $corners {
    if {![dict exists $capacitance_factor $corner]} {
      puts "CHECK CLOCK TREE FAIL: unknown corner $corner"
      exit 1
    }
    lappend inputs {*}[dict get $::corner_libs $corner]
  }
  foreach file $inputs {
    if {![file readable $file]} {
      puts "CHECK CLOCK TREE FAIL: $file is not readable"
      exit 1
    }
  }
  if {$modes ne "func shift capture" || $corners ne "slow fast"} {
    lappend misses "only modes {$modes} at corners {$corners} were run, not every mode at both corners"
  }

  foreach corner $corners {
    set factor [dict get $capacitance_factor $corner]
    if {[catch {scale_spef $spef_file $out_dir/$corner.spef $factor} count]} {
      puts "CHECK CLOCK TREE FAIL: $spef_file: $count"
      exit 1
    }
    puts "Parasitics $corner: $count capacitances scaled by $factor"
  }

  # Sessions
  # Each session times one mode at one corner, as sign-off does, because several corners in one
  # session mix their clock latencies.
  set pending {}
  foreach mode $modes {
    foreach corner $corners {
      lappend pending [list $mode $corner]
      file delete -force $out_dir/[session_name $mode $corner].status $out_dir/[session_name $mode $corner].result
    }
  }
  set running {}
  set session_limit 1800
  while {[llength $pending] || [dict size $running]} {
    while {[llength $pending] && [dict size $running] < $jobs} {
      lassign [lindex $pending 0] mode corner
      set pending [lrange $pending 1 end]
      set name [session_name $mode $corner]
      set ::env(CHECK_SESSION) "$mode $corner"
      set ::env(CHECK_SESSION_SPEF) $out_dir/$corner.spef
      set process [exec sh -c "[info nameofexecutable] -no_init -exit [info script] > $out_dir/$name.log 2>&1; echo \$? > $out_dir/$name.status" &]
      unset ::env(CHECK_SESSION) ::env(CHECK_SESSION_SPEF)
      dict set running $name [list [clock seconds] $process]
      puts "Session $mode $corner started"
      flush stdout
    }
    after 2000
    dict for {name session} $running {
      lassign $session start process
      if {[file exists $out_dir/$name.status]} {
        set running [dict remove $running $name]
        puts "Session $name done in [expr {[clock seconds] - $start}] s"
        flush stdout
      } elseif {[clock seconds] - $start > $session_limit} {
        set running [dict remove $running $name]
        catch {exec pkill -P $process}
        lappend misses "$name: stopped after $session_limit s without a result"
      }
    }
  }

  # Results
  set rows {}
  set excepted {}
  foreach mode $modes {
    foreach corner $corners {
      set name [session_name $mode $corner]
      set status [string trim [file_text $out_dir/$name.status]]
      set lines [split [file_text $out_dir/$name.result] \n]
      if {[lsearch -exact $lines done] < 0 || $status ne "0"} {
        lappend misses "$mode $corner: the session did not finish (exit status '$status', log $out_dir/$name.log)"
      }
      set found {}
      foreach line $lines {
        switch -- [lindex $line 0] {
          row {
            lassign $line - domain clock pins low high low_pin high_pin over
            dict set found $domain 1
            lappend rows [list $domain $mode $corner $clock $pins $low $high $low_pin $high_pin $over]
          }
          excepted {
            dict set excepted [lindex $line 1] "$mode $corner" [lindex $line 2]
          }
          miss {
            lappend misses "$mode $corner: [lindex $line 1]"
          }
          done - "" {
          }
          default {
            lappend misses "$mode $corner: unparsed result line: $line"
          }
        }
      }
      dict for {domain settings} $domains {
        if {![dict exists $found $domain]} {
          lappend misses "$domain $mode $corner: no figures"
        }
      }
    }
  }

  # Table
  set report [open $out_dir/check_clock_tree.rpt w]
  puts $report "# Written by scripts/check_clock_tree.tcl"
  puts $report "# $odb_file, parasitics scaled from $spef_file"
  puts $report "# Arrivals from the clock port to every register and macro clock pin behind the controller, late at"
  puts $report "# the slow corner and early at the fast corner. Skew is max minus min of the same arrivals."
  puts $report "# Limits: insertion $insertion_limit ns, skew $skew_limit ns"
  set header [format "%-9s %-8s %-6s %-9s %6s %9s %9s %9s  %s" domain mode corner clock pins "min (ns)" "max (ns)" "skew (ns)" result]
  puts $header
  puts $report $header
  foreach row $rows {
    lassign $row domain mode corner clock pins low high low_pin high_pin over
    set result pass
    set skew -
    if {![string is double -strict $low] || ![string is double -strict $high] || ![string is integer -strict $pins] || $pins == 0} {
      set result fail
      lappend misses "$domain $mode $corner: no figures over $pins pins"
    } else {
      set skew [format %.3f [expr {$high - $low}]]
      if {$skew > $skew_limit} {
        set result fail
        lappend misses "$domain $mode $corner: skew $skew ns over $skew_limit ns, earliest $low_pin at $low ns, latest $high_pin at $high ns"
      }
      if {$high > $insertion_limit} {
        set result fail
        lappend misses "$domain $mode $corner: insertion $high ns over $insertion_limit ns at $high_pin, $over of $pins pins over"
      }
    }
    set line [format "%-9s %-8s %-6s %-9s %6s %9s %9s %9s  %s" $domain $mode $corner $clock $pins $low $high $skew $result]
    puts $line
    puts $report $line
  }
  puts $report ""
  foreach row $rows {
    lassign $row domain mode corner clock pins low high low_pin high_pin
    puts $report "$domain $mode $corner: earliest $low_pin ($low ns), latest $high_pin ($high ns)"
  }

  # The controllers' own flops run on the ungated functional clock ahead of the gate and the mux,
  # about 2 ns before the rest of their domain at the slow corner, so they are left out of the set
  dict for {controller counts} $excepted {
    set numbers [lsort -unique [dict values $counts]]
    if {[llength $numbers] != 1} {
      lappend misses "$controller: the sessions found different numbers of its own flops ($numbers)"
    }
    set line "Excepted: [join $numbers /] flops of $controller, its own, on the ungated clock ahead of its gate"
    puts $line
    puts $report $line
  }
  set elapsed [expr {[clock seconds] - $started}]
  puts $report "Run time $elapsed s"

  # Verdict
  # Every miss goes into the report, and the first 40 to the screen
  foreach miss $misses {
    puts $report "MISS: $miss"
  }
  foreach miss [lrange $misses 0 39] {
    puts "MISS: $miss"
  }
  if {[llength $misses] > 40} {
    puts "MISS: [expr {[llength $misses] - 40}] more in $out_dir/check_clock_tree.rpt"
  }
  if {[llength $misses]} {
    set verdict "CHECK CLOCK TREE FAIL: [llength $misses] misses"
  } else {
    set verdict "CHECK CLOCK TREE PASS: [llength $rows] rows, insertion at most $insertion_limit ns, skew at most $skew_limit ns"
  }
  puts $verdict
  puts $report $verdict
  close $report
  puts "Report $out_dir/check_clock_tree.rpt, $elapsed s"
  exit [expr {[llength $misses] ? 1 : 0}]
}

# Session

set session_misses {}
proc session_miss {message} {
  lappend ::session_misses $message
  puts "MISS: $message"
}

# Warnings and errors of one command
proc logged {command} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $command} message]
  set log [utl::teeStringEnd]
  set found [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $log]
  if {$failed} {
    lappend found "error: $message"
  }
  return $found
}

proc output_pins {cell} {
  return [get_pins -quiet -of_objects $cell -filter "direction == output"]
}

proc pin_named {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

# OpenSTA gives NULL for the net of an open pin
proc net_of {pin} {
  return [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $pin] NULL]
}

# Clock network below a net. Buffers and clock gates are followed, register and macro clock pins are
# the sinks, and a buffer or inverter whose output is open is a dummy load of the tree builder. A
# controller's mux ends the walk. Anything else on a clock net is a miss, so no sink goes unseen.
proc walk_clock {start} {
  set sinks {}
  set nets {}
  set dummies 0
  set muxes {}
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength $net] != 1} {
      session_miss "a clock tree branch ends in an open output"
      continue
    }
    lappend nets $net
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set ref [get_property $cell ref_name]
      set lib_cell [lsearch -all -inline -not -exact [get_lib_cells -quiet -of_objects $cell] NULL]
      if {[lsearch -exact $::controller_muxes [get_full_name $cell]] >= 0} {
        lappend muxes [get_full_name $load]
      } elseif {[string match "sg13g2_*lgcp_*" $ref] && [get_property $load lib_pin_name] eq "CLK"} {
        lappend queue [net_of [pin_named $cell GCLK]]
      } elseif {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])
                && [llength [net_of [output_pins $cell]]] == 0} {
        incr dummies
      } elseif {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
        lappend queue [net_of [output_pins $cell]]
      } elseif {[get_property $load is_register_clock]} {
        lappend sinks $load
      } elseif {$ref eq $::antenna_diode} {
        # Antenna repair puts diodes on long leaf nets too; they load the net and end nothing
        incr dummies
      } else {
        session_miss "[get_full_name $load] ($ref) on clock net [get_full_name $net] is neither a register clock pin nor a buffer or clock gate"
      }
    }
  }
  return [list $sinks $nets $dummies $muxes]
}

# A sink cell is measured on its rising clock edge only when every clock-to-output arc starts there
proc rising_edge {pin} {
  sta::redirect_string_begin
  report_edges -from $pin
  set arc ""
  set edges {}
  foreach line [split [sta::redirect_string_end] \n] {
    if {[string index $line 0] ne " "} {
      set arc $line
    } elseif {[string match "*Reg Clk to Q*" $arc] && [regexp {^\s+([v^]) ->} $line - edge]} {
      lappend edges $edge
    }
  }
  return [expr {[llength $edges] > 0 && [lsort -unique $edges] eq "^"}]
}

proc walk_domains {} {
  set trees {}
  dict for {domain settings} $::domains {
    set mux [get_pins -quiet "[dict get $settings controller].u_mux.u_cell/X"]
    if {[llength $mux] != 1} {
      session_miss "$domain: no controller mux [dict get $settings controller].u_mux.u_cell"
      continue
    }
    dict set trees $domain [walk_clock [net_of $mux]]
  }
  return $trees
}

proc run_session {} {
  global out_dir odb_file domains corner_analysis mode_sdcs
  lassign $::env(CHECK_SESSION) mode corner
  set result [open $out_dir/[session_name $mode $corner].result w]
  set_thread_count 1
  puts "Session $mode $corner: $odb_file, $::env(CHECK_SESSION_SPEF)"

  # Design, constraints and parasitics
  foreach lib [dict get $::corner_libs $corner] {
    read_liberty $lib
  }
  read_db $odb_file
  set ::clock_tree_built 1
  set sdc [dict get $mode_sdcs $mode]
  foreach {command source} [list [list read_sdc $sdc] $sdc [list read_spef $::env(CHECK_SESSION_SPEF)] parasitics] {
    set warnings [logged $command]
    if {[llength $warnings]} {
      session_miss "$source: [llength $warnings] warnings or errors, first: [lindex $warnings 0]"
    }
  }

  # Trees behind the controllers
  set ::controller_muxes {}
  dict for {domain settings} $domains {
    lappend ::controller_muxes "[dict get $settings controller].u_mux.u_cell"
  }
  set trees [walk_domains]

  # Ahead of the controllers
  # A clock port may feed its own controller's gate and flops, clk_scan only the muxes.
  set clock_nets {}
  set ahead {clk_scan {u_clock_ctrl_core.u_mux.u_cell/A1 u_clock_ctrl_smp.u_mux.u_cell/A1}}
  dict for {domain settings} $domains {
    set controller [dict get $settings controller]
    dict set ahead $domain [list $controller.u_mux.u_cell/A0]
    dict set own $controller {}
  }
  dict for {port expected_muxes} $ahead {
    lassign [walk_clock [get_nets -quiet $port]] sinks nets dummies muxes
    lappend clock_nets {*}$nets
    if {[lsort $muxes] ne [lsort $expected_muxes]} {
      session_miss "port $port reaches the controller mux pins {$muxes}, not {$expected_muxes}"
    }
    foreach sink $sinks {
      set name [get_full_name $sink]
      set owner ""
      dict for {controller pins} $own {
        if {[string first "$controller." $name] == 0 && [dict get $ahead $port] eq [list $controller.u_mux.u_cell/A0]} {
          set owner $controller
        }
      }
      if {$owner eq ""} {
        session_miss "$name is clocked from port $port ahead of the controllers"
      } else {
        dict lappend own $owner $name
      }
    }
  }
  dict for {controller pins} $own {
    puts $result [list excepted $controller [llength $pins]]
    puts "Excepted: [llength $pins] flops of $controller, clocked ahead of its gate"
    foreach pin $pins {
      puts "  $pin"
    }
  }

  # Every clock net carries extracted parasitics
  dict for {domain tree} $trees {
    lappend clock_nets {*}[lindex $tree 1]
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  foreach line [lrange [split [sta::redirect_string_end] \n] 1 end] {
    if {[string trim $line] ne ""} {
      dict set unannotated [string trim $line] 1
    }
  }
  set clock_nets [lsort -unique $clock_nets]
  set bare {}
  foreach net $clock_nets {
    set drivers [list [get_full_name $net]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers [get_full_name $driver]
    }
    foreach driver $drivers {
      if {[dict exists $unannotated $driver]} {
        lappend bare [get_full_name $net]
      }
    }
  }
  if {[llength $bare]} {
    session_miss "[llength $bare] clock nets without parasitics: [lrange $bare 0 9]"
  }
  puts "Parasitics: [llength $clock_nets] clock nets, [llength $bare] without"

  # A test case may change the design here, to see the check fail
  if {[info exists ::env(CHECK_OVERRIDE)] && $::env(CHECK_OVERRIDE) ne ""} {
    puts "Override: $::env(CHECK_OVERRIDE)"
    source $::env(CHECK_OVERRIDE)
    set trees [walk_domains]
  }

  # Arrivals
  # The walk passes no inverter, so at a rising-edge sink the rising arrival, counted from the clock's
  # edge at time 0 at its port, is its insertion delay. Other sinks are misses. Skew is the spread of
  # those arrivals over the domain. OpenSTA's report_clock_skew is not used, because it adds
  # uncertainty and pairs launch and capture arrivals of different analyses.
  set analysis [dict get $corner_analysis $corner]
  set edge_of {}
  dict for {domain tree} $trees {
    lassign $tree sinks nets dummies muxes
    set expected [dict get $domains $domain $mode]
    set low ""
    set high ""
    set low_pin -
    set high_pin -
    set over 0
    set unmeasured {}
    foreach sink $sinks {
      set name [get_full_name $sink]
      set clocks [lsort [lmap clock [get_property $sink clocks] {get_full_name $clock}]]
      set arrival [get_property $sink arrival_${analysis}_rise]
      set ref [get_property [get_cells -of_objects $sink] ref_name]
      if {![dict exists $edge_of $ref]} {
        dict set edge_of $ref [rising_edge $sink]
      }
      if {![dict get $edge_of $ref]} {
        lappend unmeasured "$name ($ref) is not clocked on the rising edge alone"
        continue
      }
      if {$clocks ne [list $expected]} {
        lappend unmeasured "$name sees clocks {$clocks}"
        continue
      }
      if {![string is double -strict $arrival]} {
        lappend unmeasured "$name has no arrival ($arrival)"
        continue
      }
      if {$low eq "" || $arrival < $low} {
        set low $arrival
        set low_pin $name
      }
      if {$high eq "" || $arrival > $high} {
        set high $arrival
        set high_pin $name
      }
      if {$arrival > $::insertion_limit} {
        incr over
      }
    }
    if {[llength $unmeasured]} {
      session_miss "$domain: [llength $unmeasured] of [llength $sinks] pins not measured against $expected, first: [lindex $unmeasured 0]"
    }
    if {$low eq ""} {
      session_miss "$domain: no register or macro clock pin measured behind [dict get $domains $domain controller]"
      set low -
      set high -
    } else {
      set low [format %.3f $low]
      set high [format %.3f $high]
    }
    puts $result [list row $domain $expected [llength $sinks] $low $high $low_pin $high_pin $over]
    puts "$domain: $expected at [llength $sinks] pins ($dummies dummy loads and diodes), $analysis arrival $low to $high ns, earliest $low_pin, latest $high_pin"
  }

  foreach miss $::session_misses {
    puts $result [list miss $miss]
  }
  puts $result done
  close $result
}

if {[info exists ::env(CHECK_SESSION)]} {
  run_session
} else {
  run_driver
}
