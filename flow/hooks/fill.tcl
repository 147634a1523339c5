# fill cells: plain fill only, every gap closed

set block [ord::get_db_block]
set fill 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_decap_* $master]} {
    utl::error FLW 60 "decap cell [$inst getName] placed: decap cells break rule M1.b"
  }
  if {[string match sg13g2_fill_* $master]} { incr fill }
}
if {$fill == 0} { utl::error FLW 61 "no fill cells placed" }
check_placement -verbose
puts "fill: $fill cells"
