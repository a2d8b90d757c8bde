# Hand-off views read back by the tools that will use them (openroad, from the project root)

source flow/settings.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/final/$design.odb"}]
set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$build_dir/check_views"}]
set jobs [expr {[info exists ::env(CHECK_JOBS)] ? $::env(CHECK_JOBS) : 4}]
set parts [expr {[info exists ::env(CHECK_PARTS)] ? $::env(CHECK_PARTS) : "lef netlist scan sdc timing spares"}]
set modes [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : "func shift capture"}]
set corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : "slow typ fast"}]
dict set corner_libs typ $corner_libs_typ

# A model's port slack may differ from the flat block's by this much, in ns. A top that times the
# block by its models keeps the specification's 50 ps of hold uncertainty for the clocks between
# the blocks, and the model's own error may take 20 ps of it.
set tolerance 0.020

set netlist_file $view_dir/$design.v
set lef_file $view_dir/$design.lef
set clock_ports {clk_core clk_smp clk_scan}

proc file_text {file} {
  if {![file exists $file]} {
    return ""
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Session
# A session writes its findings to its own result file, one Tcl list a line: "miss TEXT",
# "port NAME SETUP HOLD", "spares ISLANDS CELLS TIES" and "done" once it has finished.

proc session_miss {message} {
  puts $::result [list miss $message]
  puts "MISS: $message"
}

# Warnings and errors of one command
proc logged {command} {
  if {[info commands utl::teeStringBegin] ne ""} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $command} message]
    set log [utl::teeStringEnd]
  } else {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
  }
  set found [regexp -all -inline -line {^\[?(?:WARNING|ERROR|Warning|Error)\]?.*$} $log]
  if {$failed} {
    lappend found "error: $message"
  }
  return $found
}

proc checked {what command} {
  set found [uplevel 1 [list logged $command]]
  if {[llength $found]} {
    session_miss "$what: [llength $found] warnings or errors, first: [lindex $found 0]"
  }
  return [llength $found]
}

proc read_libraries {corner} {
  foreach lib [dict get $::corner_libs $corner] {
    checked "Liberty [file tail $lib]" [list read_liberty $lib]
  }
}

proc read_netlist {corner} {
  read_libraries $corner
  set problems [checked "netlist $::netlist_file" [list read_verilog $::netlist_file]]
  incr problems [checked "netlist link" [list link_design $::design]]
  return $problems
}

