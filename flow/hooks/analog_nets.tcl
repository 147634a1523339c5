# analog nets: a straight Metal2 strap from each analog pad's core-side pin to the AFE pin it faces
# The pad ring marks these nets special, so the router leaves them alone. Each pad is aligned with its AFE pin,
# which lies on the AFE's south or east edge, so one rectangle as wide as the pin joins the two.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal2 [[ord::get_db_tech] findLayer Metal2]
set afe [$block findInst u_afe]
set afe_box [$afe getBBox]

# The strap overlaps the pad's core-side Metal2 shape by this much.
set overlap [expr {round(1.0 * $dbu)}]

set straps 0
foreach iterm [$afe getITerms] {
  if {[[$iterm getMTerm] getSigType] ne "ANALOG"} continue
  set name [[$iterm getMTerm] getName]
  set net [$iterm getNet]
  if {$net eq "NULL"} { utl::error FLW 60 "AFE pin $name is not connected" }
  set pad [$block findInst u_pad_$name]
  if {$pad eq "NULL"} { utl::error FLW 61 "AFE pin $name has no pad u_pad_$name" }
  if {[[$pad findITerm pad] getNet] ne $net} { utl::error FLW 62 "u_pad_$name is not on the net of AFE pin $name" }
  set pin [$iterm getBBox]
  set pad_box [$pad getBBox]

  if {[$pin yMin] == [$afe_box yMin]} {
    set box [list [$pin xMin] [expr {[$pad_box yMax] - $overlap}] [$pin xMax] [$pin yMax]]
  } elseif {[$pin xMax] == [$afe_box xMax]} {
    set box [list [$pin xMin] [$pin yMin] [expr {[$pad_box xMin] + $overlap}] [$pin yMax]]
  } else {
    utl::error FLW 63 "AFE pin $name is on neither the south nor the east edge"
  }
  if {[lindex $box 0] >= [lindex $box 2] || [lindex $box 1] >= [lindex $box 3]} {
    utl::error FLW 64 "AFE pin $name does not face its pad"
  }
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $metal2 {*}$box STRIPE
  incr straps
}
if {$straps != 16} { utl::error FLW 65 "$straps analog straps drawn, the AFE has 16 analog pins" }
puts "analog nets: $straps Metal2 straps from the pads to the AFE"
