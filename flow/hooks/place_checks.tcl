# checks at placement that stop the flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# every endpoint constrained and every register clocked
set report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
set lines [lsearch -all -inline -not [split [string trim [read [set file [open $report]]]] "\n"] {}]
close $file
# The line, bias and supply ports of the AFE are analog and reach only their pads, so the timer sees them as
# unconstrained ports. They are the only lines let through, with the count line above them.
set analog {line_txp_p? line_txn_p? line_rxp_p? line_rxn_p? avdd_* avss_* afe_rbias}
set analog_ports 0
set kept {}
foreach line $lines {
  set name [string trim $line]
  set is_analog 0
  foreach pattern $analog {
    if {[string match $pattern $name]} { set is_analog 1 }
  }
  if {$is_analog} {
    incr analog_ports
  } else {
    lappend kept $line
  }
}
set lines [lmap line $kept {
  if {[regexp {^Warning: There are (\d+) unconstrained endpoints\.$} $line -> count] &&
      $count == $analog_ports} continue
  set line
}]
if {[llength $lines] > 0} {
  lappend failures "constraints leave gaps, see $report"
}

# macros: placed, fixed, inside the core, on the manufacturing grid, R0 or MX, apart
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { lappend failures "$name is not fixed" }
  if {[$inst getOrient] ni {R0 MX}} { lappend failures "$name is [$inst getOrient]" }
  if {$x % $grid || $y % $grid} { lappend failures "$name is off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    lappend failures "$name leaves the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# every supply pin on a supply net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "grid $net: $message" }
}

# legal placement
if {[catch {check_placement -verbose} message]} { lappend failures "placement: $message" }

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] { puts "FAIL: $failure" }
  utl::error FLW 30 "[llength $failures] placement checks failed"
}
puts "placement checks passed"
