# Clock trees, timing repair and detailed placement
source flow/common.tcl
open_stage place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
set report_dir [report_stage cts]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets behind the clock gates on a net
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq [$::db findMaster $::clock_gate_cell] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[[$iterm getInst] findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend found [$output getName]
      }
    }
  }
  return $found
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set core_net [$block findNet core_clk]
set smp_net [$block findNet smp_clk]
set core_gated [gated_nets $core_net]
set smp_gated [gated_nets $smp_net]

# clk_core trunk
# The feed runs from the controller's mux along the middle of the central band to the middle
# of the strip, with a buffer about every trunk_feed_step. From there a balanced binary tree
# reaches 2^trunk_levels taps spread evenly along the strip, each behind the same number of
# buffers. Every sink of core_clk moves to its nearest tap.
set trunk_nets {}
set tap_nets {}
if {$clock_trunk} {
  set trunk_master [$db findMaster $trunk_buffer]
  set band_y0 $core_y0
  set band_y1 $core_y1
  foreach inst [macros] {
    set box [$inst getBBox]
    if {[um [$box yMax]] >= $core_y1 - 1} {
      set band_y1 [expr {min($band_y1, [um [$box yMin]])}]
    } elseif {[um [$box yMin]] <= $core_y0 + 1} {
      set band_y0 [expr {max($band_y0, [um [$box yMax]])}]
    }
  }
  set trunk_y [expr {round(($band_y0 + $band_y1) / 2 / $row_height) * $row_height}]

  proc trunk_buffer {name x y input} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::trunk_buffer] $name]
    set x [expr {round($x / $::site_width) * $::site_width}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    lappend ::trunk_nets [$output getName]
    return $output
  }

  # Clock gates by region
  # The registers of one gate can lie over a millimetre apart along the strip. Each gate is
  # split by tap region: a copy on the same enable serves the registers of every further region,
  # and each gate moves to the middle of its registers, so that no gated branch runs along
  # the strip.
  set tap_count [expr {1 << $trunk_levels}]
  set strip [expr {$core_x1 - $core_x0}]
  proc region_of {x} {
    return [expr {min($::tap_count - 1, max(0, int(($x - $::core_x0) / $::strip * $::tap_count)))}]
  }
  proc centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
  }
  set gate_master [$db findMaster $clock_gate_cell]
  set gates {}
  foreach iterm [$core_net getITerms] {
    if {[[$iterm getInst] getMaster] eq $gate_master} {
      lappend gates [$iterm getInst]
    }
  }
  set clones 0
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set regions {}
    foreach sink [$gated getITerms] {
      if {![$sink isOutputSignal]} {
        set box [[$sink getInst] getBBox]
        dict lappend regions [region_of [um [expr {([$box xMin] + [$box xMax]) / 2}]]] $sink
      }
    }
    set sizes {}
    dict for {region members} $regions {
      lappend sizes [list $region [llength $members]]
    }
    set order [lsort -integer -decreasing -index 1 $sizes]
    foreach entry [lrange $order 1 end] {
      set region [lindex $entry 0]
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_region_$region"]
      set output [odb::dbNet_create $block "[$gated getName]_region_$region"]
      $output setSigType CLOCK
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $output
      foreach sink [dict get $regions $region] {
        $sink disconnect
        $sink connect $output
      }
      $copy setLocation {*}[centre [dict get $regions $region]]
      $copy setPlacementStatus PLACED
      lappend core_gated [$output getName]
      incr clones
    }
    $gate setLocation {*}[centre [dict get $regions [lindex $order 0 0]]]
  }
  puts "Clock gates: [llength $gates] on core_clk, $clones copies by region"

  # Sinks, taken off core_clk before the trunk hangs on it
  set mux_output [driver_of $core_net]
  set sinks {}
  foreach iterm [$core_net getITerms] {
    if {$iterm ne $mux_output} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend sinks [list $iterm [um $x]]
    }
  }
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }

  # Feed
  set mux_x [um [lindex [[$mux_output getInst] getLocation] 0]]
  set middle [expr {($core_x0 + $core_x1) / 2}]
  set feed_segments [expr {max(1, int(ceil(($middle - $mux_x) / $trunk_feed_step)))}]
  # The first feed buffer sits beside the mux, which is too weak for a long wire
  set net [trunk_buffer clk_core_feed_0 $mux_x [um [lindex [[$mux_output getInst] getLocation] 1]] $core_net]
  for {set i 1} {$i <= $feed_segments} {incr i} {
    set x [expr {$mux_x + $i * ($middle - $mux_x) / $feed_segments}]
    set net [trunk_buffer clk_core_feed_$i $x $trunk_y $net]
  }

  # Binary tree: level l has 2^l buffers at the middles of 2^l equal parts of the strip
  set level_nets [list $net]
  set strip [expr {$core_x1 - $core_x0}]
  for {set level 1} {$level <= $trunk_levels} {incr level} {
    set count [expr {1 << $level}]
    set next {}
    for {set i 0} {$i < $count} {incr i} {
      set x [expr {$core_x0 + ($i + 0.5) * $strip / $count}]
      set name [expr {$level == $trunk_levels ? "clk_core_tap_$i" : "clk_core_branch_${level}_$i"}]
      lappend next [trunk_buffer $name $x $trunk_y [lindex $level_nets [expr {$i / 2}]]]
    }
    set level_nets $next
  }
  set tap_count [llength $level_nets]
  foreach sink $sinks {
    lassign $sink iterm x
    set tap [expr {min($tap_count - 1, max(0, int(($x - $core_x0) / $strip * $tap_count)))}]
    $iterm connect [lindex $level_nets $tap]
  }
  foreach net $level_nets {
    lappend tap_nets [$net getName]
    puts "Tap [$net getName]: [expr {[llength [$net getITerms]] - 1}] sinks"
  }
  set tap_nets_report [open $report_dir/trunk.rpt w]
  puts $tap_nets_report "# Written by flow/cts.tcl"
  puts $tap_nets_report [format "trunk y %.2f um, feed %d buffers from x %.2f um, %d levels, %d taps" \
    $trunk_y $feed_segments $mux_x $trunk_levels $tap_count]
  foreach name $tap_nets {
    set net [$block findNet $name]
    set inst [[driver_of $net] getInst]
    puts $tap_nets_report [format "%-20s x %8.2f um  %5d sinks" $name [um [lindex [$inst getLocation] 0]] [expr {[llength [$net getITerms]] - 1}]]
  }
  close $tap_nets_report

  # The trunk wires: double width and spacing
  set ndr_width {}
  set ndr_spacing {}
  foreach name $trunk_ndr_layers {
    set layer [[$db getTech] findLayer $name]
    lappend ndr_width $name [expr {2 * [$layer getWidth] / double($dbu)}]
    lappend ndr_spacing $name [expr {2 * [$layer getSpacing] / double($dbu)}]
  }
  create_ndr -name clock_trunk -width $ndr_width -spacing $ndr_spacing
  foreach name [concat [list core_clk] [lrange $trunk_nets 0 end-$tap_count]] {
    assign_ndr -ndr clock_trunk -net $name
  }
  set leaf_nets [concat $tap_nets $core_gated]
} else {
  set leaf_nets [concat [list core_clk] $core_gated]
}

