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
except = []
reason = "the ECO removes the old cones' cells that drive nothing once the changed registers take the new cones, and adds one scan flop on the leaf clock net of its clock gate's registers"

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
