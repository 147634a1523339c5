# wire values of the estimates

# Sign-off times the slow corner at maximum RC, with every capacitance of its extraction scaled by the slow
# factor of CIERZO_RC_SCALES. The estimates take the platform's nominal values with that factor, so that
# repair at placement, after the tree and at global route aims at the wires that sign-off will time. Every
# corner gets the same values: with values that differ between corners the estimates left their fit to the
# extraction on run f11's global route (setup +0.27 ns with the nominal values, -0.09 ns with the slow corner
# at 1.001 times them), while one factor for all of them moves slack smoothly.
set scale [dict get $::env(CIERZO_RC_SCALES) slow]

proc scaled_rc {command scale args} {
  set at [expr {[lsearch -exact $args -capacitance] + 1}]
  if {$at > 0} { lset args $at [expr {[lindex $args $at] * $scale}] }
  $command {*}$args
}

rename set_layer_rc nominal_set_layer_rc
rename set_wire_rc nominal_set_wire_rc
interp alias {} set_layer_rc {} scaled_rc nominal_set_layer_rc $scale
interp alias {} set_wire_rc {} scaled_rc nominal_set_wire_rc $scale
source $::env(PLATFORM_DIR)/setRC.tcl
interp alias {} set_layer_rc {}
interp alias {} set_wire_rc {}
rename nominal_set_layer_rc set_layer_rc
rename nominal_set_wire_rc set_wire_rc
puts "wire values: the platform's, with capacitance times $scale"
