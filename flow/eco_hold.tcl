# hold and capacitance repair on the routed layout, timed on its own extraction
# Repair after global routing works on estimated wires, and the routed clock trees can still move a short path
# past its hold margin (run f15: -0.014 ns into an SRAM data pin at the fast corner), while a routed net can come
# out heavier than its estimate (run r16: a scan flop's output at 316.7 fF against its 300). The routed layout is
# extracted here and timed at each corner's capacitance factor, as the final report and sign-off do. Only if a
# corner misses the hold margin, or a core driver its capacitance limit, are hold buffers added or the driver
# sized up, placed and routed incrementally, and the layout filled again.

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

# core drivers over their capacitance limit
# The pads' board-facing pins carry the board's load, which their own delay tables range over, so they stay out.
proc heavy_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set insts {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/\S+\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} { continue }
    set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL" || $inst eq ""} { utl::error FLW 92 "no instance $name behind a capacitance violation" }
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { continue }
    lappend insts $inst
  }
  return $insts
}

# the next drive strength of the same cell
proc size_up {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem drive]} { utl::error FLW 93 "$master has no drive strength" }
  foreach larger {2 4 8 16} {
    if {$larger > $drive && [[ord::get_db] findMaster $stem$larger] ne "NULL"} {
      replace_cell [$inst getName] $stem$larger
      puts "eco hold: [$inst getName] sized up from $master to $stem$larger for its load"
      return
    }
  }
  utl::error FLW 94 "no larger cell than $master for [$inst getName]"
}

set before [extract_and_time before]
set heavy [heavy_drivers]
if {$before >= $margin && [llength $heavy] == 0} {
  puts [format "eco hold: worst hold %.3f ns meets the margin of %.3f ns, no core driver over its capacitance\
    limit, layout unchanged" $before $margin]
  puts "eco hold: done"
  exit
}

# repair
remove_fillers
set cells_before [llength [[ord::get_db_block] getInsts]]
if {[info exists ::env(FASTROUTE_TCL)]} { source $::env(FASTROUTE_TCL) }
global_route -start_incremental
foreach inst $heavy { size_up $inst }
if {$before < $margin} { repair_timing -hold -hold_margin $margin }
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
set heavy [heavy_drivers]
if {[llength $heavy] > 0} { utl::error FLW 95 "[llength $heavy] core drivers still over their capacitance limit" }
write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco hold: done"
