# Bad input for scripts/check_floorplan.tcl: the first register of the drop counter's fence, by name, moved one row
# below the fence's box. The check must report that register and nothing else.
set group [$block findGroup drop_counter]
if {$group eq "NULL" || ![llength [$group getInsts]]} {
  puts "Case: no drop counter register to move"
  exit 1
}
set register [$block findInst [lindex [lsort [lmap inst [$group getInsts] {$inst getName}]] 0]]
set box [lindex [[$group getRegion] getBoundaries] 0]
set y [expr {[$box yMin] - 2 * round($row_height * $dbu)}]
$register setLocation [[$register getBBox] xMin] $y
puts "Case: [string map {\\ {}} [$register getName]] of drop_counter moved to y [expr {$y / double($dbu)}]"
