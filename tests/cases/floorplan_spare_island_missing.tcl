# Bad input for scripts/check_floorplan.tcl: the spare island nearest the middle of the band between the macro
# rows removed with its tie cells and tie nets. The check must report the island count and the reach.
set core_box [$block getCoreArea]
set band_y0 [$core_box yMin]
set band_y1 [$core_box yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getOrient] eq "MX"} {
      set band_y0 [expr {max($band_y0, [[$inst getBBox] yMax])}]
    } else {
      set band_y1 [expr {min($band_y1, [[$inst getBBox] yMin])}]
    }
  }
}
set middle_x [expr {([$core_box xMin] + [$core_box xMax]) / 2.0}]
set middle_y [expr {($band_y0 + $band_y1) / 2.0}]

# Nearest island by its first cell
set island ""
set nearest 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_0$} [$inst getName] - number]} {
    set box [$inst getBBox]
    set distance [expr {hypot([$box xMin] - $middle_x, [$box yMin] - $middle_y)}]
    if {$island eq "" || $distance < $nearest} {
      set island $number
      set nearest $distance
    }
  }
}
if {$island eq ""} {
  puts "Case: no spare island to remove"
  exit 1
}

# dont_touch cleared first, since odb refuses to remove a dont_touch cell or net, or to disconnect its pins
set cells {}
foreach inst [$block getInsts] {
  if {[string match "spare_${island}_*" [$inst getName]]} {
    lappend cells $inst
  }
}
set nets {}
foreach inst $cells {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
foreach net $nets {
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
}
foreach inst $cells {
  odb::dbInst_destroy $inst
}
puts [format "Case: spare island %s at %.1f um from the middle of the band removed, %d cells and %d tie nets" $island \
  [expr {$nearest / double($dbu)}] [llength $cells] [llength $nets]]
