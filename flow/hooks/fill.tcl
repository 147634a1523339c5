# fill cells: plain fill only after routing, every gap closed

set block [ord::get_db_block]
set fill 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # Decap cells come before detailed routing only; placed after it they break rule M1.b.
  if {[string match sg13g2_decap_* $master] && ![string match DECAP_* [$inst getName]]} {
    utl::error FLW 60 "decap cell [$inst getName] placed after routing: decap cells there break rule M1.b"
  }
  if {[string match sg13g2_fill_* $master]} { incr fill }
}
if {$fill == 0} { utl::error FLW 61 "no fill cells placed" }
check_placement -verbose
puts "fill: $fill cells"
