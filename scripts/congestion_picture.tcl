# Congestion map of a global-route database (openroad -gui, offscreen, from the project root)
#
# The global router runs again on the database with the flow's layer adjustments, and the routing
# congestion heat map of the GUI, usage by GCell, is written as CSV for scripts/congestion_picture.py.
# The heat map is filled only in GUI mode, hence -gui with the offscreen platform.
source flow/settings.tcl
foreach name {CONGESTION_ODB CONGESTION_CSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CONGESTION FAIL: $name is not set"
    exit 1
  }
}
if {![file readable $::env(CONGESTION_ODB)]} {
  puts "CONGESTION FAIL: $::env(CONGESTION_ODB) is not readable"
  exit 1
}
set_thread_count $threads
read_db $::env(CONGESTION_ODB)
set_routing_layers -signal [join $signal_layers -]
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeStringBegin
global_route -congestion_iterations 50 -verbose
set log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $log - usage max_h max_v overflow]} {
  puts "CONGESTION FAIL: no congestion report from the global router"
  exit 1
}
puts [format "CONGESTION: usage %.2f%%, overflow %d" $usage $overflow]

gui::set_display_controls "Heat Maps/Routing Congestion" visible true
file delete -force $::env(CONGESTION_CSV)
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
if {![file exists $::env(CONGESTION_CSV)]} {
  puts "CONGESTION FAIL: no heat map written"
  exit 1
}
exit
