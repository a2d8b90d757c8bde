include = ["signoff/glacier_demod.limits.toml", "signoff/glacier_demod.block.toml"]
design = "design.json"

[files]
synth = "build/synth/glacier_demod.v"
odb = "build/final/glacier_demod.odb"
gds = "build/final/glacier_demod.gds"

# The hand-off's interface is that of release 1.1: its ports, pin shapes, layers and order, and its
# outline, from the power grid stage of the release 1.1 build
[frozen]
start = "signoff/glacier_demod_1_1_interface.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 changes the clock tree and register enables only; the chip integrates it in release 1.1's place"

# Power of release 1.2 at sign-off's workload (specification, Power)
[[goal]]
figure = "power_mw"
max = 60

[[goal]]
figure = "clock_power_mw"
max = 18
