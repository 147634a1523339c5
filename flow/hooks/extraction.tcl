# extraction of the final layout: analog straps as wires, port nets joined by abutment

# analog straps as wires
# Through routing, each analog net is a special net whose strap keeps other wires away. Extraction reads
# only ordinary wires, so before the final database is written each strap is redrawn as an ordinary wire of
# the same rectangle, on a non-default rule of the strap's width. The wire ends flush with the strap's ends
# (extension 0), inside the AFE pin and the pad pin, as the strap did.
set block [ord::get_db_block]
set afe [$block findInst u_afe]
set straps {}
set widths {}
foreach iterm [$afe getITerms] {
  if {[[$iterm getMTerm] getSigType] ne "ANALOG"} continue
  set net [$iterm getNet]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [[$sbox getTechLayer] getName]
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      set width [expr {min([$sbox xMax] - [$sbox xMin], [$sbox yMax] - [$sbox yMin])}]
      if {[dict exists $widths $layer] && [dict get $widths $layer] != $width} {
        utl::error FLW 70 "analog straps of two widths on $layer"
      }
      dict set widths $layer $width
      lappend straps [list $net $layer $box]
    }
  }
}
if {[llength $straps] != 15} { utl::error FLW 71 "[llength $straps] analog straps found, the AFE has 15 analog pins" }

set dbu [$block getDbUnitsPerMicron]
set rule_widths {}
dict for {layer width} $widths { lappend rule_widths $layer [expr {double($width) / $dbu}] }
create_ndr -name analog_strap -width $rule_widths
set rule [$block findNonDefaultRule analog_strap]

# port side of an analog net
# The port, the bond pad and the pad cell's landing strip meet by abutment, which extraction can't follow, so
# an analog net's parasitics would end at the pad's core-side pin and leave out the port and the bond pad. A
# short wire on the port's layer, one inside the landing strip and one inside the bond pad, gives the extractor
# that join. Both lie within metal of the same net, so the layout gains no shape. One wire across the seam
# would be simpler, but extraction stops (ODB-0392) on a wire that runs from one terminal into another.
set stubs 0
proc port_stubs {encoder net afe} {
  set length [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set port_box [lindex [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBoxes] 0]
  set layer [$port_box getTechLayer]
  set width [$layer getWidth]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $afe} continue
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $layer} continue
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        set x0 [expr {max([$rect xMin], [$port_box xMin])}]
        set y0 [expr {max([$rect yMin], [$port_box yMin])}]
        set x1 [expr {min([$rect xMax], [$port_box xMax])}]
        set y1 [expr {min([$rect yMax], [$port_box yMax])}]
        if {min($x1 - $x0, $y1 - $y0) < $width} continue
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        $encoder newPath $layer ROUTED
        if {$x1 - $x0 >= $y1 - $y0} {
          set half [expr {min($length, $x1 - $x0) / 2}]
          $encoder addPoint [expr {$x - $half}] $y 0
          $encoder addPoint [expr {$x + $half}] $y 0
        } else {
          set half [expr {min($length, $y1 - $y0) / 2}]
          $encoder addPoint $x [expr {$y - $half}] 0
          $encoder addPoint $x [expr {$y + $half}] 0
        }
        incr ::stubs
      }
    }
  }
}

foreach net [lsort -unique [lmap strap $straps { lindex $strap 0 }]] {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  foreach iterm [$net getITerms] { $iterm clearSpecial }
  $net setNonDefaultRule $rule
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach strap $straps {
    lassign $strap owner layer_name box
    if {$owner ne $net} continue
    lassign $box x0 y0 x1 y1
    set layer [[ord::get_db_tech] findLayer $layer_name]
    $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    if {$x1 - $x0 > $y1 - $y0} {
      $encoder addPoint $x0 [expr {($y0 + $y1) / 2}] 0
      $encoder addPoint $x1 [expr {($y0 + $y1) / 2}] 0
    } else {
      $encoder addPoint [expr {($x0 + $x1) / 2}] $y0 0
      $encoder addPoint [expr {($x0 + $x1) / 2}] $y1 0
    }
  }
  port_stubs $encoder $net $afe
  $encoder end
}
puts "analog nets: [llength $straps] straps redrawn as wires, $::stubs stubs on the port side"
if {$::stubs != 30} { utl::error FLW 73 "$::stubs port-side stubs drawn, two for each of the 15 analog nets" }

# port nets joined by abutment
# The pad ring joins each port's terminal, bond pad and pad cell by abutting pin shapes, with no wire, and the
# extractor reports such nets as open and refuses the layout. It is then run again with the faults allowed;
# the make rule checks in the log that every open net is a port net.
rename extract_parasitics cierzo_extract_parasitics
proc extract_parasitics {args} {
  if {![catch {cierzo_extract_parasitics {*}$args} message]} {
    return
  }
  puts "extraction refused ($message), run again with the port nets' faults allowed"
  cierzo_extract_parasitics -allow_connection_faults {*}$args
}
