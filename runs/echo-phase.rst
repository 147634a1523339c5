Echo phase 1 with the far end talking
=====================================

The echo probe of the run record "Tests for the weak spots of run f12" found the canceller's second receive
phase (phase 1, the half-symbol sample) all but untrained in data mode after a cold start. Phase 1 adapted only
on its raw residual, and only while the far end was silent. An STU-R never meets that, so its phase-1 estimate
stayed exactly 0. An STU-C trains phase 1 in its echo training, and then timing acquisition moves the sampling
instant while phase 1 holds, because ec_top held it whenever the slicer error drove phase 0. On the 48-tap RTL
at the branch start (commit 985f163) the probe gives 378 to 656 rms of residual echo on phase 1, 0 to 3.6 dB
below the echo, against 31 to 50 rms on phase 0.

Fix
---

Wherever phase 0 takes the slicer error (cold equalizer training, STU-R echo training, the exchange up to the
far frame, data mode), phase 1 now adapts on its own residual with the far end's signal taken out as well as we
can. The far signal is band limited, so the half-band interpolant of the phase-0 residuals around the sample,
(9 (r0(m) + r0(m+1)) - r0(m-1) - r0(m+2)) / 16, predicts it, and the error is r1(m) less that prediction. It
waits two symbols for r0(m+2). Phase 1 takes the echo step plus 3, clamped at 15, which is 2^-13 in data mode
with the default steps. The plan's section "Loop steps" derives the step from the error's noise. The STU-C echo
training is as before.

The noise figure for that derivation came from a copy of the probe bench that also summed the interpolant's
error in the echo windows of the cold STU-C run, at the branch start. With the far end talking the error was 630
and 546 rms on pairs 0 and 1, and 421 and 397 rms in the silent window, where it is only the phase-1 echo that
the canceller left. So the far signal that the prediction leaves is about 470 and 375 rms, against 5167 and
4507 rms of far signal in the raw phase-1 residual. That copy was not kept.

A first version (commit fa81c6b) adapted phase 1 on the raw residual at the echo step plus 5 (2^-15 in data
mode). It passed the bench, but its noise is the whole far signal: after 60 ms of data mode the probe still
read 145 to 178 rms on phase 1 of the cold runs, and the warm STU-R pair of the workload run went from 7 to
238 rms in its 1.5 ms of data mode. Commit ff81e94 replaced it with the interpolated error.

Tests
-----

The echo canceller's unit bench gained a test in which the decided error drives phase 0 and phase 1 meets a
line echo of 606 rms under a far signal of 2380 rms (two tones and white noise, uncorrelated with our symbols).
The bench's model follows the RTL's error exactly, and the phase-1 taps are read back through the memory port.
The test fails if the residual echo they leave is above 101 rms (a sixth of the echo) after 16,000 symbols at
echo steps 7 and 8.

.. list-table:: Unit bench, phase-1 residual echo (rms) from the taps read back
   :header-rows: 1

   * - symbols
     - branch start (985f163)
     - raw residual (fa81c6b)
     - interpolated error (ff81e94)
   * - 0
     - 606.3
     - 606.3
     - 606.4
   * - 2000
     - 606.3
     - 556.5
     - 82.3
   * - 8000
     - 606.3
     - 509.2
     - 54.6
   * - 16000
     - 606.3
     - 618.6
     - 38.5
   * - result
     - BENCH FAIL
     - BENCH FAIL
     - BENCH PASS

The probe's runs now take ``+echo_settle_ms``, and ``make echo-probe`` runs 60 ms of data mode ahead of the
echo windows, printing the residual of the taps every millisecond. The top bench's data mode (300 us of payload
in the cold runs) is too short to show phase 1 settled, so convergence is measured in the probe only, and no
bench run checks it.

Residual echo
-------------

