# AFE in the south-east corner of the core, with its keep-out
set block [ord::get_db_block]
set core [$block getCoreArea]
set afe [$block findInst u_afe]
set afe_master [$afe getMaster]
set dbu [$block getDbUnitsPerMicron]

# The AFE's digital pins sit on Metal2 and Metal3 tracks, so its origin is snapped to 0.48 um in x and to the
# row grid in y.
set site_x [expr {round(0.48 * $dbu)}]
set afe_x [expr {(([$core xMax] - [$afe_master getWidth]) / $site_x) * $site_x}]
set afe_y [$core yMin]
$afe setOrient R0
$afe setLocation $afe_x $afe_y
$afe setPlacementStatus FIRM

# Placement keep-out on the core-facing edges. The corner square is included.
set keepout [expr {round(30.0 * $dbu)}]
set afe_box [$afe getBBox]
set keepout_box [list [expr {[$afe_box xMin] - $keepout}] [$afe_box yMin] [$afe_box xMax] \
  [expr {[$afe_box yMax] + $keepout}]]
set blockage [odb::dbBlockage_create $block {*}$keepout_box]
puts "AFE at [expr {$afe_x / double($dbu)}] [expr {$afe_y / double($dbu)}], keep-out [lmap v $keepout_box {expr {$v / double($dbu)}}]"

# Rows end at the keep-out, so that no cell, fill or rail of the grid reaches into it or over the AFE.
set rows_cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout_box 1] || [$box yMin] >= [lindex $keepout_box 3]} continue
  if {[$box xMax] <= [lindex $keepout_box 0]} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set sites [expr {([lindex $keepout_box 0] - [$box xMin]) / $site_width}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $site_width
  }
  incr rows_cut
}
puts "AFE keep-out: $rows_cut rows cut back to its edge"
