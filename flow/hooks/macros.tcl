# SRAM strips and placement regions of the two pairs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set afe [[$block findInst u_afe] getBBox]
set keepout [expr {round(30.0 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]
set sram_height [expr {round(136.97 * $dbu)}]
set sram_width [expr {round(702.83 * $dbu)}]
set channel [expr {round(40.0 * $dbu)}]
set band [expr {round(150.0 * $dbu)}]

# the three strips of each pair, by master and hierarchy
proc strips {pair} {
  set found {}
  foreach suffix {u_ec.u_ec0_ram.u_macro u_ec.u_ec1_ram.u_macro u_eq.u_dfe_ram.u_macro} {
    set inst [[ord::get_db_block] findInst u_core.u_$pair.$suffix]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
      utl::error FLW 2 "no SRAM u_core.u_$pair.$suffix"
    }
    lappend found $inst
  }
  return $found
}

proc put {inst x y orient} {
  set site [expr {round(0.48 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set row [expr {round(3.78 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
  set y [expr {[$core yMin] + (($y - [$core yMin] + $row - 1) / $row) * $row}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return [list $x $y]
}

# Pair 0: flush east above the AFE. The lowest strip faces the front-end band on the keep-out, the next two
# face each other across the datapath band.
set north_arm [expr {[$afe yMax] + $keepout}]
lassign [strips pair0] ec0 ec1 dfe
set x [expr {[$core xMax] - $sram_width}]
lassign [put $dfe $x [expr {$north_arm + $band}] R0] - y
lassign [put $ec0 $x [expr {$y + $sram_height + $channel}] MX] - y
lassign [put $ec1 $x [expr {$y + $sram_height + $band}] R0] - pair0_top
set pair0_top [expr {$pair0_top + $sram_height}]

# Pair 1: flush west from the south edge. The upper strip faces the front-end band beside the AFE's west pins.
lassign [strips pair1] ec0 ec1 dfe
set x [$core xMin]
lassign [put $ec1 $x [$core yMin] MX] - y
lassign [put $ec0 $x [expr {$y + $sram_height + $band}] R0] - y
lassign [put $dfe $x [expr {$y + $sram_height + $channel}] MX] - pair1_top
set pair1_top [expr {$pair1_top + $sram_height}]

# Regions, inclusive so that shared logic and repair buffers may also use them. Pair 1 takes the west arm up to
# its front-end band, pair 0 the part of the north arm above the AFE, widened west over the inner corner. Each
# grows north until it holds its pair's cells at the placement density, with a tenth to spare.
proc pair_area {pair} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_core.u_$pair.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
  }
  return [expr {1.1 * $area / $::env(PLACE_DENSITY) + 3 * double($::sram_width) * $::sram_height}]
}
set ::sram_width $sram_width
set ::sram_height $sram_height
set inner_x [expr {[$afe xMin] - $keepout}]
set pair0_west [expr {[$core xMax] - $sram_width - round(230.0 * $dbu)}]
set pair1_low [expr {double($inner_x - $pair0_west) * ($north_arm - [$core yMin])}]
set pair1_top [expr {max($pair1_top + $band, [$core yMin] + round(([pair_area pair1] - $pair1_low) / ($pair0_west - [$core xMin])))}]
set pair0_top [expr {max($pair0_top + round(60.0 * $dbu), $north_arm + round([pair_area pair0] / ([$core xMax] - $pair0_west)))}]
set pair1_top [expr {min($pair1_top, [$core yMax])}]
set pair0_top [expr {min($pair0_top, [$core yMax])}]

set region [odb::dbRegion_create $block pair1]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] $pair0_west $pair1_top
odb::dbBox_create $region $pair0_west [$core yMin] $inner_x $north_arm
set group [odb::dbGroup_create $region pair1]

set region [odb::dbRegion_create $block pair0]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $pair0_west $north_arm [$core xMax] $pair0_top
set group0 [odb::dbGroup_create $region pair0]

set counts {pair0 0 pair1 0}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^u_core\.u_(pair[01])\.} [$inst getName] -> pair]} {
    [$block findGroup $pair] addInst $inst
    dict incr counts $pair
  }
}
puts "regions: [dict get $counts pair0] cells in pair0, [dict get $counts pair1] in pair1"
