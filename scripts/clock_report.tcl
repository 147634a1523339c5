# skew and insertion delay of each clock, from the DEF and the SPEF (or estimated wires), at one corner

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)

# the constraints as sign-off reads them, on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated wires"
}

# Arrivals are read pin by pin: report_clock_skew counts paths and their derates, which read far more than
# the spread of the arrivals at the registers.
proc stats {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted { set sum [expr {$sum + $value}] }
  list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]
}

set report [open $::env(REPORT) w]
puts $report "Clock tree at the $::env(CORNER) corner ($parasitics), rising edges, in ns\n"
puts $report [format "%-10s %-10s %7s %9s %9s %9s %9s" clock sinks count earliest mean latest spread]
set failures 0
set ends_at [expr {[info exists ::env(CLOCK_ENDS_AT)] ? $::env(CLOCK_ENDS_AT) : {}}]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set pin_name [get_full_name $pin]
    set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend macros [list $pin_name $arrival]
    } else {
      lappend registers $arrival
    }
  }
  # A clock that is meant to end at a macro pin (the AFE's reference) is reported at that pin instead.
  if {[llength $registers] == 0 && [dict exists $ends_at $name]} {
    set pin [dict get $ends_at $name]
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      puts $report [format "%-10s does not reach %s" $name $pin]
      incr failures
    } else {
      puts $report [format "%-10s %-10s %7d %9.3f %9.3f %9.3f %9.3f" $name $pin 1 $arrival $arrival $arrival 0.0]
    }
    continue
  }
  if {[llength $registers] == 0} {
    puts $report [format "%-10s no register reached" $name]
    incr failures
    continue
  }
  lassign [stats $registers] earliest mean latest
  puts $report [format "%-10s %-10s %7d %9.3f %9.3f %9.3f %9.3f" $name registers [llength $registers] \
    $earliest $mean $latest [expr {$latest - $earliest}]]
  if {[llength $macros]} {
    lassign [stats [lmap item $macros { lindex $item 1 }]] first average last
    puts $report [format "%-10s %-10s %7d %9.3f %9.3f %9.3f %9.3f" "" macros [llength $macros] \
      $first $average $last [expr {$last - $first}]]
    foreach item $macros {
      puts $report [format "    %-60s %7.3f (%+.3f from the registers' mean)" {*}$item \
        [expr {[lindex $item 1] - $mean}]]
    }
  }
}
close $report
puts [read [set file [open $::env(REPORT)]]]
close $file
if {$failures} { error "clock report: $failures clock(s) reach no register" }
