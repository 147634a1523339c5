# pad ring: 16 pads a side, analog pads aligned with the AFE pins they serve

source [file join [file dirname [info script]] afe.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_size [expr {[$die xMax] / double($dbu)}]

# supply pins of the ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# rows: the seal ring and bond pads take 140 um outside the pads
set pad_offset 140.0
set pad_height 180.0
set ::pad_width 80.0
make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

# Pad order of each side, west to east and south to north. The first analog pad of a row serves the AFE pin
# nearest the corner of its row. The reference input pad takes the east slot between avss_p0 and afe_rbias.
set north {hclk hi_data0 hi_data1 hi_data2 hi_data3 hi_valid hi_start iovdd0 iovss0
  ho_data0 ho_data1 ho_data2 ho_data3 ho_valid ho_start hi_ready}
set west {vdd0 vss0 clk_core iovdd1 rst_n test_mode scan_en vdd1 vss1 irq led_link0 led_link1 iovss1 iovdd2
  vdd2 vss2}
set south_supply {vdd3 vss3 iovdd3 iovss2 vdd4 vss4 iovdd4 iovss3}
set south_analog {line_txp_p1 line_txn_p1 line_rxp_p1 line_rxn_p1 avdd_p1 avss_p1 avdd_com avss_com}
set east_analog {line_txp_p0 line_txn_p0 line_rxp_p0 line_rxn_p0 avdd_p0 avss_p0 afe_rbias}
set east_supply {vdd5 vss5 iovdd5 iovss4 vdd6 vss6 iovdd6 iovss5}

# even spread of a list over a stretch of its row
set row_start [expr {$pad_offset + $pad_height}]
set row_end [expr {$die_size - $pad_offset - $pad_height}]
proc spread {row names from to} {
  set count [llength $names]
  set gap [expr {($to - $from - $count * $::pad_width) / ($count + 1)}]
  if {$gap < 5.0} { utl::error FLW 1 "pad row $row: no room for [llength $names] pads" }
  set position [expr {$from + $gap}]
  foreach name $names {
    place_pad -row $row -location [expr {round($position)}] u_pad_$name
    set position [expr {$position + $::pad_width + $gap}]
  }
}

spread IO_NORTH $north $row_start $row_end
spread IO_WEST $west $row_start $row_end

# An analog pad's core pin, or the reference pad's p2c, is moved onto the centre of its AFE pin: place,
# measure, place again.
proc align {row pad afe_pin pad_pin axis} {
  set inst [[ord::get_db_block] findInst u_pad_$pad]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set target [[[ord::get_db_block] findInst u_afe] findITerm $afe_pin]
  place_pad -row $row -location 1000 u_pad_$pad
  set pin_box [[$inst findITerm $pad_pin] getBBox]
  set afe_box [$target getBBox]
  if {$axis eq "x"} {
    set shift [expr {([$afe_box xCenter] - [$pin_box xCenter]) / double($dbu)}]
  } else {
    set shift [expr {([$afe_box yCenter] - [$pin_box yCenter]) / double($dbu)}]
  }
  $inst setPlacementStatus PLACED
  place_pad -row $row -location [expr {round(1000 + $shift)}] u_pad_$pad
}
foreach pad $south_analog { align IO_SOUTH $pad $pad pad x }
foreach pad $east_analog { align IO_EAST $pad $pad pad y }
align IO_EAST afe_ref afe_ref p2c y

# supplies in the rest of the south and east rows
set afe_box [[$block findInst u_afe] getBBox]
spread IO_SOUTH $south_supply $row_start [expr {[$afe_box xMin] / double($dbu) - 10.0}]
spread IO_EAST $east_supply [expr {[$afe_box yMax] / double($dbu) + 10.0}] $row_end

# corners, fill and bond pads
place_corners sg13g2_Corner
set io_fill {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400
  sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fill
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} u_pad_*
place_io_terminals u_pad_*/pad
remove_io_rows

# ports on the pad pins
# place_io_terminals gives each signal port two pins on TopMetal2, over the bond pad and over the landing strip
# of its pad cell. Both are replaced by one Metal5 pin over the same two shapes, which carry Metal2 to TopMetal2
# there, so that signals stay at or below Metal5. The router's checker refuses a port with two pins (DRT-0302),
# and the extractor refuses a port that lies wholly inside one cell's pin once its net carries a wire (ODB-0420),
# so the pin spans the seam between the two.
set port_layer [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] ne "pad"} continue
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $port_layer} continue
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  if {[llength $shapes] != 2} {
    utl::error FLW 2 "port [$bterm getName]: [llength $shapes] pad pin shapes on [$port_layer getName], not two"
  }
  lassign [lindex $shapes 0] ax0 ay0 ax1 ay1
  lassign [lindex $shapes 1] bx0 by0 bx1 by1
  set x0 [expr {min($ax0, $bx0)}]
  set y0 [expr {min($ay0, $by0)}]
  set x1 [expr {max($ax1, $bx1)}]
  set y1 [expr {max($ay1, $by1)}]
  set area [expr {double($ax1 - $ax0) * ($ay1 - $ay0) + double($bx1 - $bx0) * ($by1 - $by0)}]
  if {$area != double($x1 - $x0) * ($y1 - $y0)} {
    utl::error FLW 3 "port [$bterm getName]: landing strip and bond pad do not form one rectangle"
  }
  set status [[lindex [$bterm getBPins] 0] getPlacementStatus]
  foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $port_layer $x0 $y0 $x1 $y1
  $pin setPlacementStatus $status
  incr moved
}
puts "pad ring: $moved signal ports on [$port_layer getName] over landing strip and bond pad"
