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