# Abstract against the routed database
proc run_layout {} {
  global odb_file lef_file tech_lef design out_dir
  if {[checked "database $odb_file" [list read_db $odb_file]]} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Instances and ports that the netlist must hold. Fill cells are left out of it.
  set fill [join $::fill_cells |]
  set listing [open $out_dir/database_names.txt w]
  foreach inst [$block getInsts] {
    if {![regexp "^($fill)\$" [[$inst getMaster] getName]]} {
      puts $listing [list instance [plain [$inst getName]]]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      puts $listing [list port [plain [$bterm getName]] [$bterm getIoType]]
    }
  }
  close $listing

  set abstract [odb::dbDatabase_create]
  checked "technology LEF" [list odb::read_lef $abstract $tech_lef]
  checked "abstract $lef_file" [list odb::read_lef $abstract $lef_file]
  set master [$abstract findMaster $design]
  if {$master eq "NULL"} {
    session_miss "LEF: $lef_file has no macro $design"
    return
  }

  # Size and class
  set die [$block getDieArea]
  set abstract_dbu [[$abstract getTech] getDbUnitsPerMicron]
  set size [format "%.3f x %.3f" [expr {[$master getWidth] / double($abstract_dbu)}] [expr {[$master getHeight] / double($abstract_dbu)}]]
  set die_size [format "%.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  if {$size ne $die_size} {
    session_miss "LEF: size $size um, the die is $die_size um"
  }
  if {[$master getType] ne "BLOCK"} {
    session_miss "LEF: class [$master getType], not BLOCK"
  }

  # Pins: names, directions, use, and every shape on its layer
  set shapes {}
  foreach bterm [$block getBTerms] {
    set name [plain [$bterm getName]]
    dict set shapes $name database [list [$bterm getIoType] [$bterm getSigType]]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
          [expr {([$box xMin] - [$die xMin]) / double($dbu)}] [expr {([$box yMin] - [$die yMin]) / double($dbu)}] \
          [expr {([$box xMax] - [$die xMin]) / double($dbu)}] [expr {([$box yMax] - [$die yMin]) / double($dbu)}]]
      }
    }
    dict set shapes $name database_boxes [lsort $boxes]
  }
  foreach mterm [$master getMTerms] {
    set name [plain [$mterm getName]]
    dict set shapes $name abstract [list [$mterm getIoType] [$mterm getSigType]]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
          [expr {[$box xMin] / double($abstract_dbu)}] [expr {[$box yMin] / double($abstract_dbu)}] \
          [expr {[$box xMax] / double($abstract_dbu)}] [expr {[$box yMax] / double($abstract_dbu)}]]
      }
    }
    dict set shapes $name abstract_boxes [lsort $boxes]
  }
  set pins 0
  dict for {name found} $shapes {
    incr pins
    if {![dict exists $found abstract]} {
      session_miss "LEF: pin $name of the database is missing"
    } elseif {![dict exists $found database]} {
      session_miss "LEF: pin $name is not in the database"
    } elseif {[dict get $found abstract] ne [dict get $found database]} {
      session_miss "LEF: pin $name is [dict get $found abstract], the database has [dict get $found database]"
    } elseif {[dict get $found abstract_boxes] ne [dict get $found database_boxes]} {
      set layers [lsort -unique [lmap box [dict get $found abstract_boxes] {lindex $box 0}]]
      set database_layers [lsort -unique [lmap box [dict get $found database_boxes] {lindex $box 0}]]
      session_miss "LEF: pin $name has [llength [dict get $found abstract_boxes]] shapes on {$layers}, the database [llength [dict get $found database_boxes]] on {$database_layers}, or they lie elsewhere"
    }
  }
  puts "LEF: $pins pins compared"

  # Obstructions: a layer of the abstract for every routing layer that holds a shape in the
  # database, and none besides. Each must lie inside the outline.
  set used {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set used [[$box getTechLayer] getName] pins
      }
    }
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getMaster] 1
  }
  foreach master_used [dict keys $masters] {
    foreach box [$master_used getObstructions] {
      dict set used [[$box getTechLayer] getName] cells
    }
    foreach mterm [$master_used getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict set used [[$box getTechLayer] getName] cells
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set used [[$box getTechLayer] getName] "supply wires"
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        dict set used [[$decoder getLayer] getName] wires
      }
    }
  }
  set routing {}
  foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing [$layer getName]
    }
  }
  set obstructed {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict set obstructed $layer 1
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
      session_miss "LEF: an obstruction on $layer reaches outside the outline"
    }
  }
  foreach layer $routing {
    if {[dict exists $used $layer] && ![dict exists $obstructed $layer]} {
      session_miss "LEF: no obstruction on $layer, which holds [dict get $used $layer] in the database"
    } elseif {![dict exists $used $layer] && [dict exists $obstructed $layer]} {
      session_miss "LEF: an obstruction on $layer, which holds nothing in the database"
    }
  }
  puts "LEF: obstructions on {[dict keys $obstructed]}"
}

# Netlist and scan chains
proc run_netlist {} {
  global out_dir
  read_netlist slow

  # Every instance has a model, and the database's instances and ports are there
  set unresolved {}
  set names {}
  foreach cell [get_cells *] {
    set name [plain [get_full_name $cell]]
    dict set names $name 1
    if {[llength [lsearch -all -inline -not -exact [get_lib_cells -quiet -of_objects $cell] NULL]] == 0} {
      dict lappend unresolved [get_property $cell ref_name] $name
    }
  }
  dict for {ref instances} $unresolved {
    session_miss "netlist: cell $ref has no Liberty model ([llength $instances] instances, first [lindex $instances 0])"
  }
  set database [file_text $out_dir/database_names.txt]
  if {$database eq ""} {
    session_miss "netlist: no instance list from the database, see the layout session"
  }
  set missing {}
  set ports {}
  foreach line [split $database \n] {
    switch -- [lindex $line 0] {
      instance {
        if {![dict exists $names [lindex $line 1]]} {
          lappend missing [lindex $line 1]
        }
        dict unset names [lindex $line 1]
      }
      port {
        dict set ports [lindex $line 1] [lindex $line 2]
      }
    }
  }
  foreach name [lrange $missing 0 9] {
    session_miss "netlist: instance $name of the database is missing"
  }
  if {[llength $missing] > 10} {
    session_miss "netlist: [expr {[llength $missing] - 10}] more instances of the database are missing"
  }
  foreach name [lrange [dict keys $names] 0 9] {
    session_miss "netlist: instance $name is not in the database"
  }
  foreach port [get_ports *] {
    set name [plain [get_full_name $port]]
    set direction [string toupper [get_property $port direction]]
    if {![dict exists $ports $name]} {
      session_miss "netlist: port $name is not in the database"
    } elseif {[dict get $ports $name] ne $direction} {
      session_miss "netlist: port $name is $direction, the database has [dict get $ports $name]"
    }
    dict unset ports $name
  }
  foreach name [dict keys $ports] {
    session_miss "netlist: port $name of the database is missing"
  }
  puts "Netlist: [llength [get_cells *]] instances, [dict size $unresolved] cells without a model"

  if {"scan" in $::parts} {
    check_scan
  }
}

