# Bad input for scripts/check_clocking.tcl: the clock pin of the first flop by name that is no spare moved
# onto the first spare tie net (onto a tie-low net where the netlist has no spares), and the scan enable of the
# first spare flop moved onto the scan_en port. The check must report both and list the other spares as unclocked.
proc first_by_name {cells} {
  return [lindex [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $cells] 0]
}
proc move_pin {cell pin_name net} {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == $pin_name"]
  disconnect_pin [get_nets -of_objects $pin] $pin
  connect_pin $net $pin
}

set ties [get_cells -quiet spare_*_tie_*]
if {![llength $ties]} {
  set ties [get_cells -quiet -filter "ref_name == sg13g2_tielo" *]
}
set registers {}
foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_*dfrbp*" *] {
  if {![string match spare_* [get_full_name $cell]] && ![string match u_clock_ctrl_* [get_full_name $cell]]} {
    lappend registers $cell
  }
}
if {![llength $ties] || ![llength $registers]} {
  puts "Case: no tie-low net or no flop to tie"
  exit 1
}
set tie_net [get_nets -of_objects [get_pins -of_objects [first_by_name $ties] -filter "direction == output"]]
set register [first_by_name $registers]
move_pin $register CLK $tie_net
puts "Case: [get_full_name $register]/CLK moved onto [get_full_name $tie_net]"

set spares [get_cells -quiet -filter "ref_name == sg13g2_sdfrbpq_1" spare_*]
if {[llength $spares]} {
  set spare [first_by_name $spares]
  move_pin $spare SCE [get_nets scan_en]
  puts "Case: [get_full_name $spare]/SCE moved onto scan_en"
}
