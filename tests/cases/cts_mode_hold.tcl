# Bad input for the clock tree stage's mode reading: shift mode read with cts_mode_hold.sdc, whose
# hold uncertainty breaks hold on the chains, and no round of repair, so the stage must stop on the misses
dict set mode_sdcs shift tests/cases/cts_mode_hold.sdc
set mode_rounds 0
