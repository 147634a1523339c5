include = ["signoff/cierzo_eco1.limits.toml", "signoff/chip.toml"]
design = "build/cierzo_eco1/design.json"
patience = 4

# The ECO's netlist is compared with the patched RTL synthesized again with the release's settings.
[files]
synth = "build/cierzo_eco1/synth.v"
def = "build/cierzo_eco1/final/cierzo.def"
gds = "build/cierzo_eco1/final/cierzo.gds"

# The ECO starts from the release's final layout and may only add the new cones, remove the gates that they
# leave dead, and fill around the new cells.
[frozen]
start = "build/cierzo/final/cierzo.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["FILLER_*"]
reason = "fill cells make way for the new cells and close the gaps that removed gates leave"
