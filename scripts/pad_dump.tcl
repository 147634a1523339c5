# pad cells of the routed chip, one line each, for pad_table.py

if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
} else {
  foreach lef $::env(LEFS) { read_lef $lef }
  read_def $::env(DEF)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc signal_terms {inst} {
  lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set iterm
  }
}

proc name_of {iterm} {
  set inst [$iterm getInst]
  return "[$inst getName]/[[$iterm getMTerm] getName]#[[$inst getMaster] getType]"
}

# The walk from a pad goes through buffers, inverters and delay cells (one signal input, one signal output)
# and through glue cells that carry no hierarchy in their name. The first other cell, a macro or a port ends
# it.
proc passes {inst} {
  if {[[$inst getMaster] isBlock]} { return 0 }
  if {![string match *.* [$inst getName]]} { return 1 }
  set inputs 0
  set outputs 0
  foreach iterm [signal_terms $inst] {
    if {[$iterm getNet] eq "NULL"} continue
    switch [$iterm getIoType] { INPUT { incr inputs } OUTPUT { incr outputs } default { return 0 } }
  }
  expr {$inputs == 1 && $outputs == 1}
}

# $toward is INPUT for the loads of a pad's core-side output and OUTPUT for the drivers of its input.
proc walk {start toward} {
  set back [expr {$toward eq "INPUT" ? "OUTPUT" : "INPUT"}]
  set found {}
  set queue [list [$start getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $start || [$iterm getIoType] ne $toward} continue
      set inst [$iterm getInst]
      if {[passes $inst]} {
        foreach next [signal_terms $inst] { if {[$next getIoType] eq $back} { lappend queue [$next getNet] } }
      } else {
        lappend found [name_of $iterm]
      }
    }
    foreach bterm [$net getBTerms] { lappend found "port [$bterm getName]" }
  }
  return [lsort -unique $found]
}

proc overlaps {a b} {
  expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}
}

# bond pads and port pins
set covers [lmap inst [$block getInsts] { if {[[$inst getMaster] getType] ne "COVER"} continue; set inst }]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend pins [list $bterm $box] }
  }
}

set out [open $::env(PADS) w]
puts $out [join {instance cell type x_um y_um die_um port direction use terms} \t]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match PAD* $type] || $type eq "PAD_SPACER"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

  # port: a pin over the pad cell or over its bond pad
  set areas [list $box]
  foreach cover $covers { if {[overlaps [$cover getBBox] $box]} { lappend areas [$cover getBBox] } }
  set ports {}
  foreach item $pins {
    lassign $item bterm pin_box
    foreach area $areas { if {[overlaps $pin_box $area]} { lappend ports $bterm; break } }
  }
  set ports [lsort -unique $ports]
  if {[llength $ports] != 1} {
    utl::error FLW 80 "pad [$inst getName]: [llength $ports] ports over it ([lmap p $ports { $p getName }])"
  }
  set port [lindex $ports 0]

  # what each signal pin of the pad meets on the core side
  set terms {}
  foreach iterm [signal_terms $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[lsearch [$net getBTerms] $port] >= 0} {
      foreach other [$net getITerms] {
        if {$other ne $iterm} { lappend terms "$pin=[name_of $other]#[[$other getMTerm] getSigType]" }
      }
      continue
    }
    switch [$iterm getIoType] {
      OUTPUT { foreach load [walk $iterm INPUT] { lappend terms "$pin>$load" } }
      INPUT { foreach driver [walk $iterm OUTPUT] { lappend terms "$pin<$driver" } }
    }
  }
  puts $out [join [list [$inst getName] [$master getName] $type [format %.3f $x] [format %.3f $y] \
    [format %.3f [expr {[$die xMax] / $dbu}]] [$port getName] [$port getIoType] [$port getSigType] \
    [join $terms " "]] \t]
}
close $out
puts "pad dump: $::env(PADS)"
