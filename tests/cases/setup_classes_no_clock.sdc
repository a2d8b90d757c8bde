# Bad input for make setup_classes_test: the functional mode's drivers and loads without its clocks,
# so no path is timed and the classes must not be reported as empty
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 0.6 [current_design]
