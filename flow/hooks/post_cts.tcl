# constraints again on the built tree, tree checks, timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port budgets follow the tree once it is built, so the SDC is read again with the flag that says so. Its
# create_clock lines drop the propagated setting, which is restored after.
set ::clock_tree_built 1
source $::env(CIERZO_SDC)
set_propagated_clock [all_clocks]

# The IHP fanout limit of 8 binds clock nets too. The tree builder can leave a small clock without a tree,
# so any clock net over the limit gets its loads split under new buffers, eight neighbours at a time.
proc net_loads {net} {
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $loads
}
set splits 0
foreach sta_net [sta::find_all_clk_nets] {
  set net [$block findNet [get_full_name $sta_net]]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set loads [net_loads $net]
  while {[llength $loads] > $::env(CTS_CLUSTER_SIZE)} {
    set group [lrange $loads 0 [expr {$::env(CTS_CLUSTER_SIZE) - 1}]]
    set loads [lrange $loads $::env(CTS_CLUSTER_SIZE) end]
    set pins [lmap iterm $group { set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    lassign [[[lindex $group 0] getInst] getLocation] x y
    insert_buffer -load_pins [get_pins $pins] -buffer_cell sg13g2_buf_4 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_split -net_name clock_split
    incr splits
    set loads [net_loads $net]
  }
}
puts "clock nets: $splits buffers added for the fanout limit"

# scan_en must reach every scan enable pin, of flops and clock gates, through a buffer tree within the
# same limit.
set scan_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set pending [list $scan_net]
set worst 0
set enables 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads [net_loads $net]
  set worst [expr {max($worst, [llength $loads])}]
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend pending [$output getNet] }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
      incr enables
    }
  }
}
set scan_pins 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL"} { incr scan_pins }
}
if {$worst > $::env(CTS_CLUSTER_SIZE)} {
  utl::error FLW 42 "scan_en: a net of its tree drives $worst loads"
}
if {$enables != $scan_pins} {
  utl::error FLW 43 "scan_en: its tree reaches $enables of $scan_pins scan enable pins"
}
puts "scan_en: $enables scan enable pins, at most $worst loads a net"

# repair at both corners on the propagated clocks
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach scene [sta::scenes] {
  puts [format "after the tree, %s: setup %.3f ns, hold %.3f ns" [$scene name] \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
