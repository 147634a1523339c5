silent-window lines of build/cierzo_eco1/echo/eco/cold_r-20.log, written by make eco-echo-targets-case
ECHO pair 0 STU-R window 2 phase 0: interpolant 650.6, estimate 649.7, residual 10.6 rms, 35.8 dB below the interpolant, 286 interpolants
ECHO pair 0 STU-R window 2 phase 1: interpolant 623.6, estimate 617.0, residual 32.8 rms, 25.6 dB below the interpolant, 286 interpolants
ECHO pair 1 STU-C window 2 phase 0: interpolant 494.2, estimate 494.9, residual 11.7 rms, 32.5 dB below the interpolant, 286 interpolants
ECHO pair 1 STU-C window 2 phase 1: interpolant 494.1, estimate 498.6, residual 32.1 rms, 23.7 dB below the interpolant, 285 interpolants
BENCH PASS
