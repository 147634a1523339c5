# global route layers, and antenna cells on the AFE's pins

source [file join [file dirname [info script]] fastroute.tcl]

# The AFE's LEF states no antenna values, so the router can't see a gate behind its inputs nor a diffusion
# behind its outputs. Each net to an AFE input gets a diode cell beside that pin, and each gate that an AFE
# output drives gets one beside it.
set block [ord::get_db_block]
set afe [$block findInst u_afe]
if {$afe eq "NULL"} { utl::error FLW 50 "no AFE instance u_afe" }
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diodes 0
proc add_diode {iterm} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master "afe_antenna_$::diodes"]
  [$diode findITerm A] connect [$iterm getNet]
  set box [$iterm getBBox]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  incr ::diodes
}

# The analog pins reach pads alone and are left out. afe_clk is INOUT in the LEF and counts as an output.
proc on_pad {net} {
  foreach iterm [$net getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} { return 1 }
  }
  return 0
}
foreach iterm [$afe getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [on_pad $net]} continue
  if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
    add_diode $iterm
    continue
  }
  foreach load [$net getITerms] {
    if {[$load getInst] ne $afe && [[$load getMTerm] getIoType] eq "INPUT"} { add_diode $load }
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "AFE pins: $::diodes antenna cells"