# Scan chains: the listing, the scan DEF and the netlist's stitching, in order
proc listing_chains {file} {
  set chains {}
  set chain ""
  set number 0
  foreach line [split [file_text $file] \n] {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line - chain clock count start stop]} {
      dict set chains $chain [dict create start $start stop $stop count $count flops {}]
    } elseif {[regexp {^  (\S+)$} $line - flop] && $chain ne ""} {
      dict with chains $chain {
        lappend flops [list $flop ""]
      }
    } else {
      session_miss "scan listing line $number unparsed: $line"
    }
  }
  dict for {chain found} $chains {
    if {[llength [dict get $found flops]] != [dict get $found count]} {
      session_miss "scan listing: chain $chain declares [dict get $found count] flops and lists [llength [dict get $found flops]]"
    }
  }
  return $chains
}

proc def_chains {file} {
  set chains {}
  set chain ""
  set inside 0
  set number 0
  foreach line [split [file_text $file] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^SCANCHAINS (\d+) ;$} $line - count]} {
      set inside 1
    } elseif {$line eq "END SCANCHAINS"} {
      set inside 0
    } elseif {$inside && [regexp {^- chain(\d+)$} $line - chain]} {
      dict set chains $chain [dict create start "" stop "" flops {}]
    } elseif {$inside && $chain ne "" && [regexp {^\+ START PIN (\S+)$} $line - start]} {
      dict set chains $chain start $start
    } elseif {$inside && $chain ne "" && [regexp {^\+ STOP PIN (\S+) ;$} $line - stop]} {
      dict set chains $chain stop $stop
    } elseif {$inside && $line eq "+ ORDERED"} {
    } elseif {$inside && $chain ne "" && [regexp {^(\S+) \( IN (\S+) \) \( OUT (\S+) \)$} $line - flop in out]} {
      dict with chains $chain {
        lappend flops [list [plain $flop] "$in $out"]
      }
    } else {
      session_miss "scan DEF line $number unparsed: $line"
    }
  }
  if {![info exists count] || $count != [dict size $chains]} {
    session_miss "scan DEF: SCANCHAINS gives [expr {[info exists count] ? $count : "no count"}], [dict size $chains] chains follow"
  }
  return $chains
}

# Scan-data pins that a net reaches through buffers and inverters, with the number of inversions.
# A port's net carries the port's name in this netlist.
proc scan_sinks {net scan_pin} {
  set sinks {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set name [get_full_name $net]
    if {[dict exists $::scan_out_nets $name]} {
      lappend sinks [list port [dict get $::scan_out_nets $name] $inversions]
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set lib_cell [lsearch -all -inline -not -exact [get_lib_cells -quiet -of_objects $cell] NULL]
      if {[get_property $load lib_pin_name] eq $scan_pin} {
        lappend sinks [list flop [plain [get_full_name $cell]] $inversions $cell]
      } elseif {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
        set step [get_property $lib_cell is_inverter]
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          foreach next [get_nets -quiet -of_objects $output] {
            lappend queue [list $next [expr {$inversions + $step}]]
          }
        }
      }
    }
  }
  return $sinks
}

proc netlist_chain {start scan_pin out_pin} {
  set flops {}
  set net [get_nets -quiet $start]
  while {1} {
    if {[llength $net] != 1} {
      return [list $flops "ends in an open output"]
    }
    set sinks [scan_sinks $net $scan_pin]
    if {[llength $sinks] != 1} {
      return [list $flops "[get_full_name $net] reaches [llength $sinks] scan inputs: [lrange $sinks 0 3]"]
    }
    lassign [lindex $sinks 0] kind name inversions cell
    if {$inversions % 2} {
      return [list $flops "the path to $name is inverted"]
    }
    if {$kind eq "port"} {
      return [list $flops "" $name]
    }
    if {[llength $flops] > 100000} {
      return [list $flops "does not end"]
    }
    lappend flops $name
    set net {}
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $pin lib_pin_name] eq $out_pin} {
        set net [get_nets -quiet -of_objects $pin]
      }
    }
  }
}

