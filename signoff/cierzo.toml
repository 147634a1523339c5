include = "signoff/cierzo.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cierzo/synth/cierzo.v"
def = "build/cierzo/final/cierzo.def"
gds = "build/cierzo/final/cierzo.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "cierzo_afe"
lef = "views/afe/cierzo_afe.lef"
lib = { slow = "views/afe/cierzo_afe_slow.lib", typical = "views/afe/cierzo_afe_typ.lib", fast = "views/afe/cierzo_afe_fast.lib" }
model = ["tb/line_pkg.sv", "views/afe/cierzo_afe_model.sv"]
