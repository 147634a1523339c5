# analog nets: a straight strap from each analog pad's core-side pin to the AFE pin it faces
# The pad ring marks these nets special, so the router leaves them alone. Each pad is aligned with its AFE pin,
# which lies on the AFE's south edge (Metal2) or east edge (Metal3). The strap is drawn on the AFE pin's layer,
# as wide as that pin, and ends inside the pad pin's shape on the same layer. Extraction reads no special wire,
# so the final stage redraws each strap as an ordinary wire of the same shape (extraction.tcl).

set block [ord::get_db_block]
set afe [$block findInst u_afe]
set afe_box [$afe getBBox]

# the shape of a pad pin on one layer that lies nearest the AFE, in the block's coordinates
proc core_side_shape {pad layer} {
  set afe_box [[[ord::get_db_block] findInst u_afe] getBBox]
  set transform [$pad getTransform]
  set best {}
  set best_distance {}
  foreach mpin [[[$pad getMaster] findMTerm pad] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] ne $layer} continue
      set rect [odb::Rect]
      $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
      $transform apply $rect
      set distance [expr {abs([$rect xCenter] - [$afe_box xCenter]) + abs([$rect yCenter] - [$afe_box yCenter])}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        set best_distance $distance
      }
    }
  }
  return $best
}

set straps 0
foreach iterm [$afe getITerms] {
  if {[[$iterm getMTerm] getSigType] ne "ANALOG"} continue
  set name [[$iterm getMTerm] getName]
  set net [$iterm getNet]
  if {$net eq "NULL"} { utl::error FLW 60 "AFE pin $name is not connected" }
  set pad [$block findInst u_pad_$name]
  if {$pad eq "NULL"} { utl::error FLW 61 "AFE pin $name has no pad u_pad_$name" }
  if {[[$pad findITerm pad] getNet] ne $net} { utl::error FLW 62 "u_pad_$name is not on the net of AFE pin $name" }
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
  set pin [$iterm getBBox]
  lassign [core_side_shape $pad $layer] shape_x0 shape_y0 shape_x1 shape_y1
  if {$shape_x0 eq ""} { utl::error FLW 63 "u_pad_$name has no pin shape on [$layer getName]" }

  if {[$pin yMin] == [$afe_box yMin]} {
    set box [list [$pin xMin] $shape_y0 [$pin xMax] [$pin yMax]]
    set inside [expr {[$pin xMin] >= $shape_x0 && [$pin xMax] <= $shape_x1}]
  } elseif {[$pin xMax] == [$afe_box xMax]} {
    set box [list [$pin xMin] [$pin yMin] $shape_x1 [$pin yMax]]
    set inside [expr {[$pin yMin] >= $shape_y0 && [$pin yMax] <= $shape_y1}]
  } else {
    utl::error FLW 64 "AFE pin $name is on neither the south nor the east edge"
  }
  if {!$inside} { utl::error FLW 65 "AFE pin $name is not aligned with the pin of u_pad_$name" }
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer {*}$box STRIPE
  incr straps
}
if {$straps != 15} { utl::error FLW 66 "$straps analog straps drawn, the AFE has 15 analog pins" }
puts "analog nets: $straps straps from the pads to the AFE"
