# Flow settings for glacier_demod, by stage

# The four-channel block and its five-channel derivative, each from its own design file
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "glacier_demod"}]
set channels [expr {[info exists ::env(CHANNELS)] ? $::env(CHANNELS) : 4}]
set configurations {glacier_demod {4 {}} glacier_demod_5ch {5 GLACIER_DEMOD_5CH}}
if {![dict exists $configurations $design] || [lindex [dict get $configurations $design] 0] != $channels} {
  puts "FLOW FAIL: no configuration $design with CHANNELS = $channels"
  exit 1
}
set rtl_defines [lindex [dict get $configurations $design] 1]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set ring_master RM_IHPSG13_1P_256x64_c2_bm_bist
set bank_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_lefs [list $sram_dir/lef/$ring_master.lef $sram_dir/lef/$bank_master.lef]
set corner_names {slow fast}
dict set corner_libs slow [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${ring_master}_slow_1p08V_125C.lib \
  $sram_dir/lib/${bank_master}_slow_1p08V_125C.lib]
dict set corner_libs fast [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${ring_master}_fast_1p32V_m55C.lib \
  $sram_dir/lib/${bank_master}_fast_1p32V_m55C.lib]
set flow_sdc constraints/glacier_demod_flow.sdc

# Cells kept out of mapping, sizing and repair. The clock gates come in only through
# the RTL wrappers and the synthesis clock-gating step, delay cells only through hold repair.
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
  sg13g2_decap_* sg13g2_fill_* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_IOPad*
}

# Synthesis
set synth_period_ps 6944
set synth_abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set synth_driver_cell sg13g2_buf_4
set synth_load_ff 6.0
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_min_flops 8
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# TopMetal1 straps, the block's supply pins; the floorplan's rows follow their pitch
set strap_tm1_width 2.2
set strap_tm1_pitch 75.6
set strap_tm1_offset 13.6

# Floorplan
set target_utilization 0.53
set die_aspect 4.0
# Core margins on the track grid: sites are 0.48 wide and rows 3.78 (nine 0.42 tracks) high
set core_margin_x 10.08
set core_margin_y 11.34
set row_height 3.78
set site_width 0.48
set manufacturing_grid 0.005
set channel_width 30.0
# Keep-out around each macro: across the pin edge a few rows, sideways half a channel, so the
# channels hold no rows and no cells
set macro_halo_x 15.0
set macro_halo_y 5.0
# A row segment narrower than a TopMetal1 pitch plus a strap could miss the straps of one
# net and leave its rails open, so none is made (this also keeps out rows under 14 um)
set min_row_width [expr {$strap_tm1_pitch + $strap_tm1_width}]
set track_pitch_x 0.48
set track_pitch_y 0.42
# Signal routing from Metal2 to Metal5; Metal1 holds the cells' pins and the rails
set signal_layers {Metal2 Metal5}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_min_distance 1.92
# Release 1.5 lays the four-channel block out in a smaller strip: a 3,462.24 x 865.62 um die
# (3,442.08 x 842.94 um core, 223 rows), under the 3,000,000 um2 goal (specification, Release 1.5
# layout). The derivative keeps the outline of its RTL freeze, a 3,931.20 x 982.80 um die (3,911.04 x
# 960.12 um core, 254 rows), which its die area limit holds (specification, Outline at five channels).
set core_size [expr {$channels == 4 ? {3442.08 842.94} : {3911.04 960.12}}]
# Release 1.9's netlist fills the frozen outlines to about 66% (spares included) and 56% at the
# floorplan (specification, Release 1.5 layout and Outline at five channels)
set floorplan_utilization [expr {$channels == 4 ? 0.66 : 0.56}]

# Macro slots: column (0 = A from the west) and row (north, south or the central band).
# The burst state moves into the central band of column A when the fourth column does
# not fit. With five rings the fifth ring takes column D's south row, under the burst state.
proc macro_slots {channels} {
  set slots {}
  for {set ring 0} {$ring < $channels && $ring < 4} {incr ring} {
    dict set slots "g_ring\[$ring\].u_ring.u_macro" [list [expr {$ring / 2}] [expr {$ring % 2 ? "south" : "north"}]]
  }
  dict set slots u_bank_0.u_macro {2 north}
  dict set slots u_bank_1.u_macro {2 south}
  if {$channels == 5} {
    dict set slots "g_ring\[4\].u_ring.u_macro" {3 south}
  }
  dict set slots u_burst_state.u_macro {3 north}
  return $slots
}
set row_orientation {north R0 south MX band R0}
# The fifth ring sits two columns east of the replay unit, which pulled its read register, left free,
# into column C, with only 0.05 ns left on the macro's 5.5 ns read. A fence of a few rows along the
# pin edge holds that register at its macro, and the path on to the replay's lane register has
# 2.6 ns to cross the columns. Six rows: in five, the 64 flops under their pins stayed above the
# density target (the region's overflow held at about 0.15), and once the design's wirelength had
# grown by a fifth the global placer took that for a divergence and stopped.
set ring_fence_rings [expr {$channels == 5 ? {4} : {}}]
set ring_fence_rows 6
# The output unit's INPUT_DROPS synchronizers lie at the east end of the derivative's strip, and the
# placer, left free, took the front end's drop counter with them, 1.3 mm east of every other clk_smp
# register. The counter is fenced in a few rows under the samples' pins instead (width in um, rows), so
# that the long wire lies on the crossing, which its maximum delay times, and not in the clk_smp tree.
set drop_counter_fence [expr {$channels == 5 ? {240.0 4} : {}}]

