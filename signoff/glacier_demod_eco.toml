# Release 1.1: the half-bin rounding change, a functional ECO on the routed release 1.0 database
include = ["signoff/glacier_demod.limits.toml", "signoff/glacier_demod.block.toml"]
design = "build/eco_half_bin_rounding/design.json"

[files]
synth = "build/eco_half_bin_rounding/synth/glacier_demod.v"
odb = "build/eco_half_bin_rounding/final/glacier_demod.odb"
gds = "build/eco_half_bin_rounding/final/glacier_demod.gds"

[frozen]
start = "build/final/glacier_demod.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_129947_", "_130063_", "_130066_", "_130072_", "_130074_", "_130078_", "_130080_", "_130082_", "_130084_",
  "_130088_", "_130090_", "_130092_", "_130094_", "_130099_", "_130101_", "_130103_", "_130108_", "_130110_",
  "_130112_", "_130114_", "_130116_", "_130118_", "_130120_", "_130122_", "_130123_", "_130125_", "_130127_",
  "_130128_", "_130130_", "_130132_", "_130134_", "_130136_", "_130138_", "_130140_", "_130142_", "_130143_",
  "_130148_", "_130151_", "_130153_", "_130155_", "_130157_", "_130163_", "_130168_", "_130172_", "_130173_",
  "_130175_", "_130182_", "_130184_", "_130186_", "_130187_", "_130201_", "_130203_", "_130205_", "_130207_",
  "_130209_", "_130211_", "_130213_", "_130214_", "_130215_", "_130217_", "_130224_", "_130227_", "_130228_",
  "_130231_", "_130235_", "_130236_", "_130238_", "_130244_", "_130247_", "_130250_", "_130252_", "_130254_",
  "_130255_", "_130257_", "_130260_", "_130262_", "_130264_", "_130267_", "_130269_", "_130271_", "_130273_",
  "_130275_", "_130277_", "_130283_", "_130286_", "_130288_", "_130289_", "_130291_", "_130292_", "_130294_",
  "_218413_", "_218414_", "_218416_", "_218417_", "_218418_", "u_preamble_search.down_right_larger$_DFFE_PP_"]
reason = "the ECO removes the 95 cells of the old cones that drive nothing once pair_value takes its new cones (flow/functional_eco.tcl, cells.rpt), and adds one scan flop, the registered neighbour comparison, on the leaf clock net of another register of the search"

# Bounds from the ECO plan (specification, Functional ECOs)
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 800
