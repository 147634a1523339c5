# four scan chains, stitched by location after a first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# A first placement gives the flops their neighbours. The pad ring has placed every port, so the flow's
# own placement without ports was skipped.
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { incr placed }
}
if {$placed < [llength [$block getInsts]] / 2} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# Clock tree of a flop: the net at its root, followed back through buffers, inverters and clock gates.
# The test clock muxes end the walk, since each starts a tree of its own in shift mode.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *clk_mux* [$inst getName]]} { return [$inst getName] }
    if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|clkbuf|clkinv)} $master]} {
      set input [expr {[string match *gcp* $master] ? "CLK" : "A"}]
      set net [[$inst findITerm $input] getNet]
    } else {
      return [$inst getName]
    }
  }
  return [$net getName]
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst [clock_root [$inst findITerm CLK]] $x $y]
}
if {[llength $flops] < 4} { utl::error FLW 20 "scan: only [llength $flops] scan flops" }

# Order by tree, then in rows of 100 um that run back and forth, and cut into four balanced chains.
set trees [lsort -unique [lmap flop $flops { lindex $flop 1 }]]
set row [expr {100 * $dbu}]
set ordered {}
foreach tree $trees {
  set members [lsearch -all -inline -index 1 -exact $flops $tree]
  set keyed [lmap flop $members {
    set band [expr {[lindex $flop 3] / $row}]
    set x [lindex $flop 2]
    list [expr {$band * 4000000000 + ($band % 2 ? -$x : $x)}] $flop
  }]
  foreach item [lsort -integer -index 0 $keyed] { lappend ordered [lindex $item 1] }
}
# The first stage of a synchronizer may feed nothing but its second stage, so that stage follows it in the
# chain. Scan data from the first stage into any other flop or a lockup latch would be a second path out of
# a flop that goes metastable.
proc first_stage {inst} { string match *stage1* [$inst getName] }

proc second_stage {inst} {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set sink [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdfrbp* [[$sink getMaster] getName]]} {
      return $sink
    }
  }
  return "NULL"
}

set pairs 0
foreach flop $ordered {
  set first [lindex $flop 0]
  if {![first_stage $first]} continue
  set second [second_stage $first]
  if {$second eq "NULL"} { utl::error FLW 24 "scan: synchronizer stage [$first getName] feeds no scan flop" }
  set from [lsearch -exact -index 0 $ordered $second]
  set moved [lindex $ordered $from]
  set ordered [lreplace $ordered $from $from]
  set to [expr {[lsearch -exact -index 0 $ordered $first] + 1}]
  set ordered [linsert $ordered $to $moved]
  incr pairs
}
puts "scan: $pairs synchronizer first stages followed by their second stages"

# Four balanced chains, cut so that no synchronizer pair is split.
set count [llength $ordered]
set chains {}
set start 0
for {set chain 0} {$chain < 4} {incr chain} {
  set end [expr {$chain == 3 ? $count - 1 : ($chain + 1) * $count / 4 - 1}]
  while {$end < $count - 1 && [first_stage [lindex $ordered $end 0]]} { incr end }
  lappend chains [lrange $ordered $start $end]
  set start [expr {$end + 1}]
}

# A chain never ends on the first stage of a synchronizer, whose capture in the last shift cycle would be
# read by the tester: the last flop that is no such stage moves to the end. A word-wide synchronizer puts
# several first stages side by side, so the one before the end may be one too.

set tie_high [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set lockups 0
for {set chain 0} {$chain < 4} {incr chain} {
  set members [lindex $chains $chain]
  set last [expr {[llength $members] - 1}]
  while {$last > 0 && [first_stage [lindex $members $last 0]]} {
    incr last -1
  }
  if {$last < [llength $members] - 1} {
    set moved [lindex $members $last]
    set members [lreplace $members $last $last]
    lappend members $moved
  }

  set scan_in [[[$block findInst u_pad_hi_data$chain] findITerm p2c] getNet]
  if {$scan_in eq "NULL"} { utl::error FLW 21 "scan: nothing on the core side of the hi_data$chain pad" }
  set previous ""
  foreach flop $members {
    lassign $flop inst tree
    set data $scan_in
    if {$previous ne ""} {
      lassign $previous previous_inst previous_tree
      set data [[$previous_inst findITerm Q] getNet]
      # Lockup latch where the chain changes trees: it holds the bit for the low half of the source clock.
      if {$previous_tree ne $tree} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$lockups"]
        set tie [odb::dbInst_create $block $tie_high "scan_lockup_tie_$lockups"]
        set latched [odb::dbNet_create $block "scan_lockup_q_$lockups"]
        set high [odb::dbNet_create $block "scan_lockup_high_$lockups"]
        [$latch findITerm D] connect $data
        [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm Q] connect $latched
        lassign [$inst getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set data $latched
        incr lockups
      }
    }
    [$inst findITerm SCD] connect $data
    set previous $flop
  }

  # The chain's last flop takes the place of the tie on the scan mux. The flow may have renamed the tie, so it
  # is found as the driver of the mux input.
  set mux [$block findInst "u_core.g_scan_out\[$chain\].u_scan_mux.u_mux"]
  if {$mux eq "NULL"} { utl::error FLW 22 "scan: no scan-out mux for chain $chain" }
  set tie_net [[$mux findITerm A1] getNet]
  set tie_pin [expr {$tie_net eq "NULL" ? "NULL" : [$tie_net getFirstOutput]}]
  if {$tie_pin eq "NULL" || [[[$tie_pin getInst] getMaster] getName] ne "sg13g2_tielo"} {
    utl::error FLW 23 "scan: the scan-out mux of chain $chain is not tied low"
  }
  [$mux findITerm A1] disconnect
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [$tie_pin getInst]
    odb::dbNet_destroy $tie_net
  }
  [$mux findITerm A1] connect [[[lindex $members end 0] findITerm Q] getNet]
  puts "scan chain $chain: [llength $members] flops, from [$scan_in getName] to [[lindex $members end 0] getName]"
}
puts "scan: [llength $trees] clock trees, $lockups lockup latches"

# supplies of the lockup latches and their ties
global_connect
