# Spare islands, fixed over the globally placed design (sourced by flow/place.tcl)
#
# Islands sit on a lattice of spare_pitch centred on the band between the macro rows. A lattice point
# off the rows is dropped, and islands are then added where rows are still farther than spare_reach
# from every island. Each island is a block of spare_island_rows rows with the mix of spare_mix, its
# inputs tied low and its outputs open. Gates and tie cells are dont_touch; the flops are not, because
# a dont_touch flop stops the tree builder.

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_db [ord::get_db]

proc spare_um {value} {
  return [expr {$value / double($::spare_dbu)}]
}

# Row area: each row as x0 x1 y0 with its site, orientation and step
set spare_rows {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  lappend spare_rows [list [spare_um [$box xMin]] [spare_um [$box xMax]] [spare_um [$box yMin]] \
    [$row getOrient] [spare_um [lindex [$row getOrigin] 0]]]
}
set spare_rows [lsort -real -index 2 [lsort -real -index 0 $spare_rows]]
set row_ys [lsort -real -unique [lmap row $spare_rows {lindex $row 2}]]

proc row_covers {y x0 x1} {
  foreach row $::spare_rows {
    lassign $row rx0 rx1 ry
    if {abs($ry - $y) < 0.001 && $rx0 <= $x0 + 0.001 && $x1 <= $rx1 + 0.001} {
      return $row
    }
  }
  return {}
}

