# clk_core root near the middle of the L

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The pad sits on the west edge, so the tree is started from a buffer at the centre of the clock's loads,
# which lies near the middle of the L. dont_touch keeps the tree builder from taking it out again.
set pad_net [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
if {$pad_net eq "NULL"} { utl::error FLW 40 "nothing on the core side of the clk_core pad" }
set sum_x 0.0
set sum_y 0.0
set loads 0
foreach iterm [$pad_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr loads
}
if {$loads < 100} { utl::error FLW 41 "clk_core: only $loads loads on the pad net [$pad_net getName]" }
set root_x [expr {$sum_x / $loads / $dbu}]
set root_y [expr {$sum_y / $loads / $dbu}]
set root [insert_buffer -net [$pad_net getName] -buffer_cell sg13g2_buf_16 -location [list $root_x $root_y] \
  -buffer_name clk_core_root -net_name clk_core_root]
set_dont_touch $root
puts "clk_core: root [get_full_name $root] at [format {%.1f %.1f} $root_x $root_y] um for $loads loads"
