# Bad input for scripts/check_floorplan.tcl: the first register of the first ring fence, by name, moved one row
# above the fence's box. The check must report that register and nothing else.
set fence ring_[lindex $ring_fence_rings 0]_read
set group [$block findGroup $fence]
if {![llength $ring_fence_rings] || $group eq "NULL" || ![llength [$group getInsts]]} {
  puts "Case: no fenced register to move"
  exit 1
}
set register [$block findInst [lindex [lsort [lmap inst [$group getInsts] {$inst getName}]] 0]]
set box [lindex [[$group getRegion] getBoundaries] 0]
set y [expr {[$box yMax] + round($row_height * $dbu)}]
$register setLocation [[$register getBBox] xMin] $y
puts "Case: [string map {\\ {}} [$register getName]] of $fence moved to y [expr {$y / double($dbu)}]"
