silent-window lines of build/cierzo_eco1/echo/eco/workload-20.log, written by make eco-echo-targets-case
ECHO pair 0 STU-C window 2 phase 0: interpolant 659.6, estimate 657.2, residual 15.6 rms, 32.5 dB below the interpolant, 286 interpolants
ECHO pair 0 STU-C window 2 phase 1: interpolant 641.2, estimate 642.6, residual 39.8 rms, 24.1 dB below the interpolant, 286 interpolants
ECHO pair 1 STU-R window 2 phase 0: interpolant 506.5, estimate 505.7, residual 11.9 rms, 32.6 dB below the interpolant, 286 interpolants
ECHO pair 1 STU-R window 2 phase 1: interpolant 386.7, estimate 391.9, residual 28.9 rms, 22.5 dB below the interpolant, 285 interpolants
BENCH PASS
