# read-back of one corner's SPEF, with the netlist and one mode's SDC, into the timer

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design cierzo_chip
read_spef $::env(SPEF)

# Nets without wires are left out of the SPEF: pad pins, ports and the SRAM outputs that no pass reads. Any
# other unannotated driver means a short or foreign file.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set block [ord::get_db_block]
set foreign {}
set unannotated 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name] || [string match {*unannotated*} $name]} continue
  incr unannotated
  if {[llength [get_ports -quiet $name]]} continue
  set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  if {$inst ne "NULL" && ([[$inst getMaster] isBlock] || [[$inst getMaster] isPad])} continue
  lappend foreign $name
}
if {![regexp {Found (\d+) unannotated drivers} $text -> found] || $found != $unannotated} {
  error "read-back: unreadable annotation report for $::env(SPEF)"
}
if {[llength $foreign]} {
  error "read-back: [llength $foreign] cell drivers without parasitics in $::env(SPEF), first [lindex $foreign 0]"
}
puts "read-back: SPEF [file tail $::env(SPEF)], $found drivers unannotated, each a port, pad or macro pin"

if {$::env(SDC) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  if {[llength [all_clocks]] == 0} { error "read-back: $::env(SDC) makes no clock" }
  report_checks -path_delay min_max -format end -group_path_count 1
  puts "read-back: SDC [file tail $::env(SDC)] with [llength [all_clocks]] clocks, worst setup\
    [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
}
