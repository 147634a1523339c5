-DFUNCTIONAL
-Wno-fatal
--top-module cierzo_tb
-y rtl
+libext+.sv
rtl/cierzo_pkg.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
views/afe/cierzo_afe_model.sv
tb/line_pkg.sv
tb/host_bfm.sv
tb/cierzo_tb.sv
rtl/cierzo_chip.sv
