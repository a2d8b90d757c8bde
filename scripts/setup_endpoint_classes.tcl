# Worst func-mode setup endpoints at the slow corner, by class (openroad, from the project root)
# Environment: CLASSES_ODB, CLASSES_OUT, CLASSES_SPEF (slow corner copy; without it the database is
# routed globally again), CLASSES_SDC, CLASSES_COUNT

if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) build
}
source flow/common.tcl

proc fail {message} {
  puts "SETUP CLASSES FAIL: $message"
  exit 1
}

# Inputs
foreach name {CLASSES_ODB CLASSES_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb_file $::env(CLASSES_ODB)
set out_file $::env(CLASSES_OUT)
set spef_file [expr {[info exists ::env(CLASSES_SPEF)] ? $::env(CLASSES_SPEF) : ""}]
set sdc_file [expr {[info exists ::env(CLASSES_SDC)] ? $::env(CLASSES_SDC) : "constraints/glacier_demod_func.sdc"}]
set count [expr {[info exists ::env(CLASSES_COUNT)] ? $::env(CLASSES_COUNT) : 20}]
foreach file [concat $odb_file $sdc_file $spef_file] {
  if {![file readable $file]} {
    fail "$file is not readable"
  }
}
if {![string is integer -strict $count] || $count < 1} {
  fail "CLASSES_COUNT is not a positive number: $count"
}
# A report left from an earlier run must not stand for this one
file delete -force $out_file

# The ECO stage writes its extraction at nominal RC and a copy for each corner whose capacitance
# unit carries the corner's factor. Only the slow copy gives sign-off's slow corner, so the unit is checked.
if {$spef_file ne ""} {
  set channel [open $spef_file]
  set unit ""
  for {set line_number 0} {$line_number < 40 && [gets $channel line] >= 0} {incr line_number} {
    regexp {^\*C_UNIT\s+(.*\S)} $line -> unit
  }
  close $channel
  if {$unit ne "1.12 PF"} {
    fail "$spef_file has the capacitance unit '$unit', not the slow corner's 1.12 PF (the ECO stage's nominal_slow.spef)"
  }
}

# Design at the slow corner
set corner_names slow
read_libraries
read_db $odb_file
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  fail "$odb_file holds [$block getName], but DESIGN is $design"
}
set dbu [$block getDbUnitsPerMicron]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]

# Parasitics
# read_guides gives the estimator nothing (GRT-0008), so without a SPEF the placement is routed
# globally again with the stage's layer adjustments and read as flow/route_global.tcl reads it
if {$spef_file ne ""} {
  utl::teeStringBegin
  set failed [catch {read_spef -corner slow $spef_file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    fail "$spef_file: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $log]
  if {[llength $warnings]} {
    fail "$spef_file: [llength $warnings] warnings, [lindex $warnings 0]"
  }
  set parasitics "SPEF $spef_file"
} else {
  dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {[catch {global_route -congestion_iterations 50} message]} {
    fail "global route of $odb_file: $message"
  }
  estimate_parasitics -global_routing
  set parasitics "global route of the database in this session"
}

# Constraints
set ::clock_tree_built 1
read_checked_sdc $sdc_file
if {![llength [all_clocks]]} {
  fail "$sdc_file defines no clock"
}

# Drivers without parasitics, which are dangling outputs where the SPEF fits the database
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set unannotated_count ""
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} {
    continue
  } elseif {[regexp {^Found ([0-9]+) unannotated drivers\.$} $line -> found]} {
    set unannotated_count $found
  } elseif {[regexp {^Found [0-9]+ partially unannotated drivers\.$} $line]} {
    continue
  } elseif {[regexp {^ (\S+)$} $line -> pin_name]} {
    dict set unannotated $pin_name 1
  } else {
    fail "parasitic annotation: unparsed line '$line'"
  }
}
if {$unannotated_count eq "" || $unannotated_count != [dict size $unannotated]} {
  fail "parasitic annotation: $unannotated_count drivers counted, [dict size $unannotated] listed"
}

# Clock gates by name. The clock tree stage names a gate copy after its gate, as GATE_TAP_INDEX_PART.
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    dict set clock_gates [$inst getName] $inst
  }
}

proc copied_gate {name} {
  set found ""
  foreach gate [dict keys $::clock_gates] {
    if {[string first ${gate}_ $name] == 0 && [string length $gate] > [string length $found]} {
      set found $gate
    }
  }
  return $found
}

# Places in um
proc db_xy {x y} {
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  db_xy $x $y
}

