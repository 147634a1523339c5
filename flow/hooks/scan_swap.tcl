# scan flops in place of every flop, with the scan enable from the scan_en pad

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
if {$scan_enable eq "NULL"} { utl::error FLW 10 "nothing on the core side of the scan_en pad" }

# The masters differ in their pins, so each flop is made anew under its own name and wired as before.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_master $master]} continue
  set name [$inst getName]
  set wiring {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} { lappend wiring [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_master $master]] $name]
  dict for {pin net} $wiring { [$scan findITerm $pin] connect $net }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped"

# The constraints name scan pins, which exist only from here on, so they are read again before the floorplan
# writes its copy for the later stages.
read_sdc $::env(CIERZO_FUNC_SDC)
