# A functional ECO on a routed database: new cones in, dead gates out, only the new cells placed, only the
# changed nets routed again

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)

# timing at each corner on the flow's own extraction
proc extract_and_time {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
  set spef $::env(RESULTS_DIR)/6_final.spef
  write_spef $spef
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set scale [dict get $::env(CIERZO_RC_SCALES) $corner]
    set copy $::env(RESULTS_DIR)/6_final_$corner.spef
    exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $spef > $copy
    read_spef -corner $corner $copy
  }
  set worst {}
  foreach scene [sta::scenes] {
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    puts [format "eco timing, %s: setup %.3f ns, hold %.3f ns" [$scene name] $setup $hold]
    lappend worst $setup $hold
  }
  return [tcl::mathfunc::min {*}$worst]
}

# pins of new cells over their slew or capacitance limit, from the timer's list of violators
proc new_electrical_violations {} {
  set new_names [dict create]
  foreach inst $::new_insts { dict set new_names [string map {\\ {}} [$inst getName]] 1 }
  set report $::env(REPORTS_DIR)/eco_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set count 0
  foreach line [split [read $file] "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    set pin [lindex [split [string trim $line]] 0]
    if {[dict exists $new_names [string range $pin 0 [expr {[string last / $pin] - 1}]]]} { incr count }
  }
  close $file
  return $count
}

# fill cells out, with their places kept for the ones that no new cell needs
set fillers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
}
puts "eco: [llength $fillers] fill cells taken out"
set start_names [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# edits from the two netlists
set new_insts {}
set new_flops {}
set touched_nets {}
set old_root_nets {}
set deferred {}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# Each pin tied by the change gets a tie cell of its own, placed at that pin.
set tie_insts {}

proc eco_tie_net {value} {
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set count [llength $::tie_insts]
  set inst [odb::dbInst_create $::block [$::db findMaster $master] "${::prefix}_tie_${value}_$count"]
  lappend ::new_insts $inst
  lappend ::tie_insts $inst
  set net [eco_net "${::prefix}_tie_net_${value}_$count"]
  [$inst findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
  return $net
}

proc eco_gate {name master} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} { utl::error FLW 200 "eco: $name of $master can't be made" }
  lappend ::new_insts $inst
}

proc eco_flop {name master} {
  eco_gate $name $master
  lappend ::new_flops [$::block findInst $name]
}

# a source is 'net NAME', 'pin INSTANCE PIN' (the net on an old pin) or 'tie VALUE'
proc eco_source {kind args} {
  switch $kind {
    net { return [eco_net [lindex $args 0]] }
    tie { return [eco_tie_net [lindex $args 0]] }
    pin {
      lassign $args name pin
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} { utl::error FLW 201 "eco: no instance $name" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { utl::error FLW 202 "eco: $name has no pin $pin" }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "${::prefix}_net_[string map {/ _ . _ [ _ ] _ $ _} $name]_$pin"]
        $iterm connect $net
      }
      return $net
    }
  }
  utl::error FLW 203 "eco: unknown source $kind"
}

proc eco_connect {name pin kind args} {
  set iterm [[$::block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 204 "eco: $name has no pin $pin" }
  set net [eco_source $kind {*}$args]
  $iterm connect $net
  dict set ::touched_nets [$net getName] 1
}

proc eco_root {name pin kind args} {
  set inst [$::block findInst $name]
  set iterm [$inst findITerm $pin]
  if {$kind eq "sibling"} {
    lappend ::deferred [list $inst $pin [lindex $args 0]]
    return
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::old_root_nets $old
    dict set ::touched_nets [$old getName] 1
  }
  eco_connect $name $pin $kind {*}$args
}

proc eco_remove_flop {name} {
  lappend ::removed_flops $name
}

set removed_flops {}
source $::env(ECO_EDITS)
puts "eco: [llength $new_insts] cells and [llength $new_flops] flops made"

# first places: the mean of the old cells that each new cell's nets reach, new cells followed three times
proc centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [string match *_tie_net_* [$net getName]]} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} continue
      lassign [$peer getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach inst $tie_insts {
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {![$load isPlaced]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [$load getLocation] x y }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    break
  }
}

for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set place [centre $inst]
    if {$place eq {}} continue
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} { utl::error FLW 205 "eco: [$inst getName] has no placed neighbour" }
}

# clock, reset and scan enable of new flops from the nearest old flop on the same signal
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc nearest {inst candidates} {
  set best "NULL"
  foreach candidate $candidates {
    if {$best eq "NULL" || [distance $inst $candidate] < [distance $inst $best]} { set best $candidate }
  }
  return $best
}