proc bterm_xy {bterm} {
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    fail "port [$bterm getName] has no placed pin"
  }
  db_xy $x $y
}

proc pin_xy {pin} {
  if {[$pin is_top_level_port]} {
    bterm_xy [$::block findBTerm [get_full_name $pin]]
  } else {
    iterm_xy [sta::sta_to_db_pin $pin]
  }
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_inst {pin} {
  if {[$pin is_top_level_port]} {
    return NULL
  }
  [sta::sta_to_db_pin $pin] getInst
}

# Clock gates that a net reaches through buffers
proc gates_behind {net} {
  set gates 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    } elseif {[[$iterm getMTerm] getName] eq "GATE" && [dict exists $::clock_gates [$inst getName]]} {
      incr gates
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
      incr gates [gates_behind [[$inst findITerm X] getNet]]
    }
  }
  return $gates
}

# Enable of a clock gate: the cell that drives GATE and the enable logic, the last cell on the path that
# is no buffer, each with its distance from the gate, and the clock gates that share the enable
proc enable_sources {pins} {
  set gate_pin [lindex $pins end]
  set place [pin_xy $gate_pin]
  set found {}
  for {set index [expr {[llength $pins] - 2}]} {$index >= 0} {incr index -1} {
    set pin [lindex $pins $index]
    set inst [pin_inst $pin]
    if {$inst ne "NULL" && [get_property $pin direction] ne "output"} {
      continue
    }
    set name [expr {$inst eq "NULL" ? "port [get_full_name $pin]" : "[$inst getName] ([[$inst getMaster] getName])"}]
    if {![llength $found]} {
      lappend found $name [distance $place [pin_xy $pin]]
    }
    if {$inst eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set net [expr {$inst eq "NULL" ? [$::block findNet [get_full_name [get_nets -of_objects $pin]]] : [[sta::sta_to_db_pin $pin] getNet]}]
      lappend found $name [distance $place [pin_xy $pin]] [gates_behind $net]
      return $found
    }
  }
  fail "no driver found on the path to [get_full_name $gate_pin]"
}

# Endpoint class, the first that fits in this order
proc endpoint_class {end start_pin} {
  set pin [$end pin]
  set end_inst [pin_inst $pin]
  set start_inst [pin_inst $start_pin]
  set pin_name [expr {$end_inst eq "NULL" ? "" : [[[sta::sta_to_db_pin $pin] getMTerm] getName]}]
  if {$end_inst ne "NULL" && $pin_name eq "GATE" && [dict exists $::clock_gates [$end_inst getName]]} {
    return [expr {[copied_gate [$end_inst getName]] eq "" ? "clock gate enable" : "gate copy enable"}]
  }
  if {$end_inst ne "NULL" && [[$end_inst getMaster] isBlock]} {
    return "SRAM input"
  }
  if {$start_inst ne "NULL" && [[$start_inst getMaster] isBlock]} {
    return "SRAM output"
  }
  if {$end_inst eq "NULL"} {
    return "output port"
  }
  if {[$start_pin is_top_level_port]} {
    return "input port"
  }
  if {[$end check_role] eq "recovery" || $pin_name in {RESET_B SET_B}} {
    return "register reset"
  }
  if {$pin_name eq "D"} {
    return "register data"
  }
  if {$pin_name in {SCD SCE}} {
    return "register scan input"
  }
  fail "endpoint [get_full_name $pin] ([$end check_role] check) fits no class"
}

# Worst endpoints. Each group gives its worst count endpoints, which hold the worst count of the
# design; an endpoint timed in more than one group keeps its worst path.
set ends {}
foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set name [get_full_name [$end pin]]
  if {![dict exists $ends $name] || [$end slack] < [[dict get $ends $name] slack]} {
    dict set ends $name $end
  }
}
if {![dict size $ends]} {
  fail "no setup path in $odb_file with $sdc_file"
}
set ordered [lrange [lsort -real -index 1 [lmap {name end} $ends {list $name [$end slack]}]] 0 $count-1]

