# read-back of a chip netlist into a fresh database

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) { read_lef $lef }
read_verilog $::env(NETLIST)
link_design cierzo_chip

set block [ord::get_db_block]
set ports [open $::env(PORTS) w]
foreach bterm [$block getBTerms] {
  puts $ports "[$bterm getName] [$bterm getIoType] [$bterm getSigType]"
}
close $ports

set count [llength [$block getInsts]]
if {$count == 0} { error "read-back: $::env(NETLIST) has no instance" }
puts "read-back: netlist [file tail $::env(NETLIST)] $count instances, [llength [$block getNets]] nets,\
  [llength [$block getBTerms]] ports"
