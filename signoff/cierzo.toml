include = "signoff/cierzo.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cierzo/synth.v"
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

# ports beyond the locked budgets
[[timing.analog_port]]
name = ["line_txp_p0", "line_txn_p0", "line_rxp_p0", "line_rxn_p0", "line_txp_p1", "line_txn_p1", "line_rxp_p1",
  "line_rxn_p1", "afe_ref", "afe_rbias", "avdd_p0", "avss_p0", "avdd_p1", "avss_p1", "avdd_com", "avss_com"]
reason = "line, reference, bias and analog supply pins of the AFE, joined to their pads with no digital timing"

[[timing.port]]
name = ["clk_core", "hclk", "rst_n", "test_mode", "scan_en", "hi_data*", "hi_valid", "hi_start"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["irq", "led_link*", "ho_data*", "ho_valid", "ho_start", "hi_ready"]
load_ff = 10000

[[timing.port]]
name = ["hi_valid", "hi_start"]
modes = ["shift"]
input_ns = [2.0, 18.0]

[[timing.port]]
name = ["ho_valid", "ho_start", "hi_ready"]
modes = ["shift"]
output_ns = [0.0, 20.0]

# The layout was made with the flow's copies of the kit's views, which add the bond pad cell that the pad ring
# places over each pad.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]
