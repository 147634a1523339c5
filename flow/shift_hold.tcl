# hold repair in shift mode, on the built tree
# Shift mode clocks every flop from the clk_core pad through the test clock muxes, and the host ports are
# timed at the pins there, so the chains' first flops and hops between trees need hold buffers that the
# functional constraints never ask for. The functional repair after global routing then sees these buffers.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach scene [sta::scenes] {
  puts [format "shift mode before repair, %s: hold %.3f ns" [$scene name] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach scene [sta::scenes] {
  puts [format "shift mode after repair, %s: hold %.3f ns, setup %.3f ns" [$scene name] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
}
write_db $::env(RESULTS_DIR)/4_cts.odb
puts "shift hold: done"
