# hold repair on the routed layout, timed on its own extraction
# Repair after global routing works on estimated wires, and the routed clock trees can still move a short path
# past its hold margin (run f15: -0.014 ns into an SRAM data pin at the fast corner). The routed layout is
# extracted here and timed at each corner's capacitance factor, as the final report and sign-off do. Only if a
# corner misses the margin are hold buffers added, placed and routed incrementally, and the layout filled again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Sign-off's fast-corner hold came within 1 ps of the flow's extracted figure in run f14, so a small margin over
# the extraction is enough.
set margin 0.02

proc extract_and_time {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
  set spef $::env(RESULTS_DIR)/5_eco_$name.spef
  write_spef $spef
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set scale [dict get $::env(CIERZO_RC_SCALES) $corner]
    set copy $::env(RESULTS_DIR)/5_eco_${name}_$corner.spef
    exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $spef > $copy
    read_spef -corner $corner $copy
  }
  set worst {}
  foreach scene [sta::scenes] {
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    puts [format "eco hold, %s, %s: hold %.3f ns, setup %.3f ns" $name [$scene name] $hold $setup]
    lappend worst $hold
  }
  return [tcl::mathfunc::min {*}$worst]
}

set before [extract_and_time before]
if {$before >= $margin} {
  puts [format "eco hold: worst hold %.3f ns meets the margin of %.3f ns, layout unchanged" $before $margin]
  puts "eco hold: done"
  exit
}

# repair
remove_fillers
set cells_before [llength [[ord::get_db_block] getInsts]]
if {[info exists ::env(FASTROUTE_TCL)]} { source $::env(FASTROUTE_TCL) }
global_route -start_incremental
repair_timing -hold -hold_margin $margin
detailed_placement
check_placement -verbose
global_route -end_incremental
puts "eco hold: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added"

# route and fill
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} { utl::error FLW 90 "nets left unrouted after the hold repair" }

set after [extract_and_time after]
if {$after < 0.0} { utl::error FLW 91 [format "hold still %.3f ns after the repair" $after] }
write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco hold: done"
