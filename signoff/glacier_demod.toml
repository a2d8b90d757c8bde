include = ["signoff/glacier_demod.limits.toml", "signoff/glacier_demod.block.toml"]
design = "design.json"

[files]
synth = "build/synth/glacier_demod.v"
odb = "build/final/glacier_demod.odb"
gds = "build/final/glacier_demod.gds"

# The hand-off's ports and their order along each edge are release 1.1's, from the power grid stage of the
# release 1.1 build. Release 1.5 has a smaller outline, so the pins move with it.
[frozen]
start = "signoff/glacier_demod_1_1_interface.def"
keep = ["ports", "pin_order"]
reason = "release 1.5 recovers area in a smaller strip with the same ports on the same edges in the same order, so the chip's connections to the block keep their order and only their positions along the edges move"

# Outline of release 1.5 (specification, Release 1.5 layout)
[[goal]]
figure = "die_area_um2"
max = 3000000

# Power of release 1.2 at sign-off's workload (specification, Power)
[[goal]]
figure = "power_mw"
max = 60

[[goal]]
figure = "clock_power_mw"
max = 18
