# Floorplan and scan targets, held against the placed design and the flow's settings
source flow/settings.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/place/$design.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/floorplan/$design.odb"}]
foreach file [list $placed_db $floorplan_db] {
  if {![file exists $file]} {
    puts "MISS: $file does not exist"
    exit 1
  }
}
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_OVERRIDE)]} {
  puts "Override: $::env(CHECK_OVERRIDE)"
  source $::env(CHECK_OVERRIDE)
}

set misses 0
proc miss {message} {
  puts "MISS: $message"
  incr ::misses
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Utilization at the floorplan: cells, scan flops included, and macros over the core, without and with
# the spare islands, which only the placed design holds
set floorplan [[[odb::read_db [odb::dbDatabase_create] $floorplan_db] getChip] getBlock]
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_(tie_)?\d+$} [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core [$floorplan getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$used / $core_area}]
set spare_utilization [expr {($used + $spare_area) / $core_area}]
puts [format "Utilization at the floorplan %.2f%% without spares, %.2f%% with %.0f um2 of spare islands" \
  [expr {100 * $utilization}] [expr {100 * $spare_utilization}] $spare_area]
# The specification's figure for each configuration (Release 1.5 layout, Outline)
set specified_utilization [dict create 4 0.66 5 0.56]
if {![dict exists $specified_utilization $channels]} {
  miss "settings: no specified utilization for CHANNELS = $channels"
} elseif {$floorplan_utilization != [dict get $specified_utilization $channels]} {
  miss "settings: floorplan utilization $floorplan_utilization, target [dict get $specified_utilization $channels]"
}
if {abs($spare_utilization - $floorplan_utilization) > 0.01} {
  miss [format "utilization at the floorplan with spares %.2f%%, target %.0f%% within one point" \
    [expr {100 * $spare_utilization}] [expr {100 * $floorplan_utilization}]]
}

# Macros: rows, orientation, edges, columns and channels
set core [$block getCoreArea]
set expected {north R0 south MX band R0}
dict for {row orientation} $expected {
  if {[dict get $row_orientation $row] ne $orientation} {
    miss "settings: $row row orientation [dict get $row_orientation $row], target $orientation"
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [plain [$inst getName]] $inst
  }
}
set slots [macro_slots $channels]
if {[dict size $macros] != [dict size $slots]} {
  miss "[dict size $macros] macros, [dict size $slots] expected for CHANNELS = $channels"
}
set rows {north {} south {}}
dict for {name inst} $macros {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {[$box yMax] == [$core yMax]} {
    set row north
  } elseif {[$box yMin] == [$core yMin]} {
    set row south
  } else {
    set row band
  }
  if {![dict exists $slots $name]} {
    miss "macro $name has no slot"
    continue
  }
  lassign [dict get $slots $name] column planned
  if {$row ne $planned && !($planned eq "north" && $name eq "u_burst_state.u_macro" && $row eq "band")} {
    miss "macro $name is in the $row row, planned $planned"
  }
  if {$orientation ne [dict get $expected $row]} {
    miss "macro $name is $orientation in the $row row, target [dict get $expected $row]"
  }
  if {$row eq "band" && ([$box yMin] <= [$core yMin] || [$box yMax] >= [$core yMax])} {
    miss "macro $name in the band touches a core edge"
  }
  if {$row ne "band"} {
    dict lappend rows $row [list [$box xMin] [$box xMax] $column $name]
  }
}
dict for {row members} $rows {
  set members [lsort -integer -index 0 $members]
  for {set i 0} {$i < [llength $members]} {incr i} {
    lassign [lindex $members $i] x0 x1 column name
    if {$i == 0 && $column == 0 && $x0 != [$core xMin]} {
      miss "macro $name in column A is not flush with the west core edge"
    }
    if {$i > 0} {
      lassign [lindex $members [expr {$i - 1}]] previous_x0 previous_x1 previous_column previous_name
      if {$column <= $previous_column} {
        miss "macro $name (column $column) lies east of $previous_name (column $previous_column)"
      }
      set gap [um [expr {$x0 - $previous_x1}]]
      if {$column == $previous_column + 1 && abs($gap - $channel_width) > 2 * $site_width} {
        miss [format "channel between %s and %s is %.2f um, target %.1f um" $previous_name $name $gap $channel_width]
      }
    }
  }
}

