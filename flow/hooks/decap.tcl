# decap cells in the row gaps, before detailed routing
# The standard cells alone leave GatPoly at 10.6% of the die (run f3) against the kit's 15%, and decap cells
# placed after routing break rule M1.b. Placed here, the router sees their Metal1, and they decouple the
# supply along every row. Gaps narrower than a decap cell get plain fill cells after routing.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4}
global_connect
set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match DECAP_* [$inst getName]]} { incr decaps }
}
puts "decap cells: $decaps"