proc check_scan {} {
  global view_dir design
  set listing [listing_chains $view_dir/$design.chains]
  set def [def_chains $view_dir/$design.scandef]
  if {[lsort -integer [dict keys $listing]] ne [lsort -integer [dict keys $def]] || [dict size $listing] == 0} {
    session_miss "scan: the listing has chains {[dict keys $listing]}, the DEF {[dict keys $def]}"
    return
  }
  set ::scan_out_nets {}
  foreach port [get_ports -quiet scan_out*] {
    dict set ::scan_out_nets [get_full_name $port] [plain [get_full_name $port]]
  }
  set flops 0
  dict for {chain listed} $listing {
    set defined [dict get $def $chain]
    foreach end {start stop} {
      if {[dict get $listed $end] ne [dict get $defined $end]} {
        session_miss "scan chain $chain: the listing's $end is [dict get $listed $end], the DEF's [dict get $defined $end]"
      }
    }
    set pins [lsort -unique [lmap flop [dict get $defined flops] {lindex $flop 1}]]
    if {[llength $pins] != 1} {
      session_miss "scan chain $chain: the DEF names the scan pins {$pins}, one pair expected"
      continue
    }
    lassign [lindex $pins 0] scan_pin out_pin
    lassign [netlist_chain [dict get $listed start] $scan_pin $out_pin] stitched problem stop
    if {$problem ne ""} {
      session_miss "scan chain $chain: the netlist's chain from [dict get $listed start] $problem after [llength $stitched] flops"
    } elseif {$stop ne [dict get $listed stop]} {
      session_miss "scan chain $chain: the netlist's chain ends at $stop, the listing's at [dict get $listed stop]"
    }
    set listed_flops [lmap flop [dict get $listed flops] {lindex $flop 0}]
    set defined_flops [lmap flop [dict get $defined flops] {lindex $flop 0}]
    foreach {other other_flops} [list DEF $defined_flops netlist $stitched] {
      if {$listed_flops eq $other_flops} {
        continue
      }
      set length [expr {max([llength $listed_flops], [llength $other_flops])}]
      for {set position 0} {$position < $length} {incr position} {
        if {[lindex $listed_flops $position] ne [lindex $other_flops $position]} {
          break
        }
      }
      session_miss "scan chain $chain: flop [expr {$position + 1}] is '[lindex $listed_flops $position]' in the listing and '[lindex $other_flops $position]' in the $other ([llength $listed_flops] and [llength $other_flops] flops)"
    }
    incr flops [llength $stitched]
  }
  puts "Scan: [dict size $listing] chains, $flops flops traced in the netlist"
}

# Spare cell list against the database: every cell's master, island, corner, orientation and kind, and
# every island's box and counts
proc spare_misses {names each rest} {
  foreach name [lrange $names 0 9] {
    session_miss "spares: $name $each"
  }
  if {[llength $names] > 10} {
    session_miss "spares: [expr {[llength $names] - 10}] more $rest"
  }
}

