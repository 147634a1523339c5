silent-window lines of build/cierzo_eco1/echo/eco/cold_c-60.log, written by make eco-echo-targets-case
ECHO pair 0 STU-C window 2 phase 0: interpolant 652.0, estimate 652.9, residual 10.3 rms, 36.0 dB below the interpolant, 286 interpolants
ECHO pair 0 STU-C window 2 phase 1: interpolant 630.2, estimate 635.6, residual 25.4 rms, 27.9 dB below the interpolant, 285 interpolants
ECHO pair 1 STU-R window 2 phase 0: interpolant 508.1, estimate 508.3, residual 9.0 rms, 35.0 dB below the interpolant, 286 interpolants
ECHO pair 1 STU-R window 2 phase 1: interpolant 378.8, estimate 378.0, residual 23.4 rms, 24.2 dB below the interpolant, 285 interpolants
BENCH PASS
