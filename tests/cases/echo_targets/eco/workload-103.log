silent-window lines of build/cierzo_eco1/echo/eco/workload-103.log, written by make eco-echo-targets-case, with the residual of pair 1 phase 1 raised to 31.5 rms
ECHO pair 0 STU-C window 2 phase 0: interpolant 658.7, estimate 657.6, residual 15.1 rms, 32.8 dB below the interpolant, 285 interpolants
ECHO pair 0 STU-C window 2 phase 1: interpolant 633.5, estimate 637.3, residual 36.2 rms, 24.9 dB below the interpolant, 286 interpolants
ECHO pair 1 STU-R window 2 phase 0: interpolant 511.7, estimate 514.4, residual 12.4 rms, 32.3 dB below the interpolant, 286 interpolants
ECHO pair 1 STU-R window 2 phase 1: interpolant 367.8, estimate 363.3, residual 31.5 rms, 23.0 dB below the interpolant, 286 interpolants
BENCH PASS
