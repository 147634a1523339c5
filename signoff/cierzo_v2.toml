include = ["signoff/cierzo_v2.limits.toml", "signoff/chip.toml", "signoff/cierzo_v2.crossings.toml"]
design = "build/cierzo_v2/design.json"
patience = 4

[files]
synth = "build/cierzo_v2/synth.v"
def = "build/cierzo_v2/final/cierzo.def"
gds = "build/cierzo_v2/final/cierzo.gds"

# The locked pass-length goal reads the workload's run, where only echo and precoder passes run; the training's
# DFE pass is held to the same 64 cycles over every run.
[[goal]]
figure = "bench_max_pass_cycles"
max = 64
