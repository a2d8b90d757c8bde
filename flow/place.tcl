# Detailed placement and its reports
source flow/common.tcl
open_stage place_global
set_dont_use $dont_use_cells

# Spare islands
if {[llength $spare_mix]} {
  source flow/spares.tcl
}
estimate_parasitics -placement

# Slew, capacitance and fanout
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
check_supplies

# Setup repair with placement parasitics. The clock tree stage repairs again with real clocks;
# doing it here too shows what the RTL itself leaves, which is what we judge at placement. Release
# 1.9's cells fill the four-channel core to 65.5% before buffering, and a cap of 70% stopped this
# repair (RSZ-0025), so the cap is 75%.
repair_timing -setup -setup_margin 0.05 -max_utilization 75

# Rebuffer chains
if {$remove_rebuffer_chains} {
  remove_rebuffer_chains
}

# Legal placement
set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} violations] || ([string is integer -strict $violations] && $violations > 0)} {
  fail "placement is not legal: $violations"
}
check_macros
check_supplies
check_grid
check_constraints

# Reports: setup at the slow corner, hold with ideal clocks
estimate_parasitics -placement
set report_dir [report_stage place]
report_worst_slack -max -digits 3 > $report_dir/summary.rpt
report_tns -max -digits 3 >> $report_dir/summary.rpt
report_worst_slack -min -digits 3 >> $report_dir/summary.rpt
utl::redirectFileAppendBegin $report_dir/summary.rpt
report_design_area
utl::redirectFileEnd
foreach group {clk_core clk_smp clk_scan} {
  report_checks -path_delay max -group_path_count 10 -path_group $group -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $report_dir/paths_$group.rpt
}
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $report_dir/endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# Picture without the supply nets, so that the cells show
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $report_dir/$design.png

save_stage place
