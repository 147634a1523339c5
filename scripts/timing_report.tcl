# timing report of the signed-off chip, one mode and one corner a session

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set afe [$block findInst $::env(AFE)]
if {$afe eq "NULL"} { error "timing report: no instance $::env(AFE)" }
set report [open $::env(REPORT) w]
set title "$::env(MODE) $::env(CORNER)"
puts $report "Timing of cierzo_chip, mode $::env(MODE), corner $::env(CORNER)"
puts $report "database [file tail $::env(DEF)], parasitics [file tail $::env(SPEF)], constraints $::env(SDC_NAME)\n"

proc ns {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} { return "-" }
  format %.3f $value
}

proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} { return {} }
  return [lindex $ends 0]
}

proc constant {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

# An end that a bound alone times, such as a set_max_delay without a capturing clock, has no clock of its own.
proc clock_of {end which} {
  set clock [get_property $end $which]
  if {$clock eq "" || $clock eq "NULL"} { return "-" }
  get_name $clock
}

# A port under case analysis passes its value to the pad pin on its net.
proc port_constant {port} {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]] {
    if {[constant $pin]} { return 1 }
  }
  return 0
}

# summary
set setup [worst_slack -max]
set hold [worst_slack -min]
if {[string is alpha $setup] || [string is alpha $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
  error "timing report: $title has no constrained path"
}
puts $report [format "summary %-5s %-16s setup %8.3f ns  tns %8.3f ns  hold %8.3f ns" $::env(MODE) $::env(CORNER) \
  $setup [total_negative_slack -max] $hold]
puts $report ""

# worst paths of each group
puts $report "== worst setup and hold path of each group"
close $report
sta::redirect_file_append_begin $::env(REPORT)
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3
sta::redirect_file_end
set report [open $::env(REPORT) a]

# clock latency and skew at the register clock pins, under the mode's case analysis
# The AFE's own clock pin is a sink of afe_clk with no latency, so that clock's minimum reads 0.
puts $report "\n== clock latency and skew"
close $report
sta::redirect_file_append_begin $::env(REPORT)
report_clock_latency -digits 3
sta::redirect_file_end
set report [open $::env(REPORT) a]

# Ports against their budgets. For an input, the arrival at the pin is the SDC's delay, and the chip still
# takes the data up to that arrival plus the setup slack after the clock edge, and down to the early arrival
# less the hold slack. For an output, the arrival is the time
# from the clock edge at its source to the pin, which must stay within the budget that the SDC's output delay
# leaves.
puts $report "\n== ports against their budgets (ns)"
puts $report [format "%-12s %-4s %-9s %8s %8s %8s | %8s %8s %8s" port dir clock arrival latest setup \
  arrival earliest hold]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  if {$direction in {power ground}} continue
  if {[lsearch $clock_ports $port] >= 0} {
    puts $report [format "%-12s %-4s clock source" $port $direction]
    continue
  }
  if {[port_constant $object]} {
    puts $report [format "%-12s %-4s held constant in this mode" $port $direction]
    continue
  }
  set row {}
  foreach check {max min} {
    set end [worst [expr {$direction eq "input" ? "-from" : "-to"}] $object -path_delay $check]
    if {$end eq ""} { lappend row - - - -; continue }
    set slack [get_property $end slack]
    set points [get_property $end points]
    set clock [clock_of $end [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
    if {$direction eq "input"} {
      set delay [get_property [lindex $points 0] arrival]
      set edge [expr {$check eq "max" ? $delay + $slack : $delay - $slack}]
    } else {
      set delay [get_property [lindex $points end] arrival]
      set edge [expr {$check eq "max" ? $delay + $slack : $delay - $slack}]
    }
    lappend row $clock $delay $edge $slack
  }
  if {[lindex $row 0] eq "-" && [lindex $row 4] eq "-"} {
    puts $report [format "%-12s %-4s %s" $port $direction \
      [expr {$direction eq "bidirect" ? "analog, not timed" : "no timed path"}]]
    continue
  }
  set clock [expr {[lindex $row 0] ne "-" ? [lindex $row 0] : [lindex $row 4]}]
  puts $report [format "%-12s %-4s %-9s %8s %8s %8s | %8s %8s %8s" $port $direction $clock \
    [ns [lindex $row 1]] [ns [lindex $row 2]] [ns [lindex $row 3]] [ns [lindex $row 5]] [ns [lindex $row 6]] \
    [ns [lindex $row 7]]]
}
puts $report "arrival: at the pin, after the clock edge at its source; for an input the SDC's delay"
puts $report "latest, earliest: for an input the times the chip still takes, for an output the budget's bounds"

# AFE pins, each bus by its worst bit
puts $report "\n== AFE pins ($::env(AFE)), worst bit of each bus (ns)"
puts $report [format "%-18s %-4s %4s %-9s %8s %-9s %8s  %s" pin dir bits clock setup clock hold note]
set buses {}
foreach iterm [$afe getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND ANALOG} || [$iterm getNet] eq "NULL"} continue
  set name [$mterm getName]
  dict lappend buses [regsub {\[\d+\]$} $name ""] $name
}
foreach bus [lsort [dict keys $buses]] {
  set bits [dict get $buses $bus]
  set pin [get_pins $::env(AFE)/[lindex $bits 0]]
  set direction [get_property $pin direction]
  if {[lsearch [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }] $::env(AFE)/$bus] >= 0} {
    puts $report [format "%-18s %-4s %4d clock source" $bus $direction [llength $bits]]
    continue
  }
  set constants 0
  set results {}
  foreach check {max min} {
    set best {}
    foreach bit $bits {
      set object [get_pins $::env(AFE)/$bit]
      if {$check eq "max" && [constant $object]} { incr constants }
      set end [worst [expr {$direction eq "output" ? "-from" : "-to"}] $object -path_delay $check]
      if {$end eq ""} continue
      set slack [get_property $end slack]
      if {$best eq "" || $slack < [lindex $best 1]} {
        set best [list [clock_of $end [expr {$direction eq "output" ? "endpoint_clock" : "startpoint_clock"}]] $slack]
      }
    }
    lappend results {*}[expr {$best eq "" ? {- -} : $best}]
  }
  if {$constants == [llength $bits]} {
    set note "constant in this mode"
  } elseif {[lindex $results 0] eq "-" && [lindex $results 2] eq "-"} {
    set note "no timed path"
  } elseif {[lindex $results 2] eq "-"} {
    set note "bound only, hold cut at the crossing"
  } else {
    set note ""
  }
  puts $report [format "%-18s %-4s %4d %-9s %8s %-9s %8s  %s" $bus $direction [llength $bits] \
    [lindex $results 0] [ns [lindex $results 1]] [lindex $results 2] [ns [lindex $results 3]] $note]
}
close $report
puts "timing report: $::env(REPORT)"
