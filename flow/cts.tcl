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

# Clock trunks
# Each domain's trunk is built by hand from its controller's mux down to a set of taps. A tap
# serves the registers of one small region, with a buffer at their centre, so that no leaf tree
# spans more than about a hundred registers.
set trunk_nets {}
set tap_nets {}
set gate_master [$db findMaster $clock_gate_cell]

proc trunk_buffer {name x y input {master ""}} {
  if {$master eq ""} {
    set master $::trunk_buffer
  }
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set x [expr {round($x / $::site_width) * $::site_width}]
  set y [expr {round($y / $::row_height) * $::row_height}]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::trunk_nets [$output getName]
  return $output
}

# Sinks of a net other than its driver, as {iterm x y} with the centre in um
proc sinks_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend found [list $iterm [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  return $found
}

# Leaves: the sinks of a net with every clock gate replaced by the sinks behind it, as
# {iterm x y gate}
proc leaves_of {net} {
  set found {}
  foreach sink [sinks_of $net] {
    set inst [[lindex $sink 0] getInst]
    if {[$inst getMaster] eq $::gate_master} {
      foreach leaf [sinks_of [[$inst findITerm GCLK] getNet]] {
        lappend found [list {*}$leaf $inst]
      }
    } else {
      lappend found [list {*}$sink {}]
    }
  }
  return $found
}

proc centre {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# Halve a leaf list across its longer side until each part holds at most size leaves, at most
# the given number of parts in all
proc bisect {leaves parts size} {
  if {$parts <= 1 || [llength $leaves] <= $size} {
    return [list $leaves]
  }
  set xs [lmap leaf $leaves {lindex $leaf 1}]
  set ys [lmap leaf $leaves {lindex $leaf 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $leaves]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 $half-1] [expr {$parts / 2}] $size] \
    [bisect [lrange $sorted $half end] [expr {$parts / 2}] $size]]
}

# Split a leaf list into the fewest parts of at most size leaves, by cuts across the longer side
# in proportion to the parts on each side, so that the parts come out nearly full
proc partition {leaves size} {
  set count [expr {int(ceil([llength $leaves] / double($size)))}]
  return [split_parts $leaves [expr {max(1, $count)}]]
}

# Leaf clusters are also kept narrow
proc leaf_clusters {leaves span} {
  set parts {}
  foreach part [partition $leaves $::cts_cluster_size] {
    lappend parts {*}[split_wide $part $span]
  }
  return $parts
}

