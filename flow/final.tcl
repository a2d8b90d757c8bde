# Final database, DEF, netlist and the routed picture
source flow/common.tcl
set ::clock_tree_built 1
open_stage eco
set out_dir $build_dir/final
set report_dir [report_stage final]

save_stage final
write_def $out_dir/$design.def
write_verilog -remove_cells $fill_cells $out_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out_dir/${design}_power.v

# Timing with extracted parasitics, nominal rules. The SPEF is read once for each corner:
# extracted in this session, the parasitics reach only one of them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out_dir/$design.spef
foreach corner $corner_names {
  read_spef -corner $corner $out_dir/$design.spef
}
report_corners $report_dir/summary.rpt "flow/final.tcl, extracted parasitics"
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

# Picture without the supply nets, so that the cells and wires show
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $report_dir/$design.png
