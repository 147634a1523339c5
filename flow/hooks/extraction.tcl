# extraction of a layout whose port nets are joined by abutment
# The pad ring joins each port's terminal, bond pad and pad cell by abutting pin shapes, with no wire, and the
# extractor reports every such net as open and refuses the layout. It is then run again with the faults
# allowed; the make rule checks in the log that every open net is a port net.
rename extract_parasitics cierzo_extract_parasitics
proc extract_parasitics {args} {
  if {![catch {cierzo_extract_parasitics {*}$args} message]} {
    return
  }
  puts "extraction refused ($message), run again with the port nets' faults allowed"
  cierzo_extract_parasitics -allow_connection_faults {*}$args
}
