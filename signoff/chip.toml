# corners, modes, macros, ports and coverage of the chip, shared by every level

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
  "line_rxn_p1", "afe_rbias", "avdd_p0", "avss_p0", "avdd_p1", "avss_p1", "avdd_com", "avss_com"]
reason = "line, bias and analog supply pins of the AFE, joined to their pads with no digital timing"

[[timing.port]]
name = ["clk_core", "hclk", "afe_ref", "rst_n", "test_mode", "scan_en", "hi_data*", "hi_valid", "hi_start"]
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

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain leaves one clock tree for another"

# board loads on the output pads
[[timing.macro_pin]]
name = ["u_pad_irq/pad", "u_pad_led_link0/pad", "u_pad_led_link1/pad", "u_pad_ho_data0/pad", "u_pad_ho_data1/pad",
  "u_pad_ho_data2/pad", "u_pad_ho_data3/pad", "u_pad_ho_valid/pad", "u_pad_ho_start/pad", "u_pad_hi_ready/pad"]
reason = "the board's 10 pF lies above the pad Liberty's capacitance limit but inside its delay tables"

# scan, added in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops, chains and lockup latches are added after the floorplan; functional mode holds scan_en and test_mode low"

# The extra rules run on one core and take over an hour on this die; a release leaves them out too at this size.
[decks]
extra_rules = false

# coverage
[[coverage.exclude]]
module = "host_regs"
text = ["default: global_rdata"]
reason = "the configuration decoder answers global addresses above SCRATCH (0x09) with status 2 and never strobes a global read for them, so the read mux sees only the ten listed addresses"

[[coverage.exclude]]
module = "tx_timing"
text = ["since_strobe != 16'hFFFF"]
reason = "the else arm needs since_strobe at FFFF without a strobe, but at FFFF the count has reached free_limit (at most FFFE) when unlocked and lost_limit (at most FFFF) when locked, so fire is always high there"

[[coverage.exclude]]
module = "rx_interp"
text = ["fir_cut > 24'sd1048575", "fir_cut < -24'sd1048576"]
reason = "each FIR sum is five exact products of a 14-bit sample and a fixed coefficient, and the largest coefficient magnitude sum (19742, the mu^2 set) times 8192 shifted right by 8 is 631744, inside the 21-bit clamp"
