# glacier_demod, the flow's own constraints

# Clocks
create_clock -name clk_core -period 6.944 [get_ports clk_core]
create_clock -name clk_smp -period 15.625 [get_ports clk_smp]
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 0.2083 [get_clocks clk_core]
set_clock_uncertainty -setup 0.4688 [get_clocks clk_smp]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
# Functional and shift timing at once. The controllers' selects and scan_en are left free, so
# the registers see both their functional clock and clk_scan, and shift paths get hold repair.
# The controller muxes pass either the functional clocks or clk_scan, never both.
set_clock_groups -logically_exclusive -group [get_clocks {clk_core clk_smp}] -group [get_clocks clk_scan]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_smp clk_scan}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
# Every edge within the specification's transition limit, which the Liberty's 2.5 ns leaves far behind.
# Only once the tree is built: at placement, repair_design's repeater trees for the largest nets
# rebuilt the whole net's Steiner tree for each repeater at this limit, and the stage had not ended
# after 15 minutes. By the tree those nets are split into small ones.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_max_transition 0.6 [current_design]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# Channelizer, north edge
set smp_reference [at_mean_arrival clk_smp]
set_input_delay {*}$smp_reference -max 7.0 [get_ports {smp_i* smp_q* smp_chan* smp_valid}]
set_input_delay {*}$smp_reference -min 0.0 [get_ports {smp_i* smp_q* smp_chan* smp_valid}]

# Packet processor, south edge
set core_reference [at_mean_arrival clk_core]
set_input_delay {*}$core_reference -max 3.1 [get_ports {cfg_data* cfg_valid sym_ready}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {cfg_data* cfg_valid sym_ready}]
set_output_delay {*}$core_reference -max 2.8 [get_ports {cfg_ready sym_data* sym_valid}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {cfg_ready sym_data* sym_valid}]

# Test controller, west end
set scan_reference [at_mean_arrival clk_scan]
set_input_delay {*}$scan_reference -max 20.0 [get_ports {scan_in* scan_en scan_mode scan_trig_core scan_trig_smp}]
set_input_delay {*}$scan_reference -min 0.0 [get_ports {scan_in* scan_en scan_mode scan_trig_core scan_trig_smp}]
set_output_delay {*}$scan_reference -max 20.0 [get_ports scan_out*]
set_output_delay {*}$scan_reference -min 0.0 [get_ports scan_out*]

# Sample crossing
# clk_smp and clk_core are asynchronous. Every path between them ends in a two-flop
# synchronizer or a FIFO word that a synchronized pointer qualifies, so it is bounded to one
# clk_core period, without clock latency, and has no hold check.
set_max_delay -ignore_clock_latency 6.944 -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
# The same bound for the pointers and resets that go back from clk_core to clk_smp.
set_max_delay -ignore_clock_latency 6.944 -from [get_clocks clk_core] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# Asynchronous inputs
# The resets come from the chip's reset controller at any time, so their delays only give
# the bounds below a start.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_smp 0.0 [get_ports rst_smp_n]
# The resets are asserted asynchronously and released through reset synchronizers, or
# reach the registers through their bypass in scan mode. Each is bounded to one clk_core
# period from its port and has no hold check.
set_max_delay -ignore_clock_latency 6.944 -from [get_ports {rst_core_n rst_smp_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_smp_n}]
# The capture triggers leave the test controller 20 ns after its clock edge and pass
# two-flop synchronizers in the controllers, so each is bounded to one clk_core period after
# that and has no hold check.
set_max_delay -ignore_clock_latency 26.944 -from [get_ports {scan_trig_core scan_trig_smp}]
set_false_path -hold -from [get_ports {scan_trig_core scan_trig_smp}]