# Pins by edge
set west_pins {clk_core clk_smp clk_scan rst_core_n rst_smp_n scan_mode scan_en scan_in* scan_out* scan_trig_core scan_trig_smp}
set north_pins {smp_*}
set south_pins {cfg_* sym_*}
# Width of the samples' pin group, centred on the A-B channel
set north_pin_span 80.0
# Since release 1.2 the four-channel pins stay where release 1.1 has them. Empty: the pin placer
# places them, as for the five-channel derivative.
set pin_start_def [expr {$design eq "glacier_demod" ? "signoff/glacier_demod_1_1_interface.def" : ""}]

# Power grid
# Supply pins by pattern; an SRAM's VDDARRAY! joins VDD
set supply_connections {
  VDD {^VDD$} power
  VDD {^VDD!$} {}
  VDD {^VDDARRAY!$} {}
  VSS {^VSS!?$} ground
}
set rail_width 0.44
# Metal5 straps run along the middle of a row. Wider than 1.2 um they come too close to the
# rails' stacks up to TopMetal1, and pdngen fails to connect the rails (PDN-0179). The pitch
# is a multiple of two rows.
set strap_m5_width 1.2
set strap_m5_pitch 60.48
set strap_m5_vss_row 4
set strap_m5_vdd_row 12
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 10.0
set sram_grid_halo 2.0

# Scan
set scan_chain_count 8
set scan_excluded {u_clock_ctrl_core.* u_clock_ctrl_smp.* *.u_stage1 *.u_stage2}
set scan_flop_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_balance 0.10
# Registers that start a crossing (sign-off configuration, crossings) end no chain
set scan_end_excluded {u_sample_crossing.entries* u_sample_crossing.smp_run* core_run* *.u_sync.d*}

# Placement
# The smaller strip of release 1.5 leaves the placer less room: its cells, with their padding, fill
# about 63% of the row area, so the density target is raised for it
set place_density [expr {$channels == 4 ? 0.70 : 0.62}]
set place_pad_global 1
set place_pad_detail 0
set scan_place_overflow 0.3
# Runs of rebuffer cells that setup repair leaves at placement and after the clock tree are taken out
set remove_rebuffer_chains 1

# Spare cells
# Islands of spare gates and flops for metal-only ECOs, fixed after global placement over the whole
# standard-cell area, so that every point of it lies within spare_reach of an island. The mix, master
# and count, is derived in the specification (Release 1.5 layout, Spare cells). Every input is tied low
# through tie cells of at most spare_tie_fanout loads, and the outputs stay open. The five-channel
# derivative has none.
set spare_mix [expr {$design eq "glacier_demod" ? {
  sg13g2_nand2_1 3 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_o21ai_1 2 sg13g2_a21oi_1 2 sg13g2_xnor2_1 2
  sg13g2_xor2_1 1 sg13g2_a22oi_1 1 sg13g2_nor2b_1 1 sg13g2_nand3_1 1 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1
  sg13g2_antennanp 2 sg13g2_sdfrbpq_1 2
} : {}}]
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8
set spare_reach 150.0
set spare_pitch {210.0 190.0}
set spare_island_rows 3