# Keep-outs: no row and no cell within each macro's halo, no row segment under the minimum width
if {$macro_halo_x < $channel_width / 2 || $macro_halo_y <= 0} {
  miss "settings: keep-out $macro_halo_x x $macro_halo_y um leaves rows in the channels"
}
if {$min_row_width < 14.0} {
  miss "settings: minimum row width $min_row_width um, target 14 um"
}
set halos {}
dict for {name inst} $macros {
  set box [$inst getBBox]
  lappend halos [list $name [expr {[$box xMin] - round($macro_halo_x * $dbu)}] [expr {[$box yMin] - round($macro_halo_y * $dbu)}] \
    [expr {[$box xMax] + round($macro_halo_x * $dbu)}] [expr {[$box yMax] + round($macro_halo_y * $dbu)}]]
}
proc inside_halo {box halos} {
  foreach halo $halos {
    lassign $halo name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return $name
    }
  }
  return ""
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $min_row_width} {
    miss [format "row %s is %.2f um wide" [$row getName] [um [$box dx]]]
  }
  set macro [inside_halo $box $halos]
  if {$macro ne ""} {
    miss "row [$row getName] reaches into the keep-out of $macro"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set macro [inside_halo [$inst getBBox] $halos]
  if {$macro ne ""} {
    if {$intruders < 10} {
      miss "cell [plain [$inst getName]] lies in the keep-out of $macro"
    }
    incr intruders
  }
}
if {$intruders > 10} {
  miss "[expr {$intruders - 10}] more cells in keep-outs"
}

