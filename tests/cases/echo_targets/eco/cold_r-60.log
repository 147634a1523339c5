silent-window lines of build/cierzo_eco1/echo/eco/cold_r-60.log, written by make eco-echo-targets-case
ECHO pair 0 STU-R window 2 phase 0: interpolant 677.9, estimate 677.5, residual 11.2 rms, 35.6 dB below the interpolant, 286 interpolants
ECHO pair 0 STU-R window 2 phase 1: interpolant 654.7, estimate 647.4, residual 27.2 rms, 27.6 dB below the interpolant, 285 interpolants
ECHO pair 1 STU-C window 2 phase 0: interpolant 454.4, estimate 454.2, residual 12.8 rms, 31.0 dB below the interpolant, 287 interpolants
ECHO pair 1 STU-C window 2 phase 1: interpolant 451.8, estimate 449.6, residual 20.8 rms, 26.7 dB below the interpolant, 286 interpolants
BENCH PASS
