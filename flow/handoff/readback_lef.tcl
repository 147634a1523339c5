# read-back of the chip's LEF abstract into a fresh database

read_lef $::env(TECH_LEF)
read_lef $::env(LEF)

set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster cierzo_chip]
  if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} { error "read-back: $::env(LEF) has no macro cierzo_chip" }
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $dbu}]
set height [expr {[$master getHeight] / $dbu}]
if {$width <= 0 || $height <= 0} { error "read-back: cierzo_chip has no size" }

set layers {}
foreach obstruction [$master getObstructions] { dict incr layers [[$obstruction getTechLayer] getName] }
if {[dict size $layers] == 0} { error "read-back: cierzo_chip has no obstruction" }

set pins [open $::env(PINS) w]
set empty {}
foreach mterm [$master getMTerms] {
  set shapes 0
  foreach mpin [$mterm getMPins] { incr shapes [llength [$mpin getGeometry]] }
  if {$shapes == 0} { lappend empty [$mterm getName] }
  puts $pins "[$mterm getName] [$mterm getIoType] [$mterm getSigType]"
}
close $pins
if {[llength $empty]} { error "read-back: pins without a shape: $empty" }
puts "read-back: LEF cierzo_chip $width x $height um, [llength [$master getMTerms]] pins,\
  obstructions on [lsort [dict keys $layers]]"
