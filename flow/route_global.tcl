# Global routing, antenna repair and timing with global-route parasitics
source flow/common.tcl
set ::clock_tree_built 1
open_stage cts
set_dont_use $dont_use_cells
set report_dir [report_stage route_global]

dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
utl::teeStringBegin
global_route -congestion_report_file $report_dir/congestion.rpt -congestion_iterations 50 -verbose
set overflow [regexp -all -inline -line {^Total.*$} [utl::teeStringEnd]]

# Slew and capacitance with global-route parasitics; the moved cells are routed again
estimate_parasitics -global_routing
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
global_route -start_incremental
set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_after_repair.rpt

# Setup and hold again with global-route parasitics. The clock trees' wires now have their real
# lengths, which moves the skew between the domains' trees and at the SRAMs' write pins. Sign-off
# has read setup about 0.25 ns worse than this stage, hence the margin.
estimate_parasitics -global_routing
add_hold_guards
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin -repair_tns $repair_tns_percent \
  -max_utilization $repair_max_utilization -verbose
repair_port_holds $hold_margin $mode_setup_floor
unset_dont_use $hold_delay_cell
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization -verbose
set_dont_use $hold_delay_cell
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_after_hold.rpt

# Antennas: diodes where the ratio breaks the rule, then the changed nets again
repair_antennas $antenna_diode -iterations $antenna_iterations
if {[catch {check_placement -verbose} violations] || ([string is integer -strict $violations] && $violations > 0)} {
  fail "placement is not legal after antenna repair: $violations"
}
check_antennas -report_file $report_dir/antennas.rpt
check_supplies

# Reports
estimate_parasitics -global_routing
report_corners $report_dir/summary.rpt "flow/route_global.tcl, global-route parasitics"
set summary [open $report_dir/summary.rpt a]
puts $summary "overflow, first global route: [lindex $overflow end]"
close $summary
utl::redirectFileAppendBegin $report_dir/summary.rpt
report_design_area
utl::redirectFileEnd
report_clock_skew -setup -digits 3 > $report_dir/skew.rpt
foreach group {clk_core clk_smp clk_scan} {
  report_checks -path_delay max -group_path_count 5 -path_group $group -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $report_dir/paths_$group.rpt
}
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

write_guides $build_dir/route_global/$design.guide
save_stage route_global