# Clock ports
# Every clock port gets a buffer of its own. clk_core and clk_smp feed their controller's gate
# and thirteen flops, over the fanout limit, so the flops go behind buffers of their own. Left
# to the tree builder, these nets were balanced against the whole tree behind the gate, through
# a chain of 32 delay buffers.
proc buffer_loads {net iterms name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::cts_root_buffer] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  return $output
}
foreach port {clk_core clk_smp clk_scan} {
  set net [$block findNet $port]
  set buffered [buffer_loads $net [$net getITerms] ${port}_port]
  set flops {}
  foreach iterm [$buffered getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_lgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $iterm
    }
  }
  set groups [expr {int(ceil([llength $flops] / double($cts_cluster_size)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * [llength $flops] / $groups}]
    set last [expr {($group + 1) * [llength $flops] / $groups - 1}]
    buffer_loads $buffered [lrange $flops $first $last] ${port}_flops_$group
  }
  puts "Clock port $port: one buffer, $groups more for [llength $flops] controller flops"
}

# Leaf trees
lappend leaf_nets smp_clk {*}$smp_gated
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets -apply_ndr none

# The tree builder leaves a few small gated nets with one buffer for all their sinks, over
# the fanout limit. Their sinks are split by location behind buffers of their own.
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {[$box xMin] + [$box yMin]}]]
    }
  }
  if {[llength $loads] <= $cts_cluster_size} {
    continue
  }
  set loads [lsort -integer -index 1 $loads]
  set groups [expr {int(ceil([llength $loads] / double($cts_cluster_size)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * [llength $loads] / $groups}]
    set last [expr {($group + 1) * [llength $loads] / $groups - 1}]
    buffer_loads $net [lmap load [lrange $loads $first $last] {lindex $load 0}] [$inst getName]_split_$group
  }
  incr split
}
puts "Clock nets over the fanout limit, split: $split"

set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement

# Constraints again, now with the built tree: propagated clocks and port budgets from the
# registers' mean clock arrival
set ::clock_tree_built 1
read_checked_sdc $flow_sdc
estimate_parasitics -placement
report_clock_skew -setup -digits 3 > $report_dir/skew_before_repair.rpt
report_worst_slack -max -digits 3 > $report_dir/before_repair.rpt
report_tns -max -digits 3 >> $report_dir/before_repair.rpt
report_worst_slack -min -digits 3 >> $report_dir/before_repair.rpt

# Slew and capacitance on the data nets, which the tree and its buffers have moved
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20

add_hold_guards

# Setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
  -max_utilization $repair_max_utilization -verbose
unset_dont_use $hold_delay_cell
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization -verbose
set_dont_use $hold_delay_cell

detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} violations] || ([string is integer -strict $violations] && $violations > 0)} {
  fail "placement is not legal: $violations"
}
check_macros
check_supplies
check_constraints

# Reports per corner
estimate_parasitics -placement
report_corners $report_dir/summary.rpt "flow/cts.tcl, placement parasitics"
utl::redirectFileAppendBegin $report_dir/summary.rpt
report_design_area
utl::redirectFileEnd
report_clock_skew -setup -digits 3 > $report_dir/skew.rpt
report_clock_skew -hold -digits 3 >> $report_dir/skew.rpt
report_clock_latency -digits 3 > $report_dir/latency.rpt
foreach group {clk_core clk_smp clk_scan} {
  report_checks -path_delay max -group_path_count 5 -path_group $group -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $report_dir/paths_$group.rpt
}
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

save_stage cts
