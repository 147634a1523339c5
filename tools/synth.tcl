# cierzo_chip synthesis: gatesyn tools/synth.tcl OUTPUT_DIR IO_LIBERTY [SOURCE_LIST]

set root [file normalize [file join [file dirname [info script]] ..]]
lassign $argv out io_lib source_list
set out [file normalize $out]
file mkdir $out
set_thread_count [expr {[info exists ::env(CIERZO_THREADS)] ? $::env(CIERZO_THREADS) : 8}]

# kit views
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef
read_lef $root/views/afe/cierzo_afe.lef

# The standard cells come first because the first file sets the time unit.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $io_lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
set afe_lib $root/views/afe/cierzo_afe_slow.lib
if {[file exists $afe_lib]} {
  read_liberty $afe_lib
} else {
  flow_warning "no AFE Liberty yet, cierzo_afe stays a box without timing"
}

# Pads would otherwise serve as buffers. The clock gates are only used where the RTL places them, and
# sg13g2_dfrbp_2 and sg13g2_sighold follow the platform's own list.
set_dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate* sg13g2_dllr* sg13g2_dllrq*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
# Each pair and each host FIFO stays a module of its own until the netlist is written, so that every cell's
# name starts with its instance and the layout can hold it in its pair's placement region.
set_keep_hierarchy {pair_top host_fifo}
if {$source_list ne ""} {
  set sources [split [string trim [read [open $source_list]]] "\n"]
} else {
  set sources [concat [list $root/rtl/cierzo_pkg.sv] \
    [lsort [lsearch -all -inline -not [glob $root/rtl/*.sv] */cierzo_pkg.sv]]]
}
read_slang -top cierzo_chip {*}$sources
read_sdc $root/constraints/func.sdc

# Synthesis aims 0.8 ns inside the clk_core period: placement, scan flops and the clock tree take the rest.
set_clock_uncertainty -setup 1.0 [get_clocks clk_core]

synthesize -stages $out/stages
report_results
report_cell_usage -flat
write_netlist -flat -paths $out/synth.v
