silent-window lines of build/cierzo_eco1/echo/eco/cold_r-103.log, written by make eco-echo-targets-case
ECHO pair 0 STU-R window 2 phase 0: interpolant 664.9, estimate 664.3, residual 11.1 rms, 35.5 dB below the interpolant, 286 interpolants
ECHO pair 0 STU-R window 2 phase 1: interpolant 630.7, estimate 625.9, residual 29.4 rms, 26.6 dB below the interpolant, 286 interpolants
ECHO pair 1 STU-C window 2 phase 0: interpolant 495.7, estimate 495.7, residual 12.1 rms, 32.3 dB below the interpolant, 286 interpolants
ECHO pair 1 STU-C window 2 phase 1: interpolant 491.5, estimate 496.0, residual 23.2 rms, 26.5 dB below the interpolant, 286 interpolants
BENCH PASS