# Read-register fences along the pin edge of each fenced ring
if {![llength $ring_fence_rings]} {
  puts "Ring fences: none set"
}
foreach ring $ring_fence_rings {
  set fence ring_${ring}_read
  set macro_name "g_ring\[$ring\].u_ring.u_macro"
  set region [$block findRegion $fence]
  if {$region eq "NULL"} {
    miss "no region $fence for the read register of ring $ring"
    continue
  }
  if {![dict exists $macros $macro_name]} {
    miss "no macro $macro_name for $fence"
    continue
  }
  set type [$region getRegionType]
  if {$type ne "EXCLUSIVE"} {
    miss "region $fence is $type, target EXCLUSIVE"
  }

  # The box: ring_fence_rows whole rows clear of the macro's keep-out across its pin edge, over its width
  set macro_box [[dict get $macros $macro_name] getBBox]
  set core_y0 [um [$core yMin]]
  if {[lindex [dict get $slots $macro_name] 1] eq "south"} {
    set y0 [expr {$core_y0 + ceil(([um [$macro_box yMax]] + $macro_halo_y - $core_y0) / $row_height) * $row_height}]
    set y1 [expr {$y0 + $ring_fence_rows * $row_height}]
  } else {
    set y1 [expr {$core_y0 + floor(([um [$macro_box yMin]] - $macro_halo_y - $core_y0) / $row_height) * $row_height}]
    set y0 [expr {$y1 - $ring_fence_rows * $row_height}]
  }
  set target [list [$macro_box xMin] [expr {round($y0 * $dbu)}] [$macro_box xMax] [expr {round($y1 * $dbu)}]]
  set boxes [$region getBoundaries]
  set box ""
  set extent "with [llength $boxes] boxes"
  if {[llength $boxes] != 1} {
    miss "region $fence has [llength $boxes] boxes, target one"
  } else {
    set box [lindex $boxes 0]
    set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set extent [format "at %.2f %.2f %.2f %.2f" {*}[lmap value $found {um $value}]]
    foreach edge $found planned $target {
      if {abs($edge - $planned) > 2 * $site_width * $dbu} {
        miss [format "region %s at %.2f %.2f %.2f %.2f, target %.2f %.2f %.2f %.2f (%d rows along the pin edge of %s)" \
          $fence {*}[lmap value $found {um $value}] {*}[lmap value $target {um $value}] $ring_fence_rows $macro_name]
        break
      }
    }
  }

  # Members: every read register of the ring, each placed inside the box
  set group [$block findGroup $fence]
  set members {}
  if {$group eq "NULL" || [$group getRegion] ne $region} {
    miss "no group $fence in region $fence"
    set group ""
  } else {
    set members [$group getInsts]
  }
  set registers 0
  set strays 0
  # The tie cells of the registers' resets take the registers' names with a suffix, so only flops count
  foreach inst [$block getInsts] {
    if {![string match "g_ring?$ring?.u_ring.read_data*" [plain [$inst getName]]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    incr registers
    if {$group ne "" && [$inst getGroup] ne $group} {
      if {$strays < 10} {
        miss "read register [plain [$inst getName]] is not in $fence"
      }
      incr strays
    }
  }
  if {$strays > 10} {
    miss "[expr {$strays - 10}] more read registers of ring $ring not in $fence"
  }
  if {$registers == 0} {
    miss "no read register of ring $ring"
  }
  set outside 0
  if {$box ne ""} {
    foreach inst $members {
      set cell [$inst getBBox]
      if {![$inst isPlaced] || [$cell xMin] < [$box xMin] || [$cell yMin] < [$box yMin]
          || [$cell xMax] > [$box xMax] || [$cell yMax] > [$box yMax]} {
        if {$outside < 10} {
          miss [format "register %s of %s at %.2f %.2f lies outside its box" [plain [$inst getName]] $fence \
            [um [$cell xMin]] [um [$cell yMin]]]
        }
        incr outside
      }
    }
  }
  if {$outside > 10} {
    miss "[expr {$outside - 10}] more registers outside $fence"
  }
  set fenced [expr {$group eq "" ? 0 : $registers - $strays}]
  puts [format "Fence %s: %s %s, %d rows along %s, %d of %d read registers in it, %d of %d members outside its box" \
    $fence $type $extent $ring_fence_rows $macro_name $fenced $registers $outside [llength $members]]
}

# The drop counter's fence under the samples' pins, holding the registers that feed the output unit's
# INPUT_DROPS synchronizers
if {![llength $drop_counter_fence]} {
  puts "Drop counter fence: none set"
} else {
  lassign $drop_counter_fence fence_width fence_rows
  set fence drop_counter
  set region [$block findRegion $fence]
  set box ""
  set type -
  set extent "missing"
  if {$region eq "NULL"} {
    miss "no region $fence"
  } else {
    set type [$region getRegionType]
    if {$type ne "EXCLUSIVE"} {
      miss "region $fence is $type, target EXCLUSIVE"
    }
    set north_name "g_ring\[0\].u_ring.u_macro"
    set column_b_name "g_ring\[2\].u_ring.u_macro"
    if {![dict exists $macros $north_name] || ![dict exists $macros $column_b_name]} {
      miss "no macros $north_name and $column_b_name to place $fence by"
    } else {
      set core_x0 [um [$core xMin]]
      set core_y0 [um [$core yMin]]
      set north_y0 [um [[[dict get $macros $north_name] getBBox] yMin]]
      set channel_x [expr {[um [[[dict get $macros $column_b_name] getBBox] xMin]] - $channel_width / 2}]
      set y1 [expr {$core_y0 + floor(($north_y0 - $macro_halo_y - $core_y0) / $row_height) * $row_height}]
      set y0 [expr {$y1 - $fence_rows * $row_height}]
      set x0 [expr {$core_x0 + round(($channel_x - $fence_width / 2 - $core_x0) / $site_width) * $site_width}]
      set x1 [expr {$x0 + round($fence_width / $site_width) * $site_width}]
      set target [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
      set boxes [$region getBoundaries]
      if {[llength $boxes] != 1} {
        miss "region $fence has [llength $boxes] boxes, target one"
      } else {
        set box [lindex $boxes 0]
        set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set extent [format "at %.2f %.2f %.2f %.2f" {*}[lmap value $found {um $value}]]
        foreach edge $found planned $target {
          if {abs($edge - $planned) > 2 * $site_width * $dbu} {
            miss [format "region %s at %.2f %.2f %.2f %.2f, target %.2f %.2f %.2f %.2f" $fence \
              {*}[lmap value $found {um $value}] {*}[lmap value $target {um $value}]]
            break
          }
        }
      }
    }
  }

  # Members: the register driving each synchronizer's first stage, each placed inside the box
  set group [$block findGroup $fence]
  if {$group eq "NULL" || $region eq "NULL" || [$group getRegion] ne $region} {
    miss "no group $fence in region $fence"
    set group ""
  }
  set counted 0
  set outside 0
  for {set bit 0} {$bit < 16} {incr bit} {
    set stage [$block findInst "u_config_output.g_drops_sync\\\[$bit\\\].u_sync.u_stage1"]
    if {$stage eq "NULL"} {
      miss "no synchronizer u_config_output.g_drops_sync\[$bit\].u_sync.u_stage1"
      continue
    }
    # Back from the first stage's input through the buffers that repair put on the long wire
    set net [[$stage findITerm D] getNet]
    set driver ""
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$driver eq "" || [$driver findITerm CLK] eq "NULL"} {
      miss "bit $bit of the drop counter is not driven by a register"
      continue
    }
    incr counted
    if {$group ne "" && [$driver getGroup] ne $group} {
      miss "drop counter register [plain [$driver getName]] is not in $fence"
      continue
    }
    set cell [$driver getBBox]
    if {$box ne "" && (![$driver isPlaced] || [$cell xMin] < [$box xMin] || [$cell yMin] < [$box yMin]
        || [$cell xMax] > [$box xMax] || [$cell yMax] > [$box yMax])} {
      miss [format "register %s of %s at %.2f %.2f lies outside its box" [plain [$driver getName]] $fence \
        [um [$cell xMin]] [um [$cell yMin]]]
      incr outside
    }
  }
  puts [format "Fence %s: %s %s, %d of 16 counter registers found, %d outside its box" $fence $type $extent \
    $counted $outside]
}

# Pins by edge
set die [$block getDieArea]
set ab_west [[dict get $macros "g_ring\[0\].u_ring.u_macro"] getBBox]
set ab_east [[dict get $macros "g_ring\[2\].u_ring.u_macro"] getBBox]
# The streams' pins lie east of the south row's last macro: bank 1 with four rings, ring 4 with five
set south_last ""
dict for {name slot} $slots {
  if {[lindex $slot 1] eq "south" && ($south_last eq "" || [lindex $slot 0] > [lindex [dict get $slots $south_last] 0])} {
    set south_last $name
  }
}
set south_label [string map {"g_ring\[" "ring " "\].u_ring.u_macro" "" u_bank_ "bank " .u_macro ""} $south_last]
if {[dict exists $macros $south_last]} {
  set south_x [[[dict get $macros $south_last] getBBox] xMax]
} else {
  miss "no macro $south_last for the streams' pins"
  set south_x [$die xMax]
}
proc pin_edge {bterm die} {
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  }
  return none
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge [pin_edge $bterm $die]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[string match smp_* $name]} {
    if {$edge ne "north" || $x < [$ab_west xMax] - 50 * $dbu || $x > [$ab_east xMin] + 50 * $dbu} {
      miss [format "pin %s on the %s edge at x %.1f, target north above the A-B channel" $name $edge [um $x]]
    }
  } elseif {[string match cfg_* $name] || [string match sym_* $name]} {
    if {$edge ne "south" || $x < $south_x} {
      miss [format "pin %s on the %s edge at x %.1f, target south east of %s" $name $edge [um $x] $south_label]
    }
  } elseif {$edge ne "west"} {
    miss "pin $name on the $edge edge, target west"
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > 5} {
        miss "pin $name is on [[$pin_box getTechLayer] getName], above Metal5"
      }
    }
  }
}

