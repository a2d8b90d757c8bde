# Settings of the block that every sign-off configuration of glacier_demod shares

# Time-outs at three times sign-off's own. A gatesim run gets 20 minutes for each unit of patience, and half_bin
# on the final netlist takes 1,265 s of CPU at four channels (alone, on the build of the release run at 049b350)
# and 1,500 s at five (the derivative's --release read at 049b350). At 2 it times out on less than 63% of a core,
# which two sign-off runs side by side can leave it, and at 3 on less than 42%
patience = 3

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The kit's extra DRC rules are left out, as a release run of a block this size does; with
# them the deck takes well over an hour on this die
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/glacier_demod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/glacier_demod_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/glacier_demod_capture.sdc"]

# Bit 30 of a configuration word is reserved in the interface specification and never read
[[allow]]
what = "unread_input"
names = ["cfg_data[30]"]
reason = "reserved bit of the configuration word; the interface specification has it sent as 0 and ignored"

# Scan flops and chains come in at the floorplan and scan stages, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chains are stitched by location after the first placement, so the synthesized netlist has neither"

# Resets: each is released through its domain's reset synchronizer and the controllers' own
# synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clock_ctrl_core.u_reset_sync.u_stage1", "u_clock_ctrl_core.u_reset_sync.u_stage2", "u_reset_sync_core.u_stage1", "u_reset_sync_core.u_stage2"]
modes = ["func"]
reason = "asserted asynchronously by the chip's reset controller and released through two-flop reset synchronizers on core_clk and in the core controller"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
to = ["u_clock_ctrl_smp.u_reset_sync.u_stage1", "u_clock_ctrl_smp.u_reset_sync.u_stage2", "u_reset_sync_smp.u_stage1", "u_reset_sync_smp.u_stage2"]
modes = ["func"]
reason = "asserted asynchronously by the chip's reset controller and released through two-flop reset synchronizers on smp_clk and in the sample controller"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_smp_n"]
modes = ["shift", "capture"]
reason = "with scan_mode high the reset synchronizers are bypassed and the tester drives every register's reset directly; it holds both resets inactive through shift and capture"

# Sample FIFO between clk_smp and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_crossing.g_write_sync[*].u_sync.d", "u_sample_crossing.g_read_sync[*].u_sync.d"]
reason = "the FIFO's 4-bit Gray pointers, one two-flop synchronizer a bit; a pointer changes one bit per push or pop"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_crossing.smp_run", "core_run"]
reason = "run levels of each side, held for many cycles of the other clock: smp_run rises 4 clk_smp cycles after the sample reset releases and core_run stays low for at least 258 clk_core cycles"

[[crossing]]
scheme = "qualified"
from = ["u_sample_crossing.entries"]
reason = "FIFO words, loaded one clk_smp edge before the edge that moves the write pointer; the read side selects a word only after that pointer change has passed its two-flop synchronizer, and the word's path is bounded to one clk_core period (6.944 ns)"

# INPUT_DROPS count from the front end
[[crossing]]
scheme = "synchroniser"
from = ["u_config_output.g_drops_sync[*].u_sync.d"]
reason = "the 16-bit Gray-coded drop count, one two-flop synchronizer a bit; it moves by one per dropped sample, at most once in 8 clk_smp cycles"

# Test controller inputs
[[crossing]]
scheme = "synchroniser"
from = ["scan_trig_core"]
to = ["u_clock_ctrl_core.u_trigger_sync.u_stage1"]
reason = "capture trigger from the test controller, synchronized on clk_core in the core controller"

[[crossing]]
scheme = "synchroniser"
from = ["scan_trig_smp"]
to = ["u_clock_ctrl_smp.u_trigger_sync.u_stage1"]
reason = "capture trigger from the test controller, synchronized on clk_smp in the sample controller"

[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "the test controller sets scan_mode before a test and holds it; each controller still takes it through its own two-flop synchronizer"

# scan_en needs no entry: [[inserted]] holds it at 0 in every mode, so no crossing starts
# from it, although each controller takes it through a two-flop synchronizer too

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["func", "capture"]
reason = "each scan output shows its chain's last flop, which runs on its functional clock outside shift; the tester reads scan_out only in shift"
