# Floorplan, scan flops, macros and pins
source flow/common.tcl

read_libraries
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $build_dir/synth/$design.v
link_design $design
read_checked_sdc $flow_sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report_dir [report_stage floorplan]

# Buffers from ABC are dropped; repair_design places its own after global placement
remove_buffers

# Scan flops
# scan_replace crashes once the grid exists, so the flops are swapped here by odb: a scan twin is
# made beside each flop, takes over its nets and its name, and gets scan_en on SCE. Until the
# chains are stitched, SCD takes the flop's own Q, which leaves the function as it was and no
# scan pin unconstrained. The controllers' own flops and the synchronizers keep their plain flops.
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $master_name]} {
    continue
  }
  set name [$inst getName]
  set plain_name [string map {\\ {}} $name]
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $plain_name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $master_name]]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  [$scan_inst findITerm SCE] connect $scan_enable
  set output [$scan_inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_q"]
  }
  [$scan_inst findITerm SCD] connect [$output getNet]
  incr swapped
}

# Clock gates pass the clock while scan_en is high
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    set test_enable [$inst findITerm SCE]
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}
puts "Scan flops: $swapped swapped, $kept plain (controllers and synchronizers), $gates clock gates on scan_en"

# Outline
# The core holds the cells, scan flops included, and the macros at the target utilization. The
# die is a 4:1 strip around it, and rows and sites start on the track grid.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
if {[llength $core_size]} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set b [expr {2 * $die_aspect * $core_margin_y - 2 * $core_margin_x}]
  set core_height [expr {(-$b + sqrt($b * $b + 4 * $die_aspect * $core_area)) / (2 * $die_aspect)}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
  set core_width [expr {$die_aspect * ($core_height + 2 * $core_margin_y) - 2 * $core_margin_x}]
  set core_width [expr {round($core_width / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set utilization [expr {($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]

set sizing [open $report_dir/core_size.rpt w]
puts $sizing "# Written by flow/floorplan.tcl"
puts $sizing [format "standard cells, scan flops included   %d" $cell_count]
puts $sizing [format "standard cell area um2                %.1f" $cell_area]
puts $sizing [format "macro area um2                        %.1f" $macro_area]
puts $sizing [format "target utilization                    %.3f" $target_utilization]
puts $sizing [format "core um                               %.2f x %.2f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts $sizing [format "die um                                %.2f x %.2f" $die_width $die_height]
puts $sizing [format "utilization                           %.4f" $utilization]
close $sizing

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros
# Each memory is found by its instance and master name and goes to its slot: columns A to D
# from the west end with a channel between them, the north row facing down (R0), the south
# row facing up (MX), pins towards the central band.
proc find_macro {name} {
  foreach inst [macros] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  fail "macro $name not found"
}
set slots [macro_slots $channels]
if {[llength [macros]] != [dict size $slots]} {
  fail "[llength [macros]] macros in the netlist, [dict size $slots] slots for CHANNELS = $channels"
}

proc column_widths {slots} {
  set widths {}
  dict for {name slot} $slots {
    lassign $slot column row
    if {$row eq "band"} {
      continue
    }
    set width [expr {[[[find_macro $name] getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {![dict exists $widths $column] || [dict get $widths $column] < $width} {
      dict set widths $column $width
    }
  }
  return $widths
}
set widths [column_widths $slots]
set needed [expr {[tcl::mathop::+ {*}[dict values $widths]] + ([dict size $widths] - 1) * $channel_width}]
if {$needed > $core_x1 - $core_x0 && [lindex [dict get $slots u_burst_state.u_macro] 1] ne "band"} {
  puts "Core width [expr {$core_x1 - $core_x0}] um is under the $needed um of four columns: burst state goes into the central band of column A"
  dict set slots u_burst_state.u_macro {0 band}
  set widths [column_widths $slots]
  set needed [expr {[tcl::mathop::+ {*}[dict values $widths]] + ([dict size $widths] - 1) * $channel_width}]
}
if {$needed > $core_x1 - $core_x0} {
  fail "macro columns need $needed um, the core is [expr {$core_x1 - $core_x0}] um wide"
}

set column_x {}
set x $core_x0
foreach column [lsort -integer [dict keys $widths]] {
  dict set column_x $column $x
  set x [expr {$x + [dict get $widths $column] + $channel_width}]
}
proc on_grid {value step} {
  return [expr {round($value / $step) * $step}]
}
dict for {name slot} $slots {
  lassign $slot column row
  set inst [find_macro $name]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [on_grid [dict get $column_x $column] $site_width]
  switch $row {
    north {
      set y [expr {$core_y1 - $height}]
    }
    south {
      set y $core_y0
    }
    band {
      # Two channels in from the west edge, which stays with the controllers and the pins
      set x [on_grid [expr {$x + 2 * $channel_width}] $site_width]
      set y [on_grid [expr {($core_y0 + $core_y1 - $height) / 2}] $row_height]
    }
  }
  $inst setOrient [dict get $row_orientation $row]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Macro %-28s %-8s %-6s %s at %.2f %.2f" $name [lindex {A B C D} $column] $row [$inst getOrient] $x $y]
}
check_macros

# Rows
# None under a macro and its keep-out, so the channels between columns stay free for wires,
# and no row segment narrower than the minimum
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $min_row_width

proc macro_box {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Pins
# West end: clocks, resets and test. North: samples above the A-B channel. South: both
# packet-processor streams east of the last macro of the south row.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
set band_y0 $core_y0
set band_y1 $core_y1
dict for {name slot} $slots {
  lassign [macro_box [find_macro $name]] x0 y0 x1 y1
  switch [lindex $slot 1] {
    north {
      set band_y1 [expr {min($band_y1, $y0)}]
    }
    south {
      set band_y0 [expr {max($band_y0, $y1)}]
    }
  }
}
set ab_channel [expr {[dict get $column_x 1] - $channel_width / 2}]
set south_x1 $core_x0
dict for {name slot} $slots {
  if {[lindex $slot 1] eq "south"} {
    set south_x1 [expr {max($south_x1, [lindex [macro_box [find_macro $name]] 2])}]
  }
}
set_io_pin_constraint -pin_names [ports_matching $west_pins] -region left:$band_y0-$band_y1
set_io_pin_constraint -pin_names [ports_matching $north_pins] \
  -region top:[expr {$ab_channel - $north_pin_span / 2}]-[expr {$ab_channel + $north_pin_span / 2}]
set_io_pin_constraint -pin_names [ports_matching $south_pins] -region bottom:[expr {$south_x1 + $channel_width}]-$core_x1
if {$pin_start_def eq ""} {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_min_distance
} else {
  # Pins of a released interface
  # The pin placer follows the netlist, so a new netlist would move the pins. Every signal pin is
  # put back where the released interface has it, with its shape and layer. In a die of another size,
  # pins on the north and west edges keep their distance from the north-west corner and those on the
  # south edge from the south-west corner, which keeps every edge and the order along it.
  set channel [open $pin_start_def]
  set def_text [read $channel]
  close $channel
  if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $def_text - start_width start_height]} {
    fail "$pin_start_def: no DIEAREA from the origin"
  }
  set die_box [$block getDieArea]
  set shift_y [expr {[$die_box yMax] - $start_height}]
  set shift_x [expr {[$die_box xMax] - $start_width}]
  set tech [[ord::get_db] getTech]
  set placed 0
  set pin_report [open $report_dir/pins.rpt w]
  puts $pin_report "# Written by flow/floorplan.tcl: signal pins of $design, from $pin_start_def"
  puts $pin_report [format "%-20s %-5s %-7s %10s %10s" port edge layer x_um y_um]
  foreach {match name layer x0 y0 x1 y1 x y orient} [regexp -all -inline -- \
      {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) (\w+) ;} $def_text] {
    if {$orient ne "N"} {
      fail "$pin_start_def: pin $name has orientation $orient"
    }
    set bterm [[ord::get_db_block] findBTerm [string map {\\ {}} $name]]
    if {$bterm eq "NULL"} {
      fail "$pin_start_def: no port $name"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    if {$x + $x0 <= 0} {
      set edge west
      set y [expr {$y + $shift_y}]
    } elseif {$y + $y1 >= $start_height} {
      set edge north
      set y [expr {$y + $shift_y}]
    } elseif {$y + $y0 <= 0} {
      set edge south
    } else {
      set edge east
      set x [expr {$x + $shift_x}]
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus FIRM
    puts $pin_report [format "%-20s %-5s %-7s %10.3f %10.3f" [string map {\\ {}} $name] $edge $layer \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr placed
  }
  close $pin_report
  set ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
      incr ports
    }
  }
  if {$placed != $ports} {
    fail "$pin_start_def places $placed pins, the netlist has $ports ports"
  }
  puts "Pins: $placed placed from $pin_start_def"
}

# Ring read registers fenced along their macro's pin edge
foreach ring $ring_fence_rings {
  set macro_name "g_ring\[$ring\].u_ring.u_macro"
  lassign [macro_box [find_macro $macro_name]] x0 y0 x1 y1
  if {[lindex [dict get $slots $macro_name] 1] eq "south"} {
    set fence_y0 [expr {$core_y0 + ceil(($y1 + $macro_halo_y - $core_y0) / $row_height) * $row_height}]
    set fence_y1 [expr {$fence_y0 + $ring_fence_rows * $row_height}]
  } else {
    set fence_y1 [expr {$core_y0 + floor(($y0 - $macro_halo_y - $core_y0) / $row_height) * $row_height}]
    set fence_y0 [expr {$fence_y1 - $ring_fence_rows * $row_height}]
  }
  set region [odb::dbRegion_create $block ring_${ring}_read]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($fence_y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($fence_y1 * $dbu)}]
  set group [odb::dbGroup_create $region ring_${ring}_read]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "g_ring?$ring?.u_ring.read_data*" [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    fail "no read register of ring $ring for its fence"
  }
  puts [format "Fence ring_%d_read: %d registers in %.2f %.2f %.2f %.2f" $ring $members $x0 $fence_y0 $x1 $fence_y1]
}

# Drop counter fenced under the samples' pins
if {[llength $drop_counter_fence]} {
  lassign $drop_counter_fence fence_width fence_rows
  set names {}
  foreach inst [$block getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] $inst
  }
  set counter {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set name "u_config_output.g_drops_sync\[$bit\].u_sync.u_stage1"
    if {![dict exists $names $name]} {
      fail "no synchronizer $name for the drop counter's fence"
    }
    set driver NULL
    foreach iterm [[[[dict get $names $name] findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![[$driver getMaster] isSequential]} {
      fail "the drop counter's bit $bit into $name is not a register"
    }
    lappend counter $driver
  }
  lassign [macro_box [find_macro "g_ring\[0\].u_ring.u_macro"]] - north_y0
  set fence_y1 [expr {$core_y0 + floor(($north_y0 - $macro_halo_y - $core_y0) / $row_height) * $row_height}]
  set fence_y0 [expr {$fence_y1 - $fence_rows * $row_height}]
  set fence_x0 [expr {$core_x0 + round(($ab_channel - $fence_width / 2 - $core_x0) / $site_width) * $site_width}]
  set fence_x1 [expr {$fence_x0 + round($fence_width / $site_width) * $site_width}]
  set region [odb::dbRegion_create $block drop_counter]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($fence_x0 * $dbu)}] [expr {round($fence_y0 * $dbu)}] \
    [expr {round($fence_x1 * $dbu)}] [expr {round($fence_y1 * $dbu)}]
  set group [odb::dbGroup_create $region drop_counter]
  foreach inst $counter {
    $group addInst $inst
  }
  puts [format "Fence drop_counter: %d registers in %.2f %.2f %.2f %.2f" [llength $counter] $fence_x0 $fence_y0 \
    $fence_x1 $fence_y1]
}

# Supplies
foreach {net pattern kind} $supply_connections {
  add_global_connection -net $net -pin_pattern $pattern {*}[expr {$kind eq "" ? "" : "-$kind"}]
}
check_supplies

check_constraints
report_design_area
save_stage floorplan