# Routing layers: signals on Metal1 to Metal5, supply pins on TopMetal1, nothing on TopMetal2
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach layer $signal_layers {
  if {$layer ni $allowed} {
    miss "settings: signal layer $layer"
  }
}
foreach layer [list $pin_layer_horizontal $pin_layer_vertical] {
  if {$layer ni $allowed} {
    miss "settings: pin layer $layer"
  }
}
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
          incr high_wires
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
          && [[$decoder getLayer] getRoutingLevel] > 5} {
        incr high_wires
      }
    }
  }
}
if {$high_wires} {
  miss "$high_wires shapes above Metal5 on signal nets or on TopMetal2"
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL"} {
    miss "no $supply pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getName] ne "TopMetal1"} {
        miss "$supply pin on [[$pin_box getTechLayer] getName], target TopMetal1"
      }
    }
  }
}

# Scan chains, traced from each scan_in through buffers to scan_out
if {$scan_chain_count != 8 || $scan_balance > 0.10} {
  miss "settings: $scan_chain_count chains balanced within $scan_balance, target 8 within 0.10"
}
set scan_masters [dict values $scan_flop_map]
set roots {u_clock_ctrl_core.u_mux.u_cell clk_core u_clock_ctrl_smp.u_mux.u_cell clk_smp}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc domain_of {inst roots} {
  set iterm [$inst findITerm CLK]
  # A routed database has the clock tree's buffers and delay cells between a flop and its controller
  for {set depth 0} {$depth < 32 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[dict exists $roots [plain [$driver getName]]]} {
      return [dict get $roots [plain [$driver getName]]]
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
  }
  return ""
}
# Scan pins and scan outputs reached from a net, through buffers and, on a routed database, hold delay cells
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}
set chained {}
set lengths {clk_core {} clk_smp {}}
for {set index 0} {$index < 8} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    miss "scan_in\[$index\] is not connected"
    continue
  }
  set net [$bterm getNet]
  set domains {}
  set length 0
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      miss "chain $index: [llength $loads] scan loads after flop $length, expected one"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      set end $target
      break
    }
    set name [plain [$target getName]]
    if {[dict exists $chained $name]} {
      miss "chain $index: $name is already on chain [dict get $chained $name]"
      break
    }
    dict set chained $name $index
    foreach pattern $scan_excluded {
      if {[string match $pattern $name]} {
        miss "chain $index: $name is a controller or synchronizer flop"
      }
    }
    set domain [domain_of $target $roots]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    incr length
    set net [[$target findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$index\]"} {
    miss "chain $index ends at '$end', expected scan_out\[$index\]"
  }
  if {[llength $domains] != 1} {
    miss "chain $index mixes domains: $domains"
    continue
  }
  dict lappend lengths [lindex $domains 0] $length
  puts "Chain $index: [lindex $domains 0], $length flops"
}
set scan_flops 0
set domain_flops {clk_core 0 clk_smp 0}
foreach inst [$block getInsts] {
  # Spare flops stay off the chains, and the spares' own checks below hold them there
  if {[[$inst getMaster] getName] in $scan_masters && ![regexp {^spare_\d+_\d+$} [$inst getName]]} {
    incr scan_flops
    dict incr domain_flops [domain_of $inst $roots]
    if {![dict exists $chained [plain [$inst getName]]]} {
      miss "scan flop [plain [$inst getName]] is on no chain"
    }
  }
  if {[string match *.u_stage1 [plain [$inst getName]]]} {
    set q [[$inst findITerm Q] getNet]
    if {$q ne "NULL" && [llength [scan_loads $q]]} {
      miss "synchronizer first stage [plain [$inst getName]] feeds a chain"
    }
  }
}
set share [expr {[dict get $domain_flops clk_smp] / double(max(1, $scan_flops))}]
set smp_target [expr {max(1, round(8 * $share))}]
if {[llength [dict get $lengths clk_smp]] != $smp_target} {
  miss "[llength [dict get $lengths clk_smp]] clk_smp chains, target $smp_target for a share of [format %.3f $share]"
}
dict for {domain counts} $lengths {
  if {![llength $counts]} {
    continue
  }
  set longest [tcl::mathfunc::max {*}$counts]
  set shortest [tcl::mathfunc::min {*}$counts]
  if {($longest - $shortest) > 0.10 * $longest} {
    miss "$domain chains from $shortest to $longest flops, more than 10% apart"
  }
}