# Masters, widths and tied inputs
set spare_masters {}
set island_width 0.0
set island_inputs 0
foreach {name count} $spare_mix {
  set master [$spare_db findMaster $name]
  if {$master eq "NULL"} {
    fail "spare master $name not found"
  }
  dict set spare_masters $name $master
  set island_width [expr {$island_width + $count * [spare_um [$master getWidth]]}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      incr island_inputs $count
    }
  }
}
set tie_master [$spare_db findMaster $spare_tie_cell]
set ties_per_island [expr {($island_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set island_width [expr {$island_width + $ties_per_island * [spare_um [$tie_master getWidth]]}]
# Each row of an island takes a share of the width, rounded up to sites with room for the widest cell
set row_width [expr {ceil(($island_width / $spare_island_rows + 6.0) / $site_width) * $site_width}]

# Islands: a box of spare_island_rows rows and row_width, placed at its centre, or the nearest fit
proc island_fit {cx cy} {
  set height [expr {$::spare_island_rows * $::row_height}]
  foreach dy {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    foreach dx {0 10 -10 20 -20 30 -30 40 -40 60 -60 80 -80} {
      set x0 [expr {$cx + $dx - $::row_width / 2}]
      set y0 [expr {$cy + $dy * $::row_height - $height / 2}]
      set index [lsearch -sorted -real -bisect $::row_ys [expr {$y0 + 0.001}]]
      if {$index < 0} {
        continue
      }
      set rows {}
      for {set row 0} {$row < $::spare_island_rows} {incr row} {
        set y [lindex $::row_ys [expr {$index + $row}]]
        if {$y eq ""} {
          break
        }
        set found [row_covers $y $x0 [expr {$x0 + $::row_width}]]
        if {$found eq ""} {
          break
        }
        lappend rows $found
      }
      if {[llength $rows] == $::spare_island_rows} {
        return [list $x0 $rows]
      }
    }
  }
  return {}
}

# Band between the macro rows, whose centre the lattice follows
set core_box [$spare_block getCoreArea]
set band_y0 [spare_um [$core_box yMin]]
set band_y1 [spare_um [$core_box yMax]]
foreach inst [macros] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set band_y0 [expr {max($band_y0, [spare_um [$box yMax]])}]
  } else {
    set band_y1 [expr {min($band_y1, [spare_um [$box yMin]])}]
  }
}
lassign $spare_pitch pitch_x pitch_y
set core_x0 [spare_um [$core_box xMin]]
set core_x1 [spare_um [$core_box xMax]]
set core_y0 [spare_um [$core_box yMin]]
set core_y1 [spare_um [$core_box yMax]]
set lattice_y [expr {($band_y0 + $band_y1) / 2}]
while {$lattice_y - $pitch_y > $core_y0} {
  set lattice_y [expr {$lattice_y - $pitch_y}]
}
set count_x [expr {int(ceil(($core_x1 - $core_x0) / $pitch_x))}]
set lattice_x [expr {$core_x0 + ($core_x1 - $core_x0 - ($count_x - 1) * $pitch_x) / 2}]

set islands {}
for {set y $lattice_y} {$y < $core_y1} {set y [expr {$y + $pitch_y}]} {
  for {set column 0} {$column < $count_x} {incr column} {
    set x [expr {$lattice_x + $column * $pitch_x}]
    if {[row_covers [lindex $row_ys [expr {max(0, [lsearch -sorted -real -bisect $row_ys $y])}]] $x $x] eq ""} {
      continue
    }
    set fit [island_fit $x $y]
    if {$fit ne ""} {
      lappend islands $fit
    }
  }
}
set lattice_islands [llength $islands]

# Coverage: sample points along every third row, 10 um apart, each within reach of an island's box
proc island_box {island} {
  lassign $island x0 rows
  set y0 [lindex [lindex $rows 0] 2]
  return [list $x0 $y0 [expr {$x0 + $::row_width}] [expr {$y0 + $::spare_island_rows * $::row_height}]]
}
proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {max(0.0, $x0 - $x, $x - $x1)}]
  set dy [expr {max(0.0, $y0 - $y, $y - $y1)}]
  return [expr {hypot($dx, $dy)}]
}
set samples {}
set row_index 0
foreach row $spare_rows {
  lassign $row x0 x1 y
  if {[lsearch -exact $row_ys $y] % 3 != 0 && $y != [lindex $row_ys end]} {
    continue
  }
  for {set x $x0} {$x < $x1} {set x [expr {$x + 10.0}]} {
    lappend samples [list $x [expr {$y + $row_height / 2}]]
  }
  lappend samples [list $x1 [expr {$y + $row_height / 2}]]
}
proc uncovered {samples islands} {
  set boxes [lmap island $islands {island_box $island}]
  set left {}
  foreach point $samples {
    set near 0
    foreach box $boxes {
      if {[box_distance {*}$point $box] <= $::spare_reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend left $point
    }
  }
  return $left
}
set left [uncovered $samples $islands]
while {[llength $left]} {
  # The uncovered point that has the most uncovered points within reach takes the next island
  set best {}
  set best_count -1
  foreach point $left {
    set count 0
    foreach other $left {
      if {hypot([lindex $point 0] - [lindex $other 0], [lindex $point 1] - [lindex $other 1]) <= $spare_reach} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $point
      set best_count $count
    }
  }
  set fit [island_fit {*}$best]
  if {$fit eq ""} {
    fail "no room for a spare island near [format {%.1f %.1f} {*}$best]"
  }
  lappend islands $fit
  set still [uncovered $left [list $fit]]
  if {[llength $still] == [llength $left]} {
    fail "a spare island at [format {%.1f %.1f} {*}$best] covers no uncovered point"
  }
  set left $still
}

# Cells of each island, row by row, and their tie cells
set tie_net_count 0
set untouched {}
set spare_count 0
set island_index 0
foreach island $islands {
  lassign $island x0 rows
  set cells {}
  foreach {name count} $spare_mix {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells $name
    }
  }
  for {set k 0} {$k < $ties_per_island} {incr k} {
    lappend cells $spare_tie_cell
  }
  set row 0
  set x $x0
  set placed {}
  set tie_index 0
  set cell_index 0
  foreach name $cells {
    set master [expr {$name eq $spare_tie_cell ? $tie_master : [dict get $spare_masters $name]}]
    set width [spare_um [$master getWidth]]
    if {$x + $width > $x0 + $row_width + 0.001} {
      incr row
      set x $x0
      if {$row >= $spare_island_rows} {
        fail "spare island $island_index does not fit in $spare_island_rows rows of $row_width um"
      }
    }
    lassign [lindex $rows $row] rx0 rx1 ry orient origin_x
    set site_x [expr {$origin_x + ceil(($x - $origin_x) / $site_width - 0.001) * $site_width}]
    if {$name eq $spare_tie_cell} {
      set inst [odb::dbInst_create $spare_block $master "spare_${island_index}_tie_$tie_index"]
      incr tie_index
    } else {
      set inst [odb::dbInst_create $spare_block $master "spare_${island_index}_$cell_index"]
      incr cell_index
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($site_x * $spare_dbu)}] [expr {round($ry * $spare_dbu)}]
    $inst setPlacementStatus FIRM
    lappend placed $inst
    set x [expr {$site_x + $width}]
  }

  # Inputs tied low, spare_tie_fanout to a tie cell
  set ties [lrange $placed end-[expr {$ties_per_island - 1}] end]
  set loads 0
  set tie_net NULL
  set tie_nets {}
  foreach inst [lrange $placed 0 end-$ties_per_island] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {$loads % $spare_tie_fanout == 0} {
        set tie [lindex $ties [expr {$loads / $spare_tie_fanout}]]
        set tie_net [odb::dbNet_create $spare_block "[$tie getName]_low"]
        foreach tie_term [$tie getITerms] {
          if {[[$tie_term getMTerm] getSigType] eq "SIGNAL"} {
            $tie_term connect $tie_net
          }
        }
        lappend tie_nets $tie_net
        incr tie_net_count
      }
      $iterm connect $tie_net
      incr loads
    }
    if {![[$inst getMaster] isSequential]} {
      lappend untouched $inst
    }
    incr spare_count
  }
  lappend untouched {*}$ties {*}$tie_nets
  incr island_index
}

# Supplies first, since global connection skips dont_touch cells
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}
puts [format "Spares: %d islands (%d on the lattice), %d spare cells and %d tie cells, %d tie nets, island %.2f um x %d rows" \
  $island_index $lattice_islands $spare_count [expr {$island_index * $ties_per_island}] $tie_net_count \
  $row_width $spare_island_rows]
