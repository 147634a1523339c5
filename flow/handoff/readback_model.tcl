# read-back of the chip's timing models into the timer

set pins [open $::env(PINS) w]
foreach model $::env(MODELS) {
  set before [lmap library [get_libs -quiet *] { get_name $library }]
  read_liberty $model
  set added [lmap library [get_libs -quiet *] {
    if {[get_name $library] in $before} continue
    get_name $library
  }]
  if {[llength $added] != 1} { error "read-back: $model adds [llength $added] libraries" }
  set library [lindex $added 0]
  set cell [get_lib_cells -quiet $library/cierzo_chip]
  if {[llength $cell] != 1} { error "read-back: $model has no cell cierzo_chip" }
  set arcs [llength [$cell timing_arc_sets]]
  if {$arcs == 0} { error "read-back: $model has no timing arc" }

  # bits only, so that the list compares with the abstract's pins
  set names [lmap pin [get_lib_pins -quiet $library/cierzo_chip/*] { get_name $pin }]
  set count 0
  foreach pin [get_lib_pins -quiet $library/cierzo_chip/*] {
    set name [get_name $pin]
    if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
    set direction [string map {bidirect inout} [get_property $pin direction]]
    puts $pins "[file tail $model] $name $direction"
    incr count
  }
  puts "read-back: model [file tail $model] ($library), $count pins, $arcs arc sets"
}
close $pins
