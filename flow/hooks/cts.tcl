# clk_core root near the middle of the L, and no tree on the AFE reference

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

# afe_ref
# The reference pad's p2c drives only the AFE's afe_ref pin, across the empty strip east of the AFE. The tree
# builder would put a buffer on that net in the nearest rows, north of the keep-out, and turn a 40 um wire into
# one of 300 um, so the net is left as it is.
set reference_net [[[$block findInst u_pad_afe_ref] findITerm p2c] getNet]
if {$reference_net eq "NULL"} { utl::error FLW 42 "nothing on the core side of the afe_ref pad" }
if {[llength [$reference_net getITerms]] != 2} {
  utl::error FLW 43 "the afe_ref pad drives more than the AFE's afe_ref pin"
}
$reference_net setDoNotTouch 1
puts "afe_ref: net [$reference_net getName] kept out of the clock tree"