proc span_of {leaves} {
  set xs [lmap leaf $leaves {lindex $leaf 1}]
  set ys [lmap leaf $leaves {lindex $leaf 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halve a part until it spans at most the given length. Once most of a tap's registers are gated,
# the few ungated ones lie far apart, and a full cluster of them spanned 760 um. A gated cluster
# switches only while its gate is open, so its wire costs little, but each split costs a gate
# copy that switches in every cycle: it may span more.
proc split_wide {leaves span} {
  if {[llength $leaves] < 2 || [span_of $leaves] <= $span} {
    return [list $leaves]
  }
  set parts {}
  foreach part [split_parts $leaves 2] {
    lappend parts {*}[split_wide $part $span]
  }
  return $parts
}

proc split_parts {leaves count} {
  if {$count <= 1} {
    return [list $leaves]
  }
  set xs [lmap leaf $leaves {lindex $leaf 1}]
  set ys [lmap leaf $leaves {lindex $leaf 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $leaves]
  set first_count [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * $first_count / double($count))}]
  return [concat [split_parts [lrange $sorted 0 $cut-1] $first_count] \
    [split_parts [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# Taps for the leaves of one branch end
# Below each tap we build the tree ourselves, in three fixed levels: group buffers, then one
# driver for each cluster of at most cts_cluster_size registers, then the registers. A cluster
# of gated registers is driven by its own copy of their clock gate, on the same enable, and a
# buffer behind it; a cluster of ungated registers by a buffer. Left to the tree builder, the
# gate copies sat two or three buffer levels below the tap, and the deepest tap set the whole
# domain's insertion delay after balancing.
set gate_copies 0

proc place_at {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer at the middle of its leaves that drives them, as {input-iterm x y}
proc cluster_buffer {cluster name master} {
  lassign [centre $cluster] x y
  if {[span_of $cluster] > $::leaf_long_span} {
    set master $::long_leaf_buffer
  }
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set output [clock_net ${name}_out]
  [$buffer findITerm X] connect $output
  foreach leaf $cluster {
    [lindex $leaf 0] disconnect
    [lindex $leaf 0] connect $output
  }
  place_at $buffer $x $y
  return [list [$buffer findITerm A] $x $y]
}

# Drive the given inputs from a net, through one level of group buffers when there are more
# than the fanout limit
proc drive_inputs {net inputs name} {
  if {[llength $inputs] <= $::cts_cluster_size} {
    foreach input $inputs {
      [lindex $input 0] connect $net
    }
    return
  }
  set index 0
  foreach group [partition $inputs $::cts_cluster_size] {
    lassign [centre $group] x y
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::group_buffer] ${name}_group_$index]
    set output [clock_net ${name}_group_${index}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    place_at $buffer $x $y
    drive_inputs $output $group ${name}_group_$index
    incr index
  }
}

proc make_taps {leaves net name} {
  set index 0
  foreach group [bisect $leaves $::tap_fanout $::tap_size] {
    lassign [centre $group] x y
    set tap [trunk_buffer ${name}_$index $x $y $net $::tap_buffer]
    set gated {}
    set ungated {}
    set macro_pins {}
    foreach leaf $group {
      lassign $leaf iterm x y gate
      if {$gate eq "" && [[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $leaf
      } elseif {$gate eq ""} {
        lappend ungated $leaf
      } else {
        dict lappend gated $gate $leaf
      }
    }

    # Cluster drivers
    set inputs {}
    set part 0
    foreach cluster [leaf_clusters $ungated $::cts_cluster_span] {
      if {[llength $cluster]} {
        lappend inputs [cluster_buffer $cluster "${name}_${index}_leaf_$part" $::leaf_buffer]
        incr part
      }
    }
    # An SRAM clock pin gets a driver of its own: in a cluster with registers spread along the
    # SRAM's pin row, its slew passed 150 ps at the typical corner
    foreach leaf $macro_pins {
      lappend inputs [cluster_buffer [list $leaf] "${name}_${index}_leaf_$part" $::long_leaf_buffer]
      incr part
    }
    dict for {gate members} $gated {
      set part 0
      foreach cluster [leaf_clusters $members $::cts_gated_cluster_span] {
        if {[info exists ::gate_used($gate)]} {
          set copy [odb::dbInst_create [ord::get_db_block] $::gate_master "[$gate getName]_${name}_${index}_$part"]
          set output [clock_net "[[[$gate findITerm GCLK] getNet] getName]_${name}_${index}_$part"]
          foreach pin {GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
          }
          [$copy findITerm GCLK] connect $output
          incr ::gate_copies
        } else {
          set copy $gate
          set ::gate_used($gate) 1
        }
        lassign [centre $cluster] x y
        place_at $copy $x $y
        set leaf [cluster_buffer $cluster "[$copy getName]_leaf" $::gated_leaf_buffer]
        [lindex $leaf 0] connect [[$copy findITerm GCLK] getNet]
        lappend inputs [list [$copy findITerm CLK] $x $y]
        incr part
      }
    }
    drive_inputs $tap $inputs ${name}_$index
    lappend ::tap_nets [$tap getName]
    incr index
  }
}

# Sinks come off a net before its trunk hangs on it
proc disconnect_sinks {net} {
  foreach sink [sinks_of $net] {
    [lindex $sink 0] disconnect
  }
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set core_net [$block findNet core_clk]
set smp_net [$block findNet smp_clk]
set gated_nets {}

if {$clock_trunk} {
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

  # clk_core feed
  # The feed runs from the mux along the middle of the central band to the middle of the
  # strip, in the fewest equal steps of at most trunk_feed_reach. The first buffer sits beside
  # the mux, which is too weak for a long wire.
  set leaves [leaves_of $core_net]
  disconnect_sinks $core_net
  set mux [[driver_of $core_net] getInst]
  lassign [$mux getLocation] x y
  set feed_x [um $x]
  set middle [expr {($core_x0 + $core_x1) / 2}]
  set feed_segments [expr {max(1, int(ceil(($middle - $feed_x) / $trunk_feed_reach)))}]
  set net [trunk_buffer clk_core_feed_0 $feed_x [um $y] $core_net]
  for {set i 1} {$i <= $feed_segments} {incr i} {
    set net [trunk_buffer clk_core_feed_$i [expr {$feed_x + $i * ($middle - $feed_x) / $feed_segments}] $trunk_y $net]
  }

  # clk_core branches: level l has 2^l buffers at the middles of 2^l equal parts of the strip,
  # so every branch end sits behind the same length of wire and number of buffers
  set strip [expr {$core_x1 - $core_x0}]
  set level_nets [list $net]
  for {set level 1} {$level <= $trunk_levels} {incr level} {
    set count [expr {1 << $level}]
    set next {}
    for {set i 0} {$i < $count} {incr i} {
      set x [expr {$core_x0 + ($i + 0.5) * $strip / $count}]
      lappend next [trunk_buffer clk_core_branch_${level}_$i $x $trunk_y [lindex $level_nets [expr {$i / 2}]]]
    }
    set level_nets $next
  }
  set count [llength $level_nets]
  set columns {}
  foreach leaf $leaves {
    dict lappend columns [expr {min($count - 1, max(0, int(([lindex $leaf 1] - $core_x0) / $strip * $count)))}] $leaf
  }
  dict for {column members} $columns {
    make_taps $members [lindex $level_nets $column] clk_core_tap_$column
  }

  # clk_smp
  # A feed from the mux to the middle of the domain, then one level of branches to the halves
  # across its longer side. Leaves farther than smp_reach from the middle get a repeated feed
  # of their own.
  set leaves [leaves_of $smp_net]
  disconnect_sinks $smp_net
  set mux [[driver_of $smp_net] getInst]
  lassign [$mux getLocation] x y
  set net [trunk_buffer clk_smp_feed_0 [um $x] [um $y] $smp_net]
  set xs [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
  set ys [lsort -real [lmap leaf $leaves {lindex $leaf 2}]]
  set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
  set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
  set near {}
  set remote {}
  foreach leaf $leaves {
    if {abs([lindex $leaf 1] - $middle_x) + abs([lindex $leaf 2] - $middle_y) > $smp_reach} {
      lappend remote $leaf
    } else {
      lappend near $leaf
    }
  }
  lassign [centre $near] x y
  set middle [trunk_buffer clk_smp_feed_1 $x $y $net]
  set index 0
  foreach half [bisect $near 2 $tap_size] {
    lassign [centre $half] x y
    make_taps $half [trunk_buffer clk_smp_branch_1_$index $x $y $middle] clk_smp_tap_$index
    incr index
  }
  if {[llength $remote]} {
    lassign [centre $near] x0 y0
    lassign [centre $remote] x1 y1
    set segments [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $trunk_feed_step)))}]
    set net $middle
    for {set i 1} {$i <= $segments} {incr i} {
      set net [trunk_buffer clk_smp_remote_$i [expr {$x0 + $i * ($x1 - $x0) / $segments}] \
        [expr {$y0 + $i * ($y1 - $y0) / $segments}] $net]
    }
    make_taps $remote $net clk_smp_tap_remote
  }
  puts "Clock taps: [llength $tap_nets], [llength $remote] clk_smp leaves on the remote feed, $gate_copies clock gate copies"

  # Tap report
  set tap_report [open $report_dir/trunk.rpt w]
  puts $tap_report "# Written by flow/cts.tcl"
  puts $tap_report [format "trunk y %.2f um, clk_core feed %d buffers from x %.2f um, %d branch levels, %d taps, %d gate copies" \
    $trunk_y $feed_segments $feed_x $trunk_levels [llength $tap_nets] $gate_copies]
  foreach name $tap_nets {
    set net [$block findNet $name]
    lassign [[[driver_of $net] getInst] getLocation] x y
    puts $tap_report [format "%-26s x %8.2f y %7.2f um  %4d sinks" $name [um $x] [um $y] [expr {[llength [$net getITerms]] - 1}]]
  }
  close $tap_report

  # The trunk wires above the taps: double width and spacing
  set ndr_width {}
  set ndr_spacing {}
  foreach name $trunk_ndr_layers {
    set layer [[$db getTech] findLayer $name]
    lappend ndr_width $name [expr {2 * [$layer getWidth] / double($dbu)}]
    lappend ndr_spacing $name [expr {2 * [$layer getSpacing] / double($dbu)}]
  }
  create_ndr -name clock_trunk -width $ndr_width -spacing $ndr_spacing
  foreach name [concat {core_clk smp_clk} $trunk_nets] {
    if {$name ni $tap_nets} {
      assign_ndr -ndr clock_trunk -net $name
    }
  }

  # The global router keeps clock nets above the leaves, the trunks first of all, on these
  # layers. The range is stored in the database, so global routing takes it from here.
  set_routing_layers -clock [join $trunk_route_layers -]
  set leaf_nets $tap_nets
} else {
  foreach net [list $core_net $smp_net] {
    foreach sink [sinks_of $net] {
      set inst [[lindex $sink 0] getInst]
      if {[$inst getMaster] eq $gate_master} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
      }
    }
  }
  set leaf_nets [concat {core_clk smp_clk} $gated_nets]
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

# Leaf trees: the tree builder's, where the trunks are not ours
if {!$clock_trunk} {
  clock_tree_synthesis -clk_nets $leaf_nets -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
    -macro_clustering_size $cts_cluster_size -macro_clustering_max_diameter $cts_macro_cluster_diameter \
    -repair_clock_nets -apply_ndr none
}

# The tree builder leaves a few small gated nets with one buffer for all their sinks, over
# the fanout limit. Their sinks are split by location behind buffers of their own. Our own
# leaves have no such nets.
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

# Tap balance
# The taps' trees differ in wire length and in how many levels they need, so a tap whose
# registers arrive early gets buffers in front of it, one for every balance_step that it is short of the latest tap of its
# domain at the slow corner. SRAM clock pins are balanced against their own tap's registers.
if {$clock_trunk} {
  # Latest clock arrival at each register clock pin, from the clock paths only: the
  # controllers' gates also pass their enables' data paths on to the tree.
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set latest 0.0
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\(clock prop\)} [$path tag]]} {
        set latest [expr {max($latest, [$path arrival] * 1e9)}]
      }
    }
    $paths finish
    dict set arrivals [sta::get_full_name $pin] $latest
  }
  # Register and macro clock pins behind a tap, as {iterm arrival}
  proc tap_sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
        if {[dict exists $::arrivals $name]} {
          lappend found [list $iterm [dict get $::arrivals $name]]
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    return $found
  }

  # A chain of balance buffers ahead of an input pin, next to the given instance
  proc delay_pin {input count name beside} {
    lassign [$beside getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::balance_buffer] "${name}_delay_$i"]
      set net [odb::dbNet_create [ord::get_db_block] "${name}_delay_${i}_out"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$input getNet]
      [$buffer findITerm X] connect $net
      $input disconnect
      $input connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }

  set balance_report [open $report_dir/balance.rpt w]
  puts $balance_report "# Written by flow/cts.tcl"
  foreach domain {clk_core clk_smp} {
    set latencies {}
    set early_macros {}
    foreach name $tap_nets {
      if {![string match ${domain}_* $name]} {
        continue
      }
      set sinks [tap_sinks [$block findNet $name]]
      dict set latencies $name [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
      set earliest ""
      foreach sink $sinks {
        lassign $sink iterm arrival
        if {![[[$iterm getInst] getMaster] isBlock] && ($earliest eq "" || $arrival < $earliest)} {
          set earliest $arrival
        }
      }
      foreach sink $sinks {
        lassign $sink iterm arrival
        if {[[[$iterm getInst] getMaster] isBlock] && $earliest ne ""} {
          lappend early_macros [list $iterm [expr {$earliest - $arrival}]]
        }
      }
    }
    set latest [tcl::mathfunc::max {*}[dict values $latencies]]
    dict for {name latency} $latencies {
      set count [expr {int(($latest - $latency) / $balance_step)}]
      set tap [[driver_of [$block findNet $name]] getInst]
      delay_pin [$tap findITerm A] $count [$tap getName] $tap
      puts $balance_report [format "%-26s %.3f ns ahead of the latest tap, %d buffers" $name [expr {$latest - $latency}] $count]
    }

    # An SRAM clock pin must not arrive ahead of its tap's registers (its write pins' hold
    # needs that). With a driver of its own it comes 40 to 75 ps early, less than a step, so it
    # gets a balance buffer for every balance_step or part of one past macro_early_allowance.
    foreach macro $early_macros {
      lassign $macro iterm early
      set count [expr {$early > $macro_early_allowance ? int(ceil($early / $balance_step)) : 0}]
      set inst [$iterm getInst]
      set pin_name "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
      set driver [[driver_of [$iterm getNet]] getInst]
      delay_pin $iterm $count "[string map {. _ / _ [ _ ] _} $pin_name]" $driver
      puts $balance_report [format "%-40s %.3f ns ahead of its tap's registers, %d buffers" $pin_name $early $count]
    }
  }
  close $balance_report
  estimate_parasitics -placement
  report_clock_skew -setup -digits 3 > $report_dir/skew_balanced.rpt
}

# Slew and capacitance on the data nets, which the tree and its buffers have moved
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20

add_hold_guards

# Setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
  -max_utilization $repair_max_utilization -verbose

# Rebuffer chains, as at placement. They go before hold repair, which must see the paths without them.
if {$remove_rebuffer_chains} {
  remove_rebuffer_chains
}

repair_port_holds $hold_margin $mode_setup_floor
unset_dont_use $hold_delay_cell
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization -verbose
set_dont_use $hold_delay_cell

detailed_placement
optimize_mirroring
repair_modes cts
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
foreach group {clk_core clk_smp clk_scan} {
  report_checks -path_delay max -group_path_count 5 -path_group $group -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $report_dir/paths_$group.rpt
}
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

save_stage cts
