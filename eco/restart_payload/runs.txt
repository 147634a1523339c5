+test=registers
+test=packets
+test=memory
+test=defaults +then=resets
+test=resets +verilator+rand+reset+2 +verilator+seed+11
+test=workload
+test=isolation +then=soft_reset_replies
+test=cold_c +verilator+rand+reset+2 +verilator+seed+5
+test=cold_r +dur_echo=64
+test=cold_c +own_end
+test=handshake +reversal_level=18 +then=tone_echo
+test=save_restart +then=pass_order