# Clock trees
# Every clock net obeys the kit's fanout limit of 8: a leaf driver takes at most eight registers,
# and each gate copy or leaf buffer hangs below its tap through group buffers of eight. The tree
# builder's settings serve only when clock_trunk is 0.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_cluster_size 8
set cts_cluster_diameter 60
# Our own leaves: a cluster spans at most this (half perimeter, um), ungated and gated
set cts_cluster_span 150.0
set cts_gated_cluster_span 400.0
set cts_macro_cluster_diameter 200
set cts_buffer_distance 100
# Trunks: for clk_core a feed from the controller to the middle of the strip, then a balanced
# binary tree to eight branch ends; for clk_smp a feed to the middle of its registers and two
# branches. Each branch end drives at most tap_fanout taps of about tap_size registers. Set
# clock_trunk to 0 for the tree builder's own tree.
set clock_trunk 1
set trunk_buffer sg13g2_buf_16
# A tap drives at most eight group buffers or cluster drivers near it. At four channels it is a
# buf_8, which has half a buf_16's internal energy and input: on the clock tree stage of 6f9906b's
# placement (typical corner, placement parasitics) the 74 taps alone took 0.41 mW less, and the
# latest clk_core register moved 0.01 ns later. The derivative keeps the buf_16 (below).
set tap_buffer [expr {$channels == 4 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
# The clk_core feed is cut into the fewest equal steps of at most trunk_feed_reach. Routed on
# Metal4 and Metal5 at double width, a buf_16 step of 606 um took 22 ps of wire at the slow corner
# (release run of fc2a8fe), and wire delay grows with the square of the length, so two steps of about
# 910 um are about 0.13 ns faster than three, and still end with a slew near 0.1 ns. With the
# controller anywhere along the west edge the feed runs 1,800 to 1,860 um, well inside two reaches,
# so its step count no longer depends on where the placer puts the mux. The clk_smp remote feed
# keeps a buffer every trunk_feed_step.
set trunk_feed_reach 1000.0
set trunk_feed_step 900.0
set trunk_levels 3
set trunk_ndr_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set trunk_route_layers {Metal4 Metal5}
set tap_size 140
set tap_fanout 8
# Leaf drivers take at most eight register clock pins and their wire (about 37 fF for a cluster of
# median size), which a buf_4 drives within the clock slew limit. Group buffers drive eight leaf drivers spread over a tap.
set leaf_buffer sg13g2_buf_4
# Behind a gate copy a buf_8: those leaves switch only while their gate is open, and the gate copy
# with a buf_4 made the gated registers the latest of clk_core
set gated_leaf_buffer sg13g2_buf_8
# A cluster spread wider than this (half perimeter, um), along an SRAM's pin row say, adds up to
# 60 fF of wire and gets a buf_8
set leaf_long_span 200.0
set long_leaf_buffer sg13g2_buf_8
# Group buffers drive eight leaf drivers or gate copies spread over a tap, in every cycle. At four
# channels they are buf_4: on the clock tree stage of 6f9906b's placement (typical corner, placement
# parasitics) the 275 group buffers took 0.81 mW less with buf_4 (1.47 mW less with the buf_8 taps
# above), and the latest clk_core register moved 0.11 ns later (2.65 to 2.76 ns in that reading,
# with no derate; the sign-off reading of release 1.9 was 2.484 ns against the 2.7 ns limit). The
# derivative's release 1.4 insertion was 2.588 ns, too close to the limit for that step, so its
# group buffers stay buf_8 and its taps buf_16.
set group_buffer [expr {$channels == 4 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
# clk_smp registers farther than this from the middle of the domain, the output unit's drop
# counter synchronizers in the east, get a feed of their own
set smp_reach 800.0
# An early tap gets one balance buffer for every balance_step that it arrives early
set balance_buffer sg13g2_buf_8
set balance_step 0.12
set macro_early_allowance 0.02
# Timing repair after the tree. Only this cell serves as a hold delay cell.
set hold_delay_cell sg13g2_dlygate4sd3_1
# Hold at the input ports, smallest first. Delay at the fast and the slow corner (6 fF, 50 ps edge):
# 0.06 and 0.11 ns, 0.10 and 0.23, 0.14 and 0.30, 0.27 and 0.60. The port misses are tens of ps,
# and hold_delay_cell alone cost the input path cfg_data[29] to channel_sf[0] 0.63 ns of setup at
# the slow corner in release 1.2.
set port_hold_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# Sign-off read setup about 0.4 ns worse than placement parasitics after the tree (its own
# extraction at maximum RC), so setup is repaired with that margin
set setup_margin 0.4
set hold_margin 0.05
set route_setup_margin 0.2
set repair_tns_percent 100
set repair_max_utilization 85
# Sign-off's modes, read after the repair: rounds of hold delay cells, and the setup slack that
# a delay cell must leave in the flow's own reading
set mode_rounds 3
set mode_setup_floor 0.1

# Global routing: capacity taken off each layer. Metal2 keeps most of its tracks for pin
# access, because a crowded Metal2 slows detailed routing most.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5

# Detailed routing and fill. Decap cells break Metal1 spacing in this kit, so only fill cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iteration 64
set antenna_route_rounds 3
# ECO rounds, each routed and read against the limits again, before the stage gives up
set eco_rounds 3
# Hold slack in sign-off's modes under this floor is mended in the ECO stage as a miss would be. Both
# configurations keep the clock uncertainty's worth (50 ps): the derivative's first full pass ended at
# +0.042 ns, and release 1.3 at +0.033 ns.
set eco_mode_hold_floor 0.05

# Hand-off views
set corner_libs_typ [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${ring_master}_typ_1p20V_25C.lib \
  $sram_dir/lib/${bank_master}_typ_1p20V_25C.lib]
set mode_sdcs {
  func constraints/glacier_demod_func.sdc
  shift constraints/glacier_demod_shift.sdc
  capture constraints/glacier_demod_capture.sdc
}