Figures are from the probe's silent window after 60 ms of data mode (``make echo-probe``), at the branch start
(985f163 with the probe's settling added) and at commit ff81e94, in rms at the interpolator's scale. The far
end's signal in the first window is 4400 to 5750 rms at both phases.

.. list-table:: Residual echo after 60 ms of data mode, rms (dB below the echo)
   :header-rows: 1

   * - run
     - pair, role
     - phase 0 before
     - phase 0 after
     - phase 1 before
     - phase 1 after
   * - cold_c
     - 0, STU-C
     - 41.1 (24.0)
     - 10.7 (35.7)
     - 420.2 (3.6)
     - 42.6 (23.4)
   * - cold_c
     - 1, STU-R
     - 41.8 (21.7)
     - 8.9 (35.2)
     - 377.6 (0.0)
     - 28.8 (22.3)
   * - cold_r
     - 0, STU-R
     - 49.8 (22.7)
     - 11.4 (35.5)
     - 655.8 (0.0)
     - 35.7 (25.2)
   * - cold_r
     - 1, STU-C
     - 33.6 (22.7)
     - 12.9 (30.9)
     - 449.2 (0.2)
     - 27.4 (24.4)
   * - workload (warm)
     - 0, STU-C
     - 14.5 (33.0)
     - 13.4 (33.7)
     - 57.1 (20.8)
     - 56.5 (20.9)
   * - workload (warm)
     - 1, STU-R
     - 12.5 (32.6)
     - 13.0 (32.4)
     - 20.4 (25.4)
     - 50.8 (17.6)

Phase 1 now cancels 22 to 25 dB after a cold start in both roles. Phase 0's update is unchanged, yet its cold
residual fell from 34 to 50 rms to 9 to 13 rms, because the slicer error that drives it no longer carries the
phase-1 echo through the FFE. The cost is on a warm start whose stored phase 1 was already good: the workload's
STU-R pair tracks down to its noise floor of about 50 rms, where the held taps kept 20 rms. That floor is still
some 40 dB below the far signal.

The bench's own print reads the taps at the end of its data mode, 0.45 ms in, with no settling:

.. list-table:: Bench print, residual echo of the taps, phase 0 / phase 1 (rms)
   :header-rows: 1

   * - run
     - pair
     - before (985f163)
     - after (ff81e94)
   * - cold_c (seed 5)
     - 0 / 1
     - 44.3 / 431.9, 35.6 / 386.7
     - 33.9 / 248.4, 28.4 / 277.8
   * - cold_c +own_end
     - 0 / 1
     - 56.4 / 437.3, 37.0 / 386.7
     - 33.6 / 241.0, 29.2 / 276.0
   * - cold_r
     - 0 / 1
     - 47.0 / 624.3, 27.8 / 471.0
     - 34.3 / 446.0, 19.2 / 222.3
   * - workload
     - 0 / 1
     - 12.7 / 60.6, 8.6 / 7.3
     - 13.1 / 82.1, 8.6 / 46.6

Convergence
-----------

Data mode begins at 3.25 ms in both cold runs. The probe's taps read as below (phase-1 residual, rms). From 446
to 106 rms in 7.7 ms is a time constant of 5.4 ms, against 5.7 ms (8192 symbols) for 2^-13 at the 2-PAM
power. Before the change the same prints stayed at 385 to 624 rms over the whole 60 ms.

.. list-table:: Phase-1 residual echo of the taps during data mode, rms
   :header-rows: 1

   * - time
     - cold_c pair 0 (STU-C)
     - cold_c pair 1 (STU-R)
     - cold_r pair 0 (STU-R)
     - cold_r pair 1 (STU-C)
   * - 3.7 ms
     - 248.4
     - 277.8
     - 446.0
     - 222.3
   * - 6.6 ms
     - 140.5
     - 154.8
     - 259.0
     - 123.0
   * - 9.0 ms
     - 91.3
     - 102.3
     - 169.4
     - 76.5
   * - 11.4 ms
     - 62.2
     - 68.1
     - 106.0
     - 56.2
   * - 15.0 ms
     - 42.4
     - 39.0
     - 55.6
     - 38.7
   * - 26.9 ms
     - 34.8
     - 30.2
     - 37.4
     - 29.6
   * - 75.6 ms
     - 38.9
     - 23.4
     - 29.8
     - 24.8

Checks
------

The sign-off bench (``--only lock,design,bench -j 3``) passed 12 of 12 runs at ff81e94 with pass_cycles 64 and
payload_kbps 5714, as at the branch start. ``make unit`` passes all ten unit benches and ``make loop`` still
reports loop_cycles 15 (limit 16). Sign-off's coverage check (``--only coverage -j 3``) passes with 99.37% of lines and
99.32% of branches. The one new point that no run reaches is the clamp of the phase-1 step, which needs an echo
step of 13 or more in a decided phase.

Synthesis (``make synth THREADS=3``) at commit 9159574 gives 105,041 cells, 19,058 of them registers, and
3,655,605 um2 over all instances, against 104,056 cells, 18,870 registers and 3,640,646 um2 for the same RTL as
the branch start (run s3 in the run record "Echo span at 48 taps"). The 188 new registers are, in each pair, the three phase-0
residuals, the two waiting phase-1 residuals with their tags and the phase-1 step. The outline script
reads 2,009,770 um2 of logic after scan, 0.89% above the frozen netlist's 1,992,116, which is inside the 2% that
would resize the outline. Synthesis estimates a clock miss of 0.60 ns (1.32 ns in run s3), with its latest path
in pair 1's FFE update as before.

Sign-off's mutants check (``--only mutants -j 3``, 1555 s) passes with 27 of 30 over all modules and 15 of 20
in control logic (bars 26 and 14), against 26 and 16 in run m7. Its report reads:

::

    note: survivor 106 (control): rtl/ec_top.sv:430: u_core.u_pair1.u_act.u_fsm.echo_decided stuck at 1 as the
    condition of 'if (echo_decided) begin', in the logic of u_core.u_pair1.u_ec.error1

Survivors 0, 8, 17, 90, 95, 101 and 102 are those of the run record "Tests for the weak spots of run f12". The
new survivor 106 writes the interpolated error into phase 1's error at every phase-0 residual, also in the STU-C
echo training. There the raw phase-1 residual follows a few cycles later and overwrites it, so only a pass that
starts between the two takes the interpolated error, and with the far end silent that error also converges on
the echo. The echo canceller's unit bench catches it (a copy of ec_top with the condition tied high fails from
cycle 2951, ``read ram 1 word 14: da5cf670, expected da5c0d0e``), but sign-off's check runs only the top bench,
and no top-bench test for it was found. The run record "Tests for survivors 8 and 106" has since added one: the
cold_r run checks the STU-C echo training of pair 1 after 1024 symbols, where the mutant leaves phase 1 at -6.7
dB against 18.3 dB without it. The interpolated error does not converge on the echo, as assumed above.

The bench check at commit 9159574 passed 12 of 12 again, with the note that the runs took 41 s in all (28 s at
the branch start). The load average was 5 to 6, and the registers and handshake runs, whose work the change does
not touch, were 16 to 48% slower as well.

Not done
--------

No bench run checks phase 1's convergence, because it needs some 10 ms of data mode. The figures rest on the
bench's one line. The interpolant's noise figure came from a copy of the probe that was not kept. The warm
STU-R phase-1 floor of 50 rms is the price of tracking, and no step between that and holding was tried.
