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

# Regions, inclusive so that repair buffers may also use them. The host interface and the shared logic keep a
# band along the north edge, under the host pads, that belongs to no region. Below that band the L is shared
# between the pairs in proportion to their cells: pair 0 takes the north arm east of a split line, down to the
# AFE keep-out, and pair 1 the rest, which reaches round the inner corner to the AFE's west pins.
# A pair's cells are its own and those of its host FIFOs, which sit with the pair so that the host band only
# holds what both pairs share.
proc pair_of {name} {
  if {[regexp {^u_core\.u_(pair[01])\.} $name -> pair]} { return $pair }
  if {[regexp {^u_core\.u_host\.g_pair\[([01])\]\.} $name -> index]} { return pair$index }
  return ""
}

proc unit_area {pattern} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set unit [expr {[pair_of $name] ne "" ? [pair_of $name] : "shared"}]
    if {[string match $pattern $unit] && ![$master isBlock] && ![$master isPad] && [$master getType] ne "COVER"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}
set inner_x [expr {[$afe xMin] - $keepout}]
set core_width [expr {[$core xMax] - [$core xMin]}]

# host band, with a quarter to spare for repair and tree buffers
# Synthesis keeps names only in the pairs and the host FIFOs, so the shared logic is what is left of the cells.
set host_height [expr {1.25 * [unit_area "shared"] / $::env(PLACE_DENSITY) / $core_width}]
set host_height [expr {max(round(100.0 * $dbu), round($host_height / $row_height + 1) * $row_height)}]
set pairs_top [expr {[$core yMax] - $host_height}]

# split line: pair 0 gets its share of the area left below the band, but always room for its strips and band
set area0 [unit_area "pair0"]
set area1 [unit_area "pair1"]
set shared [expr {double($core_width) * ($pairs_top - [$core yMin]) - double([$core xMax] - $inner_x) * ($north_arm - [$core yMin])}]
set pair0_west [expr {round([$core xMax] - $area0 / ($area0 + $area1) * $shared / ($pairs_top - $north_arm))}]
set pair0_west [expr {min($pair0_west, [$core xMax] - $sram_width - round(230.0 * $dbu))}]
set pair0_west [expr {max($pair0_west, [$core xMin] + $sram_width + round(230.0 * $dbu))}]
set pair0_west [expr {[$core xMin] + (($pair0_west - [$core xMin]) / $site_width) * $site_width}]
if {$pairs_top < $pair0_top || $pairs_top < $pair1_top} {
  utl::error FLW 3 "the host band leaves no room above the SRAM strips"
}

set region [odb::dbRegion_create $block pair1]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] $pair0_west $pairs_top
odb::dbBox_create $region $pair0_west [$core yMin] $inner_x $north_arm
odb::dbGroup_create $region pair1

set region [odb::dbRegion_create $block pair0]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $pair0_west $north_arm [$core xMax] $pairs_top
odb::dbGroup_create $region pair0

set counts {pair0 0 pair1 0}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set unit [pair_of [$inst getName]]
  if {$unit ne ""} {
    [$block findGroup $unit] addInst $inst
    dict incr counts $unit
  }
}
puts "regions: [dict get $counts pair0] cells in pair0, [dict get $counts pair1] in pair1"
puts "regions: host band [expr {$host_height / double($dbu)}] um, pair 0 west edge [expr {$pair0_west / double($dbu)}] um"