# Spare islands: island n holds spare_<n>_<k>, k in the order of spare_mix, and its tie cells spare_<n>_tie_<t>
set spare_cells {}
set spare_ties {}
set spare_others {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_(\d+)_tie_\d+$} $name - island]} {
    dict lappend spare_ties $island $inst
  } elseif {[regexp {^spare_(\d+)_(\d+)$} $name - island index]} {
    dict lappend spare_cells $island [list $index $inst]
  } elseif {[string match spare_* $name]} {
    lappend spare_others [plain $name]
  }
}
set spare_total 0
set tie_total 0
dict for {island members} $spare_cells {
  incr spare_total [llength $members]
}
dict for {island members} $spare_ties {
  incr tie_total [llength $members]
}

if {![llength $spare_mix]} {
  set found [expr {$spare_total + $tie_total + [llength $spare_others]}]
  if {$found} {
    miss "$found spare_* cells in a configuration without spares, first [lindex [concat $spare_others \
      [lmap member [concat {*}[dict values $spare_cells]] {[lindex $member 1] getName}]] 0]"
  }
  puts "Spares: none set, $found spare_* cells in the design"
} else {
  set spare_misses {}
  proc spare_miss {kind message} {
    dict incr ::spare_misses $kind
    if {[dict get $::spare_misses $kind] <= 5} {
      miss $message
    }
  }
  proc mix_text {masters} {
    set runs {}
    foreach master $masters {
      if {[llength $runs] && [lindex $runs end-1] eq $master} {
        lset runs end [expr {[lindex $runs end] + 1}]
      } else {
        lappend runs $master 1
      }
    }
    return [join [lmap {master count} $runs {list $master $count}] ", "]
  }

  # The specification's island count for this outline (Release 1.5 layout, Spare cells). The flow derives
  # the islands from the lattice and the rows, so another outline needs its own figure here.
  set specified_islands 59
  set expected_mix {}
  foreach {master count} $spare_mix {
    lappend expected_mix {*}[lrepeat $count $master]
  }
  set expected_indices {}
  for {set index 0} {$index < [llength $expected_mix]} {incr index} {
    lappend expected_indices $index
  }
  set islands [lsort -integer -unique [concat [dict keys $spare_cells] [dict keys $spare_ties]]]
  if {[llength $islands] != $specified_islands} {
    miss "[llength $islands] spare islands, the specification's $specified_islands"
  }
  foreach name $spare_others {
    spare_miss name "cell $name is named neither as a spare nor as a spare tie cell"
  }

  # Mix, placement status, dont_touch and bounding box of every island
  set island_boxes {}
  set spare_flops 0
  set off_mix 0
  foreach island $islands {
    set members {}
    if {[dict exists $spare_cells $island]} {
      set members [lsort -integer -index 0 [dict get $spare_cells $island]]
    }
    set ties {}
    if {[dict exists $spare_ties $island]} {
      set ties [dict get $spare_ties $island]
    }
    set masters [lmap member $members {[[lindex $member 1] getMaster] getName}]
    if {$masters ne $expected_mix} {
      spare_miss mix "spare island $island holds [mix_text $masters], target [mix_text $expected_mix]"
      incr off_mix
    } elseif {[lmap member $members {lindex $member 0}] ne $expected_indices} {
      spare_miss mix "spare island $island numbers its cells [lmap member $members {lindex $member 0}]"
      incr off_mix
    }
    set box {}
    foreach inst [concat [lmap member $members {lindex $member 1}] $ties] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] ne "FIRM"} {
        spare_miss status "spare cell $name is [$inst getPlacementStatus], target FIRM"
      }
      # Flops stay free of dont_touch, since the tree builder stops on a dont_touch flop
      if {[[$inst getMaster] isSequential]} {
        incr spare_flops
        if {[$inst isDoNotTouch]} {
          spare_miss touch "spare flop $name is dont_touch"
        }
        if {[dict exists $chained $name]} {
          spare_miss scan "spare flop $name is on chain [dict get $chained $name]"
        }
      } elseif {![$inst isDoNotTouch]} {
        spare_miss touch "spare cell $name is not dont_touch"
      }
      set cell [$inst getBBox]
      set corners [list [um [$cell xMin]] [um [$cell yMin]] [um [$cell xMax]] [um [$cell yMax]]]
      if {![llength $box]} {
        set box $corners
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
          [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
      }
    }
    if {[llength $box]} {
      lappend island_boxes $island $box
    }

    # Spare inputs on a tie net of the island, outputs open
    foreach member $members {
      set inst [lindex $member 1]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin "[$inst getName]/[$mterm getName]"
        set net [$iterm getNet]
        if {[$mterm getIoType] ne "INPUT"} {
          if {$net ne "NULL"} {
            spare_miss output "spare output $pin drives [plain [$net getName]]"
          }
          continue
        }
        if {$net eq "NULL"} {
          spare_miss input "spare input $pin is unconnected"
          continue
        }
        set drivers [lsearch -all -inline -not [lmap term [$net getITerms] \
          {expr {[$term isOutputSignal] ? [[$term getInst] getName] : ""}}] ""]
        if {[llength $drivers] != 1 || ![regexp "^spare_${island}_tie_\\d+$" [lindex $drivers 0]]
            || [[[$block findInst [lindex $drivers 0]] getMaster] getName] ne $spare_tie_cell || [llength [$net getBTerms]]} {
          spare_miss input "spare input $pin is on [plain [$net getName]], not on a $spare_tie_cell net of island $island"
        }
      }
    }

    # Tie nets: dont_touch, at most spare_tie_fanout loads, only spare inputs of the island
    foreach tie $ties {
      set name [$tie getName]
      if {[[$tie getMaster] getName] ne $spare_tie_cell} {
        spare_miss tie "tie cell $name is [[$tie getMaster] getName], target $spare_tie_cell"
      }
      foreach iterm [$tie getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          spare_miss tie "tie cell $name drives no net"
          continue
        }
        set loads 0
        foreach term [$net getITerms] {
          if {[$term getId] == [$iterm getId]} {
            continue
          }
          incr loads
          set load [$term getInst]
          if {[$term isOutputSignal] || ![regexp "^spare_${island}_\\d+$" [$load getName]]} {
            spare_miss load "tie net [plain [$net getName]] reaches [plain [$load getName]]/[[$term getMTerm] getName], not a spare of island $island"
          }
        }
        if {[llength [$net getBTerms]]} {
          spare_miss load "tie net [plain [$net getName]] reaches a port"
        }
        if {$loads > $spare_tie_fanout} {
          spare_miss fanout "tie net [plain [$net getName]] has $loads loads, at most $spare_tie_fanout"
        }
        if {![$net isDoNotTouch]} {
          spare_miss touch "tie net [plain [$net getName]] is not dont_touch"
        }
      }
    }
  }
  dict for {kind count} $spare_misses {
    if {$count > 5} {
      miss "[expr {$count - 5}] more spare misses of the kind $kind"
    }
  }

  # Share of the logic: spare gates and flops over logic cells. Both are standard cells of class CORE, so
  # the physical-only cells (fill, decap and antenna diodes, of other CORE classes) count on neither side.
  # Logic cells are the placed design's, the buffers of repair and the clock tree included, without the
  # spares and without any tie cell.
  set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0] $spare_tie_cell]
  set logic 0
  set spare_logic 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master getName] in $tie_masters} {
      continue
    }
    if {[regexp {^spare_\d+_\d+$} [$inst getName]]} {
      incr spare_logic
    } elseif {![string match spare_* [$inst getName]]} {
      incr logic
    }
  }
  set spare_share [expr {$spare_logic / double(max(1, $logic))}]
  if {$spare_share < 0.01 || $spare_share > 0.02} {
    miss [format "%d spare gates and flops are %.2f%% of %d logic cells, target 1%% to 2%%" $spare_logic \
      [expr {100 * $spare_share}] $logic]
  }
  puts [format "Spares: %d islands, %d off the mix {%s}, %d spare cells (%d gates and flops, %d of them flops), %d tie cells" \
    [llength $islands] $off_mix [mix_text $expected_mix] $spare_total $spare_logic $spare_flops $tie_total]
  puts [format "Spare share: %d spare gates and flops, %.2f%% of %d logic cells" $spare_logic [expr {100 * $spare_share}] $logic]

  # Reach: points every 10 um or less along both edges of every row, so that every point of the rows lies
  # within half a grid cell's diagonal of one. That bound is added to the largest sampled distance before
  # it is held to spare_reach, because the specification's reach holds for every point of the rows.
  set grid 10.0
  set grid_bound [expr {hypot($grid / 2, $row_height / 2)}]
  set largest -1.0
  set where {}
  set candidates_at {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set x0 [um [$row_box xMin]]
    set x1 [um [$row_box xMax]]
    set steps [expr {max(1, int(ceil(($x1 - $x0) / $grid)))}]
    foreach y [list [um [$row_box yMin]] [um [$row_box yMax]]] {
      # Islands by their distance across the strip, nearest first
      if {![dict exists $candidates_at $y]} {
        set candidates {}
        foreach {island box} $island_boxes {
          lassign $box bx0 by0 bx1 by1
          lappend candidates [list [expr {max(0.0, $by0 - $y, $y - $by1)}] $bx0 $bx1 $island]
        }
        dict set candidates_at $y [lsort -real -index 0 $candidates]
      }
      set candidates [dict get $candidates_at $y]
      for {set step 0} {$step <= $steps} {incr step} {
        set x [expr {$x0 + $step * ($x1 - $x0) / $steps}]
        set nearest 1e9
        set nearest_island -
        foreach candidate $candidates {
          lassign $candidate dy bx0 bx1 island
          if {$dy >= $nearest} {
            break
          }
          set distance [expr {hypot(max(0.0, $bx0 - $x, $x - $bx1), $dy)}]
          if {$distance < $nearest} {
            set nearest $distance
            set nearest_island $island
          }
        }
        if {$nearest > $largest} {
          set largest $nearest
          set where [list $x $y $nearest_island]
        }
      }
    }
  }
  if {![llength $island_boxes]} {
    miss "no spare island to reach the rows"
  } elseif {$largest < 0} {
    miss "no row to sample for the spares' reach"
  } else {
    puts [format "Spare reach: largest distance %.1f um, at %.2f %.2f to island %s, %.1f um with the grid's %.2f um, limit %.1f um" \
      $largest {*}$where [expr {$largest + $grid_bound}] $grid_bound $spare_reach]
    if {$largest + $grid_bound > $spare_reach} {
      miss [format "largest distance from the rows to a spare island %.1f um at %.2f %.2f (%.1f um with the grid's bound), over the reach of %.1f um" \
        $largest {*}[lrange $where 0 1] [expr {$largest + $grid_bound}] $spare_reach]
    }
  }
}

if {$misses} {
  puts "CHECK FLOORPLAN FAIL: $misses misses"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
