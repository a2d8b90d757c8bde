# Glacier-DEMOD five-channel derivative: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 66000                      # twice the planned 33,000 placed cells: the 32,000 of four channels and a fifth channel's state

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# Clocks keep their own period in every mode: in shift the registers see clk_scan
# through the controllers, while clk_core and clk_smp still run the controllers.
[[timing.clock]]
name = ["clk_core*"]
modes = ["func", "shift", "capture"]
period_ns = 6.944
uncertainty_ns = [0.05, 0.2083]    # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["clk_smp*"]
modes = ["func", "shift", "capture"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.4688]

[[timing.clock]]
name = ["clk_scan*"]
modes = ["func", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Drivers and loads of the neighbouring blocks
[[timing.port]]
name = ["clk_core", "clk_smp", "clk_scan"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Channelizer, north edge
[[timing.port]]
name = ["smp_*"]
modes = ["func", "capture"]
input_ns = [0.0, 7.0]

# Packet processor, south edge: its launch and capture hold for both streams
[[timing.port]]
name = ["cfg_*", "sym_*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 2.8]

# Test controller, west end
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# In shift every port moves with the test controller's clock
[[timing.port]]
name = ["smp_*", "cfg_*", "sym_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Throughput: a 512-point transform, fill included
[[goal]]
figure = "bench_fft512_cycles"
max = 2900

[[goal]]
figure = "engine_load_pct"
value = "bench_engine_load_pct"

# Outline at the RTL freeze: 3,931.20 x 982.80 um, the 4:1 strip that 53% utilization gave
[[goal]]
figure = "die_area_um2"
max = 3865000
