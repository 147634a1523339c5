# cierzo functional mode

# clk_core
create_clock -name clk_core -period 7.142 [get_ports clk_core]

# afe_clk
# The AFE drives its sample clock from a macro pin, so the clock is created there.
create_clock -name afe_clk -period 27.126 [get_pins u_afe/afe_clk]

# afe_ref
# The reference enters through its input pad and ends at the AFE's afe_ref pin, which has no timing check, so no
# path into the black box is timed. The AFE makes afe_clk from it, and that clock is created on its own pin.
create_clock -name afe_ref -period 27.126 [get_ports afe_ref]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports afe_ref]

# hclk
create_clock -name hclk -period 40.0 [get_ports hclk]

# margins
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The pad library times its analog pad at the typical corner only, so that cell gets the 10% of a
# typical-only view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sg13g2_IOPadAnalog]

# mode
# Functional mode holds test_mode low, so the test clock muxes pass afe_clk and hclk and the reset
# synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# scan_en is held low in sign-off. The layout flow leaves it free (CIERZO_SCAN_ENABLE_FREE) so that the
# shift paths between scan flops get hold repair there too.
if {![info exists ::env(CIERZO_SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# board
set digital_inputs [get_ports {clk_core rst_n test_mode scan_en hclk hi_data[*] hi_valid hi_start}]
set digital_outputs [get_ports {irq led_link[*] ho_data[*] ho_valid ho_start hi_ready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $digital_inputs
set_load 10.0 $digital_outputs

# host interface, timed at the pins
set host_inputs [get_ports {hi_data[*] hi_valid hi_start}]
set host_outputs [get_ports {ho_data[*] ho_valid ho_start hi_ready}]
set_input_delay -clock hclk -max 18.0 $host_inputs
set_input_delay -clock hclk -min 2.0 $host_inputs
set_output_delay -clock hclk -max 20.0 $host_outputs
set_output_delay -clock hclk -min 0.0 $host_outputs

# status outputs
# irq and the link LEDs are read by host software and by eye, with no clocked receiver on the board, so
# they only get a bound from their clk_core registers to the pin. The zero output delay gives the bound an
# end.
set_output_delay -clock clk_core 0.0 [get_ports {irq led_link[*]}]
set_max_delay -ignore_clock_latency 20.0 -to [get_ports {irq led_link[*]}]
set_false_path -hold -to [get_ports {irq led_link[*]}]

# afe_clk to clk_core
# The receive strobe goes through a two-flop synchronizer and the held sample is taken on the detected edge.
# The AFE puts both out 11 ns after its clock edge, and the bound of 13 ns keeps the sample settled before
# the strobe can be seen.
set_max_delay -ignore_clock_latency 13.0 -from [get_clocks afe_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks afe_clk] -to [get_clocks clk_core]

# clk_core to afe_clk
# Transmit data and the static controls stay stable for several afe_clk cycles around the handshake that
# moves them, and the pair resets of the afe_clk side pass through their own synchronizers. One clk_core
# period bounds the skew between the bits.
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks clk_core] -to [get_clocks afe_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks afe_clk]

# hclk and clk_core
# Payload and configuration cross in asynchronous FIFOs with Gray pointers, and resets through
# synchronizers. The bound of one clk_core period keeps the pointer bits within one cycle of each other.
# A scan chain also passes from the hclk tree to the clk_core tree at a lockup latch, whose scan data pin is
# unselected in this mode and shares the bound. The clock bounds also take in ports that are timed against
# these clocks (hi_data into the chain heads on clk_core, rst_n into the hclk reset synchronizers). The ports'
# own bounds below name them, so those take precedence on these paths.
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# afe_clk and hclk
# No functional signal crosses between these two. Only a scan chain does, from the afe_clk tree to the hclk
# tree at its lockup latch, and that scan data pin is unselected in this mode, so the joint only needs a
# bound. Nothing runs the other way but hi_data into the head of the chain that starts on afe_clk, which the
# scan input bound takes.
set_max_delay -ignore_clock_latency 27.126 -from [get_clocks afe_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks afe_clk] -to [get_clocks hclk]

# scan inputs
# hi_data also feeds the first flop of each scan chain, whatever its clock. With scan_en low that scan data
# pin is unselected, but the timer still times it against the flop's own clock, so it gets the bound of one
# scan period instead. The bound names only the scan data pins that hi_data reaches. The netlist has scan
# flops once the floorplan has swapped them in, and chains once placement has stitched them. Placement times
# with the constraints that the floorplan read after the swap, while the heads were not known yet, so until
# the chains are stitched the bound names every scan data pin.
set chain_heads {}
set scan_data_pins [get_pins -quiet */SCD]
if {[llength $scan_data_pins] > 0} {
  foreach pin [get_fanout -from [get_ports {hi_data[*]}] -endpoints_only -flat] {
    if {[string match */SCD [get_full_name $pin]]} { lappend chain_heads $pin }
  }
  if {[llength $chain_heads] == 0} { set chain_heads $scan_data_pins }
}
if {[llength $chain_heads] > 0} {
  set_max_delay -ignore_clock_latency 40.0 -from [get_ports {hi_data[*]}] -to $chain_heads
  set_false_path -hold -from [get_ports {hi_data[*]}] -to $chain_heads
}

# asynchronous inputs
# The zero input delays only give the bounds below a start; the bounds replace the clock's timing.
set_input_delay -clock clk_core 0.0 [get_ports {rst_n test_mode scan_en}]
# rst_n asserts at once and is released through a two-flop synchronizer in each domain, so its path to
# those flops only needs a bound. The shortest reset is 80 ns, and assertion must reach every domain well
# within it, so the bound is a quarter of that. The pad on the west edge is 2 mm from pair 0, and run f4
# missed a bound of one clk_core period by 0.7 ns on the wire's repeaters alone.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# In the layout flow scan_en is free and reaches every scan flop's enable. It is static while a pattern runs,
# so it only gets a bound there. The tester changes it at least half a scan clock period (20 ns) before the
# next clock edge, and the bound of one clk_core period that stood here made repair deepen the enable tree
# for nothing.
if {[info exists ::env(CIERZO_SCAN_ENABLE_FREE)]} {
  set_max_delay -ignore_clock_latency 20.0 -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}
