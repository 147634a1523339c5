# cierzo scan shift mode

# scan_clk
# The tester clocks every flop from the clk_core pad through the test clock muxes at 25 MHz.
create_clock -name scan_clk -period 40.0 [get_ports clk_core]

# afe_clk
# The AFE keeps running its sample clock during scan. It is created on its macro pin and reaches only the
# AFE's own pins, because the test clock mux takes the scan clock.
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
# Shift mode holds test_mode and scan_en high: every flop shifts on scan_clk, the reset synchronizers are
# bypassed and the outputs to the AFE are forced to their reset values.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# board
set digital_inputs [get_ports {clk_core rst_n test_mode scan_en hclk hi_data[*] hi_valid hi_start}]
set digital_outputs [get_ports {irq led_link[*] ho_data[*] ho_valid ho_start hi_ready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $digital_inputs
set_load 10.0 $digital_outputs

# scan chains on the host pins, timed at the pins
set host_inputs [get_ports {hi_data[*] hi_valid hi_start}]
set host_outputs [get_ports {ho_data[*] ho_valid ho_start hi_ready}]
set_input_delay -clock scan_clk -max 18.0 $host_inputs
set_input_delay -clock scan_clk -min 2.0 $host_inputs
set_output_delay -clock scan_clk -max 20.0 $host_outputs
set_output_delay -clock scan_clk -min 0.0 $host_outputs

# status outputs
# irq and the link LEDs carry nothing that the tester compares during shift, so they only get a bound. The
# zero output delay gives the bound an end.
set_output_delay -clock scan_clk 0.0 [get_ports {irq led_link[*]}]
set_max_delay -ignore_clock_latency 20.0 -to [get_ports {irq led_link[*]}]
set_false_path -hold -to [get_ports {irq led_link[*]}]

# afe_clk to scan_clk
# The AFE's receive outputs keep changing on afe_clk while the chains shift. Flops that take them shift
# their scan input instead, so the path only needs a bound.
set_max_delay -ignore_clock_latency 13.0 -from [get_clocks afe_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks afe_clk] -to [get_clocks scan_clk]

# asynchronous inputs
# The zero input delay only gives the bound below a start; the bound replaces the clock's timing.
set_input_delay -clock scan_clk 0.0 [get_ports rst_n]
# In test mode rst_n reaches every flop's reset directly and stays high while a pattern shifts, so it only
# gets a bound of half the scan period. It also reaches the data pins of a few host configuration flops and
# the enables of the clock gates, which the scan mux and the gates' test enable ignore while scan_en is high.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