# Liberty's fanout limit of 8 binds the clock, reset and scan enable trees too, so a new flop takes the
# nearest old flop's net that still has room.
set fanout_limit 8

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}

proc join_nearest {inst pin candidates} {
  set order [lsort -integer -index 0 [lmap candidate $candidates { list [distance $inst $candidate] $candidate }]]
  foreach item $order {
    set net [[[lindex $item 1] findITerm $pin] getNet]
    if {$net ne "NULL" && [loads $net] < $::fanout_limit} {
      [$inst findITerm $pin] connect $net
      dict set ::touched_nets [$net getName] 1
      return
    }
  }
  # A reset or scan enable net without room takes the load all the same, and the fanout repair below gives
  # it a buffer. A clock net never does, since that would change the clock tree.
  if {$pin ne "CLK" && ![string match GATE* $pin] && [llength $order] > 0} {
    set net [[[lindex $order 0 1] findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    dict set ::touched_nets [$net getName] 1
    return
  }
  utl::error FLW 209 "eco: no net with room for [$inst getName]/$pin among [llength $candidates] old flops"
}

foreach item $deferred {
  lassign $item inst pin names
  join_nearest $inst $pin [lmap name $names { $block findInst $name }]
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
    lappend scan_flops $inst
  }
}
foreach flop $new_flops {
  join_nearest $flop SCE $scan_flops
}

# scan: new flops at the end of the nearest chain, a lockup latch where the clock tree changes
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *clk_mux* [$inst getName]]} { return [$inst getName] }
    if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|clkbuf|clkinv)} $master]} {
      set net [[$inst findITerm [expr {[string match *gcp* $master] ? "CLK" : "A"}]] getNet]
    } else {
      return [$inst getName]
    }
  }
  return [$net getName]
}

proc chain_end {chain} {
  set mux [$::block findInst "u_core.g_scan_out\[$chain\].u_scan_mux.u_mux"]
  set net [[$mux findITerm A1] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set inst [[$net getFirstOutput] getInst]
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} { return [list $mux $inst] }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 206 "eco: no flop found behind the scan-out mux of chain $chain"
}

# A lockup latch opens on the clock of the flop before it, taken from the nearest leaf net of the same tree
# that still has room.
proc lockup_clock {previous} {
  set net [[$previous findITerm CLK] getNet]
  if {[loads $net] < $::fanout_limit} { return $net }
  set root [clock_root [$previous findITerm CLK]]
  set order [lsort -integer -index 0 [lmap flop $::scan_flops { list [distance $previous $flop] $flop }]]
  foreach item [lrange $order 0 400] {
    set iterm [[lindex $item 1] findITerm CLK]
    set candidate [$iterm getNet]
    if {$candidate ne "NULL" && [loads $candidate] < $::fanout_limit && [clock_root $iterm] eq $root} {
      return $candidate
    }
  }
  utl::error FLW 212 "eco: no clock net of [$previous getName]'s tree with room for a lockup latch"
}

