# Bad input for the clock tree stage's mode reading: shift mode with 0.35 ns of hold uncertainty on clk_scan
source constraints/glacier_demod_shift.sdc
set_clock_uncertainty -hold 0.35 [get_clocks clk_scan]