proc run_spares {} {
  global odb_file view_dir design spare_mix
  set file $view_dir/$design.spares
  set lines [split [file_text $file] \n]
  if {![regexp "^# $design spare cells .*written by flow/views.tcl" [lindex $lines 0]]} {
    session_miss "spares: $file does not begin with its title written by flow/views.tcl"
  }
  if {[checked "database $odb_file" [list read_db $odb_file]]} {
    return
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]

  # Database
  set database {}
  set database_islands {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(tie_)?(\d+)$} [$inst getName] - island tie]} {
      continue
    }
    set master [$inst getMaster]
    set kind [expr {$tie ne "" ? "tie" : ([$master isSequential] ? "flop" : "gate")}]
    set box [$inst getBBox]
    set corner [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}]]
    set island [scan $island %d]
    dict set database [$inst getName] [list [$master getName] $island {*}$corner [$inst getOrient] $kind]
    set far [list [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    if {![dict exists $database_islands $island]} {
      dict set database_islands $island [list {*}$corner {*}$far 0 0 0]
    }
    lassign [dict get $database_islands $island] x0 y0 x1 y1 gates flops ties
    dict set database_islands $island [list [expr {min($x0, [lindex $corner 0])}] [expr {min($y0, [lindex $corner 1])}] \
      [expr {max($x1, [lindex $far 0])}] [expr {max($y1, [lindex $far 1])}] \
      [expr {$gates + ($kind eq "gate")}] [expr {$flops + ($kind eq "flop")}] [expr {$ties + ($kind eq "tie")}]]
  }

  # List, in database units
  set number {(-?\d+(?:\.\d+)?)}
  set listed {}
  set listed_islands {}
  set none 0
  set line_number 0
  foreach line $lines {
    incr line_number
    set line [string trimright $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp "^island\\s+(\\d+)\\s+$number\\s+$number\\s+$number\\s+$number\\s+(\\d+)\\s+(\\d+)\\s+(\\d+)\$" $line - \
        island x0 y0 x1 y1 gates flops ties]} {
      if {[dict exists $listed_islands $island]} {
        session_miss "spares: island $island is listed twice, again on line $line_number"
      }
      dict set listed_islands $island [list {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] \
        [scan $gates %d] [scan $flops %d] [scan $ties %d]]
    } elseif {[regexp "^(spare_\\d+_(?:tie_)?\\d+)\\s+(\\S+)\\s+(\\d+)\\s+$number\\s+$number\\s+(R0|R90|R180|R270|MX|MY|MXR90|MYR90)\\s+(gate|flop|tie)\$" \
        $line - name master island x y orient kind]} {
      if {[dict exists $listed $name]} {
        session_miss "spares: $name is listed twice, again on line $line_number"
      }
      dict set listed $name [list $master [scan $island %d] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orient $kind]
    } elseif {$line eq "no spare cells in $design"} {
      set none 1
    } else {
      session_miss "spares: $file line $line_number unparsed: $line"
    }
  }
  if {$none && ([dict size $listed] || [dict size $listed_islands])} {
    session_miss "spares: $file lists spare cells and says that $design has none"
  }
  if {!$none && ![dict size $listed]} {
    session_miss "spares: $file lists no spare cell and does not say that $design has none"
  }
  if {[llength $spare_mix] && $none} {
    session_miss "spares: the settings give $design spare cells, and $file says that it has none"
  }
  if {![llength $spare_mix] && [dict size $database]} {
    session_miss "spares: the settings give $design no spare cells, and $odb_file holds [dict size $database]"
  }

  # Cells
  set missing {}
  set extra {}
  set differing {}
  set differing_names {}
  dict for {name found} $database {
    if {![dict exists $listed $name]} {
      lappend missing $name
      continue
    }
    set entry [dict get $listed $name]
    if {$entry ne $found} {
      lassign $entry master island x y orient kind
      lassign $found database_master database_island database_x database_y database_orient database_kind
      lappend differing [format "is %s in island %d at %.3f %.3f %s (%s) in the list, %s in island %d at %.3f %.3f %s (%s) in the database" \
        $master $island [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient $kind \
        $database_master $database_island [expr {$database_x / double($dbu)}] [expr {$database_y / double($dbu)}] \
        $database_orient $database_kind]
      lappend differing_names $name
    }
  }
  foreach name [dict keys $listed] {
    if {![dict exists $database $name]} {
      lappend extra $name
    }
  }
  spare_misses $missing "of the database is not listed" "cells of the database are not listed"
  spare_misses $extra "is listed, and the database has no such instance" "listed cells are not in the database"
  foreach name [lrange $differing_names 0 9] text [lrange $differing 0 9] {
    session_miss "spares: $name $text"
  }
  if {[llength $differing] > 10} {
    session_miss "spares: [expr {[llength $differing] - 10}] more cells differ from the database"
  }

  # Islands
  dict for {island found} $database_islands {
    if {![dict exists $listed_islands $island]} {
      session_miss "spares: island $island of the database is not listed"
    } elseif {[dict get $listed_islands $island] ne $found} {
      set text {}
      foreach values [list [dict get $listed_islands $island] $found] {
        lassign $values x0 y0 x1 y1 gates flops ties
        lappend text [format "box %.3f %.3f %.3f %.3f, %d gates, %d flops, %d ties" {*}[lmap value [list $x0 $y0 $x1 $y1] \
          {expr {$value / double($dbu)}}] $gates $flops $ties]
      }
      session_miss "spares: island $island has [lindex $text 0] in the list, [lindex $text 1] in the database"
    }
  }
  foreach island [dict keys $listed_islands] {
    if {![dict exists $database_islands $island]} {
      session_miss "spares: island $island is listed, and the database has no such island"
    }
  }

  # Every island of the final database holds the mix of the settings
  set mix {}
  foreach {master count} $spare_mix {
    dict set mix $master $count
  }
  set masters {}
  dict for {name found} $database {
    lassign $found master island - - - kind
    if {$kind ne "tie"} {
      dict incr masters $island,$master
    }
  }
  set off_mix {}
  foreach island [lsort -integer [dict keys $database_islands]] {
    set held {}
    dict for {key count} $masters {
      lassign [split $key ,] key_island master
      if {$key_island == $island} {
        dict set held $master $count
      }
    }
    if {[lsort -stride 2 $held] ne [lsort -stride 2 $mix]} {
      lappend off_mix $island
    }
  }
  if {[llength $off_mix]} {
    session_miss "spares: [llength $off_mix] islands of the database are off the settings' mix, island [lindex $off_mix 0] first"
  }

  set ties [llength [lsearch -all -exact -index 5 [dict values $database] tie]]
  puts $::result [list spares [dict size $database_islands] [expr {[dict size $database] - $ties}] $ties]
  puts "Spares: [dict size $database_islands] islands, [expr {[dict size $database] - $ties}] spare cells and $ties tie cells compared"
}

# Constraints of one mode as written for the hand-off
proc run_sdc {mode} {
  global view_dir design
  set file $view_dir/${design}_$mode.sdc
  if {![string match "*constraints for the $mode mode*" [file_text $file]]} {
    session_miss "sdc $mode: $file does not say that it is for the $mode mode"
  }
  if {[read_netlist typ]} {
    return
  }
  checked "sdc $mode: $file" [list read_sdc $file]
  if {[llength [all_clocks]] != 3} {
    session_miss "sdc $mode: [llength [all_clocks]] clocks, three expected"
  }
}

