include = "signoff/cierzo.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cierzo/synth/cierzo.v"
def = "build/cierzo/final/cierzo.def"
gds = "build/cierzo/final/cierzo.gds"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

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
