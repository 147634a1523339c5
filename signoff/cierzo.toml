include = ["signoff/cierzo.limits.toml", "signoff/chip.toml", "signoff/crossings.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/cierzo/synth.v"
def = "build/cierzo/final/cierzo.def"
gds = "build/cierzo/final/cierzo.gds"