# Worst setup and hold path of every port but the clocks. A path that ends under set_max_delay is
# marked, because a model holds such a bound only as an ordinary check.
proc report_ports {} {
  foreach port [get_ports *] {
    set name [plain [get_full_name $port]]
    set direction [get_property $port direction]
    if {$name in $::clock_ports || $direction ni {input output}} {
      continue
    }
    set line [list port $name]
    foreach limit {max min} {
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      set end [lindex [find_timing_paths $side $port -path_delay $limit] 0]
      if {$end eq ""} {
        lappend line none
      } elseif {[$end is_path_delay]} {
        lappend line bound
      } else {
        lappend line [format %.4f [expr {1e9 * [$end slack]}]]
      }
    }
    puts $::result $line
  }
}

# Flat block: the netlist with the corner's parasitics and the mode's constraints. Input and output
# delays count from the clock's edge at the port, as a model's arcs do, so the SDC is read before
# the clocks are propagated, and at_mean_arrival gives no reference pin.
proc run_flat {mode corner} {
  global view_dir design out_dir
  if {[read_netlist $corner]} {
    return
  }
  checked "flat $mode $corner: parasitics" [list read_spef $view_dir/${design}_$corner.spef]
  set ::clock_tree_built 0
  checked "flat $mode $corner: constraints" [list read_sdc [dict get $::mode_sdcs $mode]]
  set_propagated_clock [all_clocks]
  report_ports

  # Constraints of the boundary for the model: inner pins are the model's own business, and only
  # case analysis may name them
  write_sdc -no_timestamp $out_dir/flat_${mode}_$corner.sdc
  set boundary [open $out_dir/boundary_${mode}_$corner.sdc w]
  set text [string map [list "\\\n" ""] [file_text $out_dir/flat_${mode}_$corner.sdc]]
  foreach line [split $text \n] {
    if {[string match "current_design *" $line]} {
    } elseif {![regexp {get_pins|get_cells|get_nets} $line]} {
      puts $boundary $line
    } elseif {![string match "set_case_analysis *" $line]} {
      session_miss "flat $mode $corner: a constraint on inner objects has no place at the boundary: $line"
    }
  }
  close $boundary
}

# The model in a wrapper with the same ports
proc run_model {mode corner} {
  global view_dir design out_dir
  set model $view_dir/${design}_${mode}_$corner.lib
  if {![string match "*timing model for the $mode mode at the $corner corner*" [file_text $model]]} {
    session_miss "model $mode $corner: $model does not say that it is for the $mode mode at the $corner corner"
  }
  checked "model $mode $corner: cells" [list read_liberty [lindex [dict get $::corner_libs $corner] 0]]
  if {[checked "model $mode $corner: [file tail $model]" [list read_liberty $model]]} {
    return
  }
  checked "model $mode $corner: wrapper" [list read_verilog $out_dir/wrapper.v]
  checked "model $mode $corner: link" [list link_design ${design}_wrapper]
  checked "model $mode $corner: constraints" [list read_sdc $out_dir/boundary_${mode}_$corner.sdc]
  report_ports
}

proc run_session {} {
  global out_dir
  lassign $::env(CHECK_SESSION) kind mode corner
  set name [join $::env(CHECK_SESSION) _]
  set ::result [open $out_dir/$name.result w]
  puts "Session $::env(CHECK_SESSION)"
  switch -- $kind {
    layout {run_layout}
    spares {run_spares}
    netlist {run_netlist}
    sdc {run_sdc $mode}
    flat {run_flat $mode $corner}
    model {run_model $mode $corner}
  }
  puts $::result done
  close $::result
}

# Driver

# Wrapper netlist: the block's ports, all on one instance of the model
proc write_wrapper {file} {
  global netlist_file design
  set declarations {}
  set connections {}
  set inside 0
  foreach line [split [file_text $netlist_file] \n] {
    if {[regexp "^module $design\\M" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line - direction range port]} {
      lappend declarations "  $direction $range$port;"
      lappend connections "    .$port\($port\)"
    } elseif {$inside && [regexp {^\s*(wire|sg13g2_|RM_|assign|endmodule)} $line]} {
      break
    }
  }
  set channel [open $file w]
  puts $channel "// Written by scripts/check_views.tcl from $netlist_file"
  puts $channel "module ${design}_wrapper ([join [lmap connection $connections {string trim [lindex [split $connection (] 1] )}] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $design u_block ("
  puts $channel [join $connections ",\n"]
  puts $channel "  );"
  puts $channel "endmodule"
  close $channel
  return [llength $declarations]
}

proc session_lines {name} {
  set status [string trim [file_text $::out_dir/$name.status]]
  set lines [split [string trim [file_text $::out_dir/$name.result]] \n]
  if {$status ne "0" || [lindex $lines end] ne "done"} {
    lappend ::misses "session $name did not finish (exit status '$status', log $::out_dir/$name.log)"
  }
  return $lines
}

