silent-window lines of build/cierzo_eco1/echo/eco/cold_c-103.log, written by make eco-echo-targets-case
ECHO pair 0 STU-C window 2 phase 0: interpolant 637.4, estimate 637.3, residual 10.9 rms, 35.4 dB below the interpolant, 286 interpolants
ECHO pair 0 STU-C window 2 phase 1: interpolant 610.1, estimate 608.3, residual 26.1 rms, 27.4 dB below the interpolant, 286 interpolants
ECHO pair 1 STU-R window 2 phase 0: interpolant 534.0, estimate 535.9, residual 9.8 rms, 34.7 dB below the interpolant, 285 interpolants
ECHO pair 1 STU-R window 2 phase 1: interpolant 382.9, estimate 382.5, residual 22.7 rms, 24.5 dB below the interpolant, 286 interpolants
BENCH PASS
