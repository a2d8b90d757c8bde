# Clock arrival at every register behind a controller, with the placement, for scripts/clock_arrival_picture.py
# Environment: ARRIVALS_ODB (a database with the clock tree built), ARRIVALS_CLOCK, ARRIVALS_OUT

source flow/common.tcl
set corner_names slow
read_libraries
read_db $::env(ARRIVALS_ODB)
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement
set ::clock_tree_built 1
read_checked_sdc constraints/glacier_demod_func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(ARRIVALS_OUT) w]
puts $out "# Written by scripts/clock_arrivals.tcl from $::env(ARRIVALS_ODB), slow corner, placement estimates"
set die [$block getDieArea]
puts $out "die\t[expr {[$die xMax] / double($dbu)}]\t[expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out [join [list macro {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]] \t]
  }
}

# Registers behind the controller only: the controller's own synchronizers run on the raw clock
set count 0
foreach cell [all_registers -clock $::env(ARRIVALS_CLOCK) -cells] {
  set name [get_full_name $cell]
  set pin [get_pins -quiet $name/CLK]
  if {[string match u_clock_ctrl_* $name] || $pin eq ""} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "FAIL: no arrival at $name/CLK"
    exit 1
  }
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  puts $out [join [list sink [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $arrival $name] \t]
  incr count
}
close $out
puts "$::env(ARRIVALS_CLOCK): $count sinks written to $::env(ARRIVALS_OUT)"
