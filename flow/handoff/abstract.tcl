# LEF abstract and netlists of the routed chip

read_db $::env(ODB)
set block [ord::get_db_block]

# Every layer is blocked over the die, so a package or board tool sees the bond pad pins and nothing else.
write_abstract_lef -bloat_occupied_layers $::env(LEF).new
file rename -force $::env(LEF).new $::env(LEF)

# Fill, pad fillers, corners and bond pads carry no logic, so the netlists leave them out. Supply pads stay,
# as in the RTL.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set type [$master getType]
  set signals [lmap mterm [$master getMTerms] { if {[$mterm getSigType] in {POWER GROUND}} continue; set mterm }]
  if {$type in {COVER PAD_SPACER} || ([llength $signals] == 0 && ![string match PAD* $type])} {
    lappend physical [$master getName]
  }
}
puts "netlists leave out: [lsort $physical]"

# The bond pads, corners and pad fillers that the netlists leave out, which sign-off's SPEF still names
set left_out [open $::env(LEFT_OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical && [$master getType] ne "CORE_SPACER"} { puts $left_out [$inst getName] }
}
close $left_out
write_verilog -remove_cells $physical $::env(NETLIST).new
file rename -force $::env(NETLIST).new $::env(NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(NETLIST_PG).new
file rename -force $::env(NETLIST_PG).new $::env(NETLIST_PG)