set lockup_names {}
if {[llength $new_flops] > 0} {
  set best {}
  for {set chain 0} {$chain < 4} {incr chain} {
    lassign [chain_end $chain] mux last
    set cost [distance $last [lindex $new_flops 0]]
    if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $chain $mux $last] }
  }
  lassign $best cost chain mux last
  set ordered {}
  set remaining $new_flops
  set at $last
  while {[llength $remaining] > 0} {
    set next [nearest $at $remaining]
    lappend ordered $next
    set remaining [lsearch -all -inline -not -exact $remaining $next]
    set at $next
  }
  set ordered [lsort -command {apply {{a b} {
    string compare [clock_root [$a findITerm CLK]] [clock_root [$b findITerm CLK]]
  }}} $ordered]
  set lockups 0
  set previous $last
  foreach flop $ordered {
    set data [[$previous findITerm Q] getNet]
    if {[clock_root [$previous findITerm CLK]] ne [clock_root [$flop findITerm CLK]]} {
      set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_${prefix}_$lockups"]
      lappend lockup_names [$latch getName]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_${prefix}_tie_$lockups"]
      set high [odb::dbNet_create $block "scan_lockup_${prefix}_high_$lockups"]
      set latched [odb::dbNet_create $block "scan_lockup_${prefix}_q_$lockups"]
      [$latch findITerm D] connect $data
      [$latch findITerm GATE_N] connect [lockup_clock $previous]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm Q] connect $latched
      # The latch sits by the flop whose clock it takes, so its clock wire stays short.
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$previous getLocation]
        $cell setPlacementStatus PLACED
        lappend new_insts $cell
      }
      dict set touched_nets [[[$previous findITerm CLK] getNet] getName] 1
      set data $latched
      incr lockups
    }
    [$flop findITerm SCD] connect $data
    dict set touched_nets [$data getName] 1
    set previous $flop
  }
  set tail [[$mux findITerm A1] getNet]
  [$mux findITerm A1] disconnect
  [$mux findITerm A1] connect [[$previous findITerm Q] getNet]
  dict set touched_nets [$tail getName] 1
  dict set touched_nets [[[$previous findITerm Q] getNet] getName] 1
  lappend old_root_nets $tail
  puts "eco: [llength $ordered] new flops at the end of scan chain $chain after [$last getName], $lockups lockup latches"
}
# registers that the change removes
# The scan chain closes over each one: what took its Q as scan data takes its own scan data instead. Its
# data cone and the gates that read it go with the dead gates below.
proc scan_input {iterm} {
  set peer [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  return [expr {([string match sg13g2_sdfrbp* [[$peer getMaster] getName]] && $pin eq "SCD") ||
                ([string match *scan_lockup* [$peer getName]] && $pin eq "D")}]
}

# a pin that reaches scan data through buffers alone, as hold repair leaves them
proc scan_path {iterm depth} {
  if {[scan_input $iterm]} { return 1 }
  set peer [$iterm getInst]
  if {$depth > 8 || ![regexp {^sg13g2_(buf|dlygate)} [[$peer getMaster] getName]]} { return 0 }
  set output [[$peer findITerm X] getNet]
  if {$output eq "NULL"} { return 0 }
  foreach load [$output getITerms] {
    if {![$load isOutputSignal] && [scan_path $load [expr {$depth + 1}]]} { return 1 }
  }
  return 0
}

set removed_nets {}
foreach name $removed_flops {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 210 "eco: no register $name to remove" }
  set scan_in [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[scan_path $iterm 0]} {
        $iterm disconnect
        $iterm connect $scan_in
        dict set touched_nets [$scan_in getName] 1
      }
    }
    dict set touched_nets [$output getName] 1
    lappend removed_nets [$output getName]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D CLK}} {
      lappend old_root_nets $net
      dict set touched_nets [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
if {[llength $removed_flops] > 0} {
  puts "eco: [llength $removed_flops] registers removed, their scan chains closed over them"
}
lappend old_root_nets {*}[lmap name $removed_nets { $block findNet $name }]

# dead gates
# Each old net that a root left is followed back: a gate whose outputs then drive nothing goes, and so on
# through its inputs. Registers, macros and pads are never removed.
set swept {}
set queue [lmap net $old_root_nets { $net getName }]
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set driver "NULL"
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0} continue
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  if {[regexp {^sg13g2_(s?dfrbp|dl|s?lgcp|IOPad)|^RM_IHPSG13|^cierzo_afe} [[$driver getMaster] getName]]} continue
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal]} { set busy 1 }
      }
    }
  }
  if {$busy} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
  }
  lappend swept [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set touched_nets $input 1
    lappend queue $input
  }
}
puts "eco: [llength $swept] dead cells removed"
foreach name $removed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    utl::error FLW 211 "eco: the removed register on $name still has [llength [$net getITerms]] loads"
  }
}
set report [open $::env(ECO_REPORT_DIR)/swept.txt w]
puts $report [join [lsort $swept] "\n"]
close $report
set report [open $::env(ECO_REPORT_DIR)/lockups.txt w]
puts $report [join $lockup_names "\n"]
close $report

# Old nets that the new cones load past the fanout limit hand their new loads, and as many old ones as the
# limit asks, to a buffer beside them.
set buffers 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [string match ${prefix}_* $name] || [loads $net] <= $fanout_limit} continue
  set moved {}
  set kept {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[lsearch -exact $new_insts [$iterm getInst]] >= 0} { lappend moved $iterm } else { lappend kept $iterm }
  }
  while {[llength $kept] + 1 > $fanout_limit} {
    lappend moved [lindex $kept end]
    set kept [lrange $kept 0 end-1]
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "${prefix}_fanout_$buffers"]
  set output [odb::dbNet_create $block "${prefix}_fanout_net_$buffers"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  lappend new_insts $buffer
  set place [centre $buffer]
  if {$place eq {}} { set place [[[$net getFirstOutput] getInst] getLocation] }
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  dict set touched_nets [$output getName] 1
  incr buffers
}

# New nets past the limit, as synthesis leaves them, take a buffer for each group of nearby loads.
proc load_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}

foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![string match ${prefix}_* $name] || [loads $net] <= $fanout_limit} continue
  while {[loads $net] > $fanout_limit} {
    set placed {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend placed [list {*}[load_place $iterm] $iterm]
    }
    set placed [lsort -integer -index 1 [lsort -integer -index 0 $placed]]
    set groups {}
    for {set first 0} {$first < [llength $placed]} {incr first $fanout_limit} {
      lappend groups [lrange $placed $first [expr {$first + $fanout_limit - 1}]]
    }
    foreach group $groups {
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "${prefix}_fanout_$buffers"]
      set output [odb::dbNet_create $block "${prefix}_fanout_net_$buffers"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item x y iterm
        $iterm disconnect
        $iterm connect $output
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend new_insts $buffer
      dict set touched_nets [$output getName] 1
      incr buffers
    }
  }
}
puts "eco: $buffers buffers where new loads passed the fanout limit"
global_connect

# Only the new cells move. The placer and the repair still shifted a few held cells by a site (three in ECO
# 2's layout with the restart mends), so each held cell that stands elsewhere than in the start database goes
# back to its place and the new cells give way.
proc restore_held {held} {
  set moved 0
  foreach inst $held {
    if {![dict exists $::start_places [$inst getName]]} continue
    lassign [dict get $::start_places [$inst getName]] place orient
    if {[$inst getLocation] ne $place || [$inst getOrient] ne $orient} {
      $inst setPlacementStatus PLACED
      $inst setOrient $orient
      $inst setLocation {*}$place
      $inst setPlacementStatus LOCKED
      incr moved
    }
  }
  return $moved
}

proc place_new_cells {held} {
  foreach inst $held { $inst setPlacementStatus LOCKED }
  set moved [restore_held $held]
  for {set round 0} {$round < 3} {incr round} {
    if {$moved > 0} { puts "eco: $moved held cells stood away from their start places, put back" }
    detailed_placement
    set moved [restore_held $held]
    if {$moved == 0} break
  }
  if {$moved > 0} { utl::error FLW 213 "eco: the placer still moves $moved held cells" }
  foreach inst $held { $inst setPlacementStatus PLACED }
}

set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend held $inst }
}
place_new_cells $held
check_placement -verbose

# changed nets lose their wires and are routed again
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

# fill: the old fill cells where no new cell stands, then the gaps
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}
# The new cells are those of the edits, the buffers and whatever the antenna repair added.
set boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} { lappend boxes [$inst getBBox] }
}
set kept 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set cell [$db findMaster $master]
  set x1 [expr {$x + [$cell getWidth]}]
  set y1 [expr {$y + [$cell getHeight]}]
  set free 1
  foreach box $boxes {
    if {[overlaps $box $x $y $x1 $y1]} { set free 0; break }
  }
  if {!$free} continue
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept
}
puts "eco: [llength $fillers] fill cells before, $kept kept in place"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} { utl::error FLW 207 "eco: nets left unrouted" }


# Repair, only where timing is missed or a pin of a new cell is over its slew or capacitance limit, may size
# and buffer the new cells and their nets alone: every old cell and every net without a new cell is held. A
# new register's net that spans its copied cone can pass the capacitance limit with the fanout buffers alone.
set eco_slack [extract_and_time]
set eco_electrical [new_electrical_violations]
puts "eco: $eco_electrical pins of new cells over their slew or capacitance limit"
if {$eco_slack < 0.0 || $eco_electrical > 0} {
  set new_names [lmap inst $new_insts { $inst getName }]
  set new_dict [dict create]
  foreach name $new_names { dict set new_dict $name 1 }
  set touch_held [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $new_dict [$inst getName]]} {
      set_dont_touch [$inst getName]
      dict set touch_held [$inst getName] 1
    }
  }
  foreach net [$block getNets] {
    set mine 0
    foreach iterm [$net getITerms] {
      if {[dict exists $new_dict [[$iterm getInst] getName]]} { set mine 1; break }
    }
    if {!$mine} { set_dont_touch [$net getName] }
  }
  set before [llength [$block getInsts]]
  remove_fillers
  global_route -start_incremental
  if {$eco_electrical > 0} { repair_design }
  repair_timing -setup -hold -hold_margin 0.02
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $touch_held [$inst getName]]} { lappend held $inst }
  }
  place_new_cells $held
  global_route -end_incremental
  detailed_route {*}$route_args
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  puts "eco: timing repair added [expr {[llength [$block getInsts]] - $before}] cells"
  if {[extract_and_time] < 0.0} { utl::error FLW 208 "eco: timing still missed after the repair" }
  set eco_electrical [new_electrical_violations]
  if {$eco_electrical > 0} { utl::error FLW 214 "eco: $eco_electrical pins of new cells still over their limits" }
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $::env(REPORTS_DIR)/eco_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $::env(REPORTS_DIR)/eco_hold.rpt

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
puts "eco: done"
