# name, then the restart_sweep run's settings: two restarts after the first activation, far end moved 0.37 symbol each time
c32_strobe_p00 +restarts=2 +restart=strobe +phase=0.0 +noise_seed=1
c32_strobe_p25 +restarts=2 +restart=strobe +phase=0.25 +noise_seed=1
c32_strobe_p50 +restarts=2 +restart=strobe +phase=0.5 +noise_seed=1
c32_strobe_p75 +restarts=2 +restart=strobe +phase=0.75 +noise_seed=2
c32_start_p10 +restarts=2 +restart=start +phase=0.1 +noise_seed=3
c32_start_p85 +restarts=2 +restart=start +phase=0.85 +noise_seed=6
c32_soft_p20 +restarts=2 +restart=soft +phase=0.2 +noise_seed=7
r32_strobe_p00 +restarts=2 +restart=strobe +role_r +phase=0.0 +noise_seed=9
r32_strobe_p55 +restarts=2 +restart=strobe +role_r +phase=0.55 +noise_seed=11
c16_strobe_p15 +restarts=2 +restart=strobe +pam16 +phase=0.15 +noise_seed=13
c16own_strobe_p40 +restarts=2 +restart=strobe +pam16 +own_end +phase=0.4 +noise_seed=15
l0c32_strobe_p45 +restarts=2 +restart=strobe +line=0 +phase=0.45 +noise_seed=18
# warm restarts after a SAVE in data mode, the far end on its own symbol grid and clock, 20,000 bits each way after each
c32_warm_p10 +restarts=2 +restart=warm +phase=0.1 +noise_seed=21 +bits=20000
r32_warm_p30 +restarts=2 +restart=warm +role_r +phase=0.3 +noise_seed=22 +bits=20000
c16_warm_p60 +restarts=2 +restart=warm +pam16 +phase=0.6 +noise_seed=23 +bits=20000
r16_warm_p80 +restarts=2 +restart=warm +pam16 +role_r +phase=0.8 +noise_seed=24 +bits=20000
c32_warm_p45 +restarts=2 +restart=warm +phase=0.45 +noise_seed=25 +bits=20000
r32_warm_p70 +restarts=2 +restart=warm +role_r +phase=0.7 +noise_seed=26 +bits=20000
l0c16_warm_p90 +restarts=2 +restart=warm +pam16 +phase=0.9 +noise_seed=27 +bits=20000 +line=0
l0r16_warm_p20 +restarts=2 +restart=warm +pam16 +role_r +phase=0.2 +noise_seed=28 +bits=20000 +line=0
