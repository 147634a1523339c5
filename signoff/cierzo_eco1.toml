include = ["signoff/cierzo_eco1.limits.toml", "signoff/chip.toml"]
design = "build/cierzo_eco1/design.json"
patience = 4

# The ECO's netlist is compared with the patched RTL synthesized again with the release's settings.
[files]
synth = "build/cierzo_eco1/synth.v"
def = "build/cierzo_eco1/final/cierzo.def"
gds = "build/cierzo_eco1/final/cierzo.gds"
