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