# Paths
set rows {}
foreach item $ordered {
  set end [dict get $ends [lindex $item 0]]
  set pins [lmap point [get_property $end points] {get_property $point pin}]
  set start_pin [lindex $pins 0]
  set class [endpoint_class $end $start_pin]

  # Cells crossed, and the nets from each driver to the next load
  set depth 0
  set buffers 0
  set wire 0.0
  set longest {0.0 "" "" ""}
  for {set index 0} {$index < [llength $pins] - 1} {incr index} {
    set from [lindex $pins $index]
    set to [lindex $pins $index+1]
    set from_inst [pin_inst $from]
    if {$from_inst ne "NULL" && $from_inst eq [pin_inst $to]} {
      incr depth
      if {[regexp {^sg13g2_(buf|inv)_} [[$from_inst getMaster] getName]]} {
        incr buffers
      }
      continue
    }
    if {[dict exists $unannotated [get_full_name $from]]} {
      fail "the path to [lindex $item 0] crosses a net without parasitics, driven by [get_full_name $from]"
    }
    set length [distance [pin_xy $from] [pin_xy $to]]
    set wire [expr {$wire + $length}]
    if {$length > [lindex $longest 0]} {
      set net [get_nets -of_objects $to]
      set longest [list $length [get_full_name $net] [get_full_name $from] [get_full_name $to]]
    }
  }
  set span [distance [pin_xy $start_pin] [pin_xy [$end pin]]]

  set enable {}
  if {[string match *enable $class]} {
    set gate [pin_inst [$end pin]]
    set enable [enable_sources $pins]
    set original [copied_gate [$gate getName]]
    if {$original ne ""} {
      set original_inst [dict get $clock_gates $original]
      lappend enable $original [distance [iterm_xy [$gate findITerm GATE]] [iterm_xy [$original_inst findITerm GATE]]]
    }
  }
  lappend rows [list [sta::time_sta_ui [$end slack]] [lindex $item 0] $class [get_full_name $start_pin] \
    $depth $buffers $span $wire $longest $enable]
}

# Report
file mkdir [file dirname $out_file]
set out [open $out_file w]
puts $out "# Written by scripts/setup_endpoint_classes.tcl"
puts $out "database:   $odb_file"
puts $out "parasitics: $parasitics"
puts $out "constraints: $sdc_file, slow corner, setup"
puts $out [format "worst setup slack: %.3f ns, %d endpoints listed" [sta::worst_slack -max] [llength $rows]]
puts $out "drivers without parasitics: $unannotated_count, none on a listed path"
puts $out ""
puts $out "Distances are Manhattan, between pin centres, in um: start to end, the sum over the path's nets"
puts $out "(driver to the path's load) and the longest of those nets. Depth counts the cells crossed, buffers the"
puts $out "buffers and inverters among them."
puts $out ""
puts $out [format "%4s %8s  %-20s %5s %7s %9s %9s %9s  %-s" rank "slack" class depth buffers start-end "path wire" \
  "longest" "endpoint <- startpoint"]
set rank 0
foreach row $rows {
  lassign $row slack end_name class start_name depth buffers span wire longest
  puts $out [format "%4d %8.3f  %-20s %5d %7d %9.1f %9.1f %9.1f  %s <- %s" [incr rank] $slack $class $depth $buffers \
    $span $wire [lindex $longest 0] $end_name $start_name]
}

puts $out "\nLongest net of each path"
set rank 0
foreach row $rows {
  lassign [lindex $row 8] length net from to
  puts $out [format "%4d %9.1f  %s (%s -> %s)" [incr rank] $length $net $from $to]
}

puts $out "\nClock gate enables: the cell driving GATE and the enable logic (the last cell that is no buffer),"
puts $out "their distances from the gate in um, and the clock gates that the enable logic reaches through buffers"
set rank 0
set gate_rows 0
foreach row $rows {
  incr rank
  set enable [lindex $row 9]
  if {![llength $enable]} {
    continue
  }
  lassign $enable driver driver_distance logic logic_distance gates original original_distance
  puts $out [format "%4d  %s" $rank [lindex $row 1]]
  puts $out [format "      driver %s at %.1f, enable logic %s at %.1f, %d clock gates on the enable" $driver \
    $driver_distance $logic $logic_distance $gates]
  if {$original ne ""} {
    puts $out [format "      copy of %s, whose GATE pin is %.1f away" $original $original_distance]
  }
  incr gate_rows
}
if {!$gate_rows} {
  puts $out "none among the listed endpoints"
}

puts $out "\nClass counts"
set counts {}
set worst {}
foreach row $rows {
  lassign $row slack - class
  dict incr counts $class
  if {![dict exists $worst $class]} {
    dict set worst $class $slack
  }
}
set summary {}
dict for {class found} $counts {
  puts $out [format "%-20s %3d   worst %.3f ns" $class $found [dict get $worst $class]]
  lappend summary "$class $found"
}
close $out

puts "SETUP CLASSES: [llength $rows] endpoints in $out_file: [join $summary {, }]"
