silent-window lines of build/cierzo_eco1/echo/eco/workload-60.log, written by make eco-echo-targets-case
ECHO pair 0 STU-C window 2 phase 0: interpolant 649.6, estimate 650.8, residual 13.8 rms, 33.4 dB below the interpolant, 286 interpolants
ECHO pair 0 STU-C window 2 phase 1: interpolant 627.5, estimate 623.2, residual 34.3 rms, 25.2 dB below the interpolant, 286 interpolants
ECHO pair 1 STU-R window 2 phase 0: interpolant 534.2, estimate 534.0, residual 11.7 rms, 33.2 dB below the interpolant, 286 interpolants
ECHO pair 1 STU-R window 2 phase 1: interpolant 380.1, estimate 382.9, residual 29.5 rms, 22.2 dB below the interpolant, 285 interpolants
BENCH PASS