proc slack_text {value} {
  if {[string is double -strict $value]} {
    return [format %.3f $value]
  }
  return $value
}

proc run_driver {} {
  global out_dir view_dir odb_file parts modes corners jobs tolerance design lef_file netlist_file
  file mkdir $out_dir
  set ::misses {}
  set ::bounded {}
  set started [clock seconds]
  puts "check_views: $view_dir against $odb_file"

  # Inputs and tools
  set sta [auto_execok sta]
  if {$sta eq ""} {
    puts "CHECK VIEWS FAIL: sta not found"
    exit 1
  }
  set inputs [list $netlist_file]
  if {"lef" in $parts} {
    lappend inputs $odb_file $lef_file $::tech_lef
  }
  if {"netlist" in $parts} {
    lappend inputs $odb_file
  }
  if {"scan" in $parts} {
    lappend inputs $odb_file $view_dir/$design.chains $view_dir/$design.scandef
  }
  if {"spares" in $parts} {
    lappend inputs $odb_file $view_dir/$design.spares
  }
  foreach mode $modes {
    if {![dict exists $::mode_sdcs $mode]} {
      puts "CHECK VIEWS FAIL: unknown mode $mode"
      exit 1
    }
    if {"sdc" in $parts} {
      lappend inputs $view_dir/${design}_$mode.sdc
    }
    foreach corner $corners {
      if {![dict exists $::corner_libs $corner]} {
        puts "CHECK VIEWS FAIL: unknown corner $corner"
        exit 1
      }
      if {"timing" in $parts} {
        lappend inputs $view_dir/${design}_${mode}_$corner.lib $view_dir/${design}_$corner.spef \
          [dict get $::mode_sdcs $mode] {*}[dict get $::corner_libs $corner]
      }
    }
  }
  foreach file [lsort -unique $inputs] {
    if {![file readable $file]} {
      puts "CHECK VIEWS FAIL: $file is not readable"
      exit 1
    }
  }
  foreach part $parts {
    if {$part ni {lef netlist scan sdc timing spares}} {
      puts "CHECK VIEWS FAIL: unknown part $part"
      exit 1
    }
  }
  if {[lsort $parts] ne [lsort {lef netlist scan sdc timing spares}] || $modes ne "func shift capture" || $corners ne "slow typ fast"} {
    lappend ::misses "only {$parts} for modes {$modes} at corners {$corners} were run, not every part, mode and corner"
  }

  # Sessions, each with the one it needs first
  set pending {}
  if {"lef" in $parts || "netlist" in $parts || "scan" in $parts} {
    lappend pending {layout {} {}}
  }
  if {"netlist" in $parts || "scan" in $parts} {
    lappend pending {netlist {} layout}
  }
  if {"spares" in $parts} {
    lappend pending {spares {} {}}
  }
  if {"sdc" in $parts} {
    foreach mode $modes {
      lappend pending [list sdc $mode {}]
    }
  }
  if {"timing" in $parts} {
    puts "Wrapper: [write_wrapper $out_dir/wrapper.v] port declarations"
    foreach mode $modes {
      foreach corner $corners {
        lappend pending [list flat "$mode $corner" {}] [list model "$mode $corner" "flat_${mode}_$corner"]
      }
    }
  }
  foreach entry $pending {
    set name [join [concat [lindex $entry 0] [lindex $entry 1]] _]
    file delete -force $out_dir/$name.status $out_dir/$name.result
  }
  set running {}
  set finished {}
  set session_limit 3600
  while {[llength $pending] || [dict size $running]} {
    foreach entry $pending {
      lassign $entry kind arguments needed
      if {[dict size $running] >= $jobs || ($needed ne "" && ![dict exists $finished $needed])} {
        continue
      }
      set pending [lsearch -all -inline -not -exact $pending $entry]
      set name [join [concat $kind $arguments] _]
      set tool [expr {$kind in {layout spares} ? [info nameofexecutable] : $sta}]
      set ::env(CHECK_SESSION) [concat $kind $arguments]
      set process [exec sh -c "$tool -no_init -exit [info script] > $out_dir/$name.log 2>&1; echo \$? > $out_dir/$name.status" &]
      unset ::env(CHECK_SESSION)
      dict set running $name [list [clock seconds] $process]
      puts "Session $name started"
      flush stdout
    }
    after 2000
    dict for {name session} $running {
      lassign $session start process
      if {[file exists $out_dir/$name.status]} {
        set running [dict remove $running $name]
        dict set finished $name 1
        puts "Session $name done in [expr {[clock seconds] - $start}] s"
        flush stdout
      } elseif {[clock seconds] - $start > $session_limit} {
        set running [dict remove $running $name]
        dict set finished $name 1
        catch {exec pkill -P $process}
        lappend ::misses "session $name stopped after $session_limit s without a result"
      }
    }
  }

  # Results
  set report [open $out_dir/check_views.rpt w]
  puts $report "# Written by scripts/check_views.tcl"
  puts $report "# Views in $view_dir, database $odb_file"
  foreach name [lsort [dict keys $finished]] {
    foreach line [session_lines $name] {
      switch -- [lindex $line 0] {
        miss {lappend ::misses [lindex $line 1]}
        spares {
          set line [format "Spare cells: %d islands, %d spare cells and %d tie cells compared with the database" {*}[lrange $line 1 3]]
          puts $line
          puts $report "# $line"
        }
        port - done {}
        default {lappend ::misses "$name: unparsed result line: $line"}
      }
    }
  }

  # Port budgets of each model against the flat block, setup and hold slack at every port
  if {"timing" in $parts} {
    puts $report "# Port slack of the model in its wrapper against the flat block, in ns; tolerance $tolerance ns"
    set header [format "%-8s %-5s %-18s %9s %9s %9s %9s  %s" mode corner port "setup" "flat" "hold" "flat" result]
    puts $report $header
    set table {}
    foreach mode $modes {
      foreach corner $corners {
        set flat {}
        set model {}
        foreach {kind target} {flat flat model model} {
          foreach line [session_lines ${kind}_${mode}_$corner] {
            if {[lindex $line 0] eq "port"} {
              dict set $target [lindex $line 1] [lrange $line 2 3]
            }
          }
        }
        if {![dict size $flat] || ![dict size $model]} {
          lappend ::misses "$mode $corner: no port slack from the flat block or the model"
          continue
        }
        set worst {0 ""}
        dict for {port flat_slacks} $flat {
          if {![dict exists $model $port]} {
            lappend ::misses "$mode $corner: port $port is missing from the model"
            continue
          }
          set result pass
          foreach check {setup hold} flat_slack $flat_slacks model_slack [dict get $model $port] {
            if {$flat_slack eq "none" && $model_slack eq "none"} {
              continue
            } elseif {$flat_slack eq "bound" && $model_slack eq "bound"} {
              dict lappend ::bounded "$mode $corner" "$port $check"
              continue
            } elseif {![string is double -strict $flat_slack] || ![string is double -strict $model_slack]} {
              set result fail
              lappend ::misses "$mode $corner: $port $check slack [slack_text $model_slack] in the model, [slack_text $flat_slack] in the flat block"
              continue
            }
            set difference [expr {$model_slack - $flat_slack}]
            if {abs($difference) > abs([lindex $worst 0])} {
              set worst [list $difference "$port $check"]
            }
            if {abs($difference) > $tolerance} {
              set result fail
              lappend ::misses [format "%s %s: %s %s slack %.3f ns in the model, %.3f ns in the flat block, %+.3f ns" \
                $mode $corner $port $check $model_slack $flat_slack $difference]
            }
          }
          lassign $flat_slacks flat_setup flat_hold
          lassign [dict get $model $port] model_setup model_hold
          puts $report [format "%-8s %-5s %-18s %9s %9s %9s %9s  %s" $mode $corner $port [slack_text $model_setup] \
            [slack_text $flat_setup] [slack_text $model_hold] [slack_text $flat_hold] $result]
        }
        foreach port [dict keys $model] {
          if {![dict exists $flat $port]} {
            lappend ::misses "$mode $corner: port $port of the model is not in the flat block"
          }
        }
        lappend table [format "%-8s %-5s %5d ports, largest difference %+.3f ns (%s)" $mode $corner [dict size $flat] {*}$worst]
      }
    }
    foreach line $table {
      puts $line
      puts $report "# $line"
    }

    # A bound of set_max_delay -ignore_clock_latency becomes an ordinary check in the model, with
    # the clock's latency in it, so those ports are not compared
    dict for {session checks} $::bounded {
      set line "NOTE: $session: not compared, under set_max_delay in both: [join $checks {, }]"
      puts $line
      puts $report $line
    }
  }
  set elapsed [expr {[clock seconds] - $started}]
  puts $report "Run time $elapsed s"

  # Verdict
  foreach miss $::misses {
    puts $report "MISS: $miss"
  }
  foreach miss [lrange $::misses 0 39] {
    puts "MISS: $miss"
  }
  if {[llength $::misses] > 40} {
    puts "MISS: [expr {[llength $::misses] - 40}] more in $out_dir/check_views.rpt"
  }
  if {[llength $::misses]} {
    set verdict "CHECK VIEWS FAIL: [llength $::misses] misses"
  } else {
    set verdict "CHECK VIEWS PASS: {$parts}, modes {$modes}, corners {$corners}, port slack within $tolerance ns"
  }
  puts $verdict
  puts $report $verdict
  close $report
  puts "Report $out_dir/check_views.rpt, $elapsed s"
  exit [expr {[llength $::misses] ? 1 : 0}]
}

if {[info exists ::env(CHECK_SESSION)]} {
  run_session
} else {
  run_driver
}
