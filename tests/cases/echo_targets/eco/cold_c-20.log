silent-window lines of build/cierzo_eco1/echo/eco/cold_c-20.log, written by make eco-echo-targets-case
ECHO pair 0 STU-C window 2 phase 0: interpolant 641.2, estimate 642.1, residual 10.3 rms, 35.9 dB below the interpolant, 286 interpolants
ECHO pair 0 STU-C window 2 phase 1: interpolant 611.3, estimate 612.2, residual 32.8 rms, 25.4 dB below the interpolant, 286 interpolants
ECHO pair 1 STU-R window 2 phase 0: interpolant 521.8, estimate 521.1, residual 9.0 rms, 35.3 dB below the interpolant, 286 interpolants
ECHO pair 1 STU-R window 2 phase 1: interpolant 373.0, estimate 366.1, residual 31.6 rms, 21.4 dB below the interpolant, 286 interpolants
BENCH PASS
