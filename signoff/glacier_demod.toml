include = ["signoff/glacier_demod.limits.toml", "signoff/glacier_demod.block.toml"]
design = "design.json"

[files]
synth = "build/synth/glacier_demod.v"
odb = "build/final/glacier_demod.odb"
gds = "build/final/glacier_demod.gds"
