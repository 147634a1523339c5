ECO 1: two phase-1 steps in data mode
=====================================

The run record "Echo phase 1 with the far end talking" left phase 1 of the echo canceller on one data-mode step,
the echo step plus 3 (2^-13 with the default steps). After a cold start it settled over some 20 ms of data
mode, and the warm STU-R of the workload run tracked from the 20.4 rms that its stored taps kept up to 50.8 rms.
ECO 1 gives phase 1 the echo step plus 2 (2^-12) from the start of a cold data mode and the echo step plus 5
(2^-15) after 12,288 symbols of data mode, or from the start after a warm start. The plan's section "Loop steps"
derives both steps and the switch, and the interface document specifies the count and ``PAIR_STATUS`` bit 12.
rtl/ and tb/ are unchanged. The change is ``eco/echo_step/rtl.patch`` (commit a1349a5) and its tests are
``eco/echo_step/bench.patch`` (commits b799a3b and a10864a), which ``make eco-src`` applies to the copy in the build folder.

Change
------

.. list-table:: Registers of the change, in each pair
   :header-rows: 1

   * - module
     - register
     - width
     - change
   * - ``act_fsm``
     - ``data_symbols``
     - 14
     - new: transmit strobes of data mode, cleared outside it, stops at 12,288
   * - ``act_fsm``
     - ``phase1_fine``
     - 1
     - new: data mode and either a warm start or the count at 12,288
   * - ``ec_top``
     - ``pass_step1``
     - 4
     - next-state logic takes ``data_mode`` and ``phase1_fine``
   * - ``act_regs``
     - ``reg_rdata``
     - 16
     - bit 12 reads ``phase1_fine`` through the status word; the release reads a constant 0 there

The new flops are 30 in all. ``phase1_extra`` in ``ec_top`` is a wire: the offset (2, 3 or 5) ahead of the
adder and clamp that were already there, so the phase-1 step stays four bits wide.

Derivation against the probe
----------------------------

The probe's points are settling times (``+echo_settle_ms``). Each millisecond of settling also reads both
pairs' taps, so it takes 1.19 ms, and the silent windows at 20, 60 and 103 ms open 25.1, 72.6 and 123.6 ms into
a cold data mode. 103 ms was chosen for the end of the window: the switch at 8.6 ms plus five time constants of
2^-15 is 123.3 ms. The bench's probe watchdog grew with it (``bench.patch``), because the release's allowance of
1 ms per millisecond of settling stopped the first 123 ms trials.

.. list-table:: Law of the plan's section "Loop steps" against the probe (rms, phase 1)
   :header-rows: 1

   * - figure
     - law
     - probe
     - run
   * - warm STU-R, 2^-15, 60 ms
     - 29.5 (fitted)
     - 29.5
     - e2
   * - warm STU-R, end of window
     - 29.5
     - 26.1
     - e3
   * - cold_c pair 0 (STU-C), 20 ms
     - 35.9
     - 32.8
     - e3
   * - cold_c pair 1 (STU-R), 20 ms
     - 25.1
     - 31.6
     - e3
   * - cold_r pair 0 (STU-R), 20 ms
     - 32.1
     - 32.8
     - e3
   * - cold_r pair 1 (STU-C), 20 ms
     - 24.3
     - 32.1
     - e3
   * - cold pairs, end of window
     - 16.3 to 23.2
     - 22.7 to 29.4
     - e3

The law held for the warm start and for the two pair-0 roles at 20 ms (within 3.1 rms), and was optimistic by
6.5 and 7.8 rms for the two pair-1 roles at 20 ms and by 3 to 9 rms at the end of the window. The probe's tap
prints show where. At the switch they read 39 to 45 rms against the law's 39 to 61, so the larger step had done
its part. After it the excess fell with about 13 ms on cold_c pair 0 rather than 11.4 ms, and the floor at
2^-15 came out above the law's, so F taken from the phase-0 residual is too low for the cold pairs.

Probe figures
-------------

Run e1 is ``make echo-probe`` of release 1.1 at 60 ms, with the cold runs at 20 ms as well. Run e3 is ``make
eco-echo-probe`` at commit 2c172f6, which runs release 1.1 and ECO 1 on the patched bench at 20, 60 and 103 ms.
Its release figures at 20 and 60 ms equal run e1's to the last digit, and a second run at commit a10864a, with
the later tests in the bench, gave every figure again. Figures are the silent window's residual
in rms at the interpolator's scale, release 1.1 first and ECO 1 second.

.. list-table:: Residual echo, release 1.1 / ECO 1 (rms)
   :header-rows: 1

   * - run, pair, role
     - phase 0, 20 ms
     - phase 0, 60 ms
     - phase 0, 103 ms
     - phase 1, 20 ms
     - phase 1, 60 ms
     - phase 1, 103 ms
   * - cold_c, 0, STU-C
     - 10.5 / 10.3
     - 10.7 / 10.3
     - 10.8 / 10.9
     - 35.8 / 32.8
     - 42.6 / 25.4
     - 50.5 / 26.1
   * - cold_c, 1, STU-R
     - 9.2 / 9.0
     - 8.9 / 9.0
     - 10.1 / 9.8
     - 32.7 / 31.6
     - 28.8 / 23.4
     - 29.2 / 22.7
   * - cold_r, 0, STU-R
     - 10.2 / 10.6
     - 11.4 / 11.2
     - 11.4 / 11.1
     - 35.4 / 32.8
     - 35.7 / 27.2
     - 50.1 / 29.4
   * - cold_r, 1, STU-C
     - 11.8 / 11.7
     - 12.9 / 12.8
     - 12.1 / 12.1
     - 33.1 / 32.1
     - 27.4 / 20.8
     - 29.2 / 23.2
   * - workload, 0, STU-C (warm)
     - 15.1 / 15.6
     - 13.4 / 13.8
     - 15.0 / 15.1
     - 68.4 / 39.8
     - 56.5 / 34.3
     - 68.5 / 36.2
   * - workload, 1, STU-R (warm)
     - 11.7 / 11.9
     - 13.0 / 11.7
     - 13.2 / 12.4
     - 49.9 / 28.9
     - 50.8 / 29.5
     - 47.4 / 26.1

The check reads:

::

    PASS warm STU-R phase 1 at 103 ms at most 30 rms: 26.1 rms against 30.0
    FAIL cold_c pair 1 STU-R phase 1 at 20 ms no higher than release 1.1 at 60 ms: 31.6 rms against 28.8
    FAIL cold_r pair 1 STU-C phase 1 at 20 ms no higher than release 1.1 at 60 ms: 32.1 rms against 27.4
    echo targets: 2 of 27 missed, 0 input problems

25 of 27 targets are met. The warm STU-R ends at 26.1 rms against 30, and the warm STU-C gains as much (56.5 to
34.3 rms at 60 ms). Every cold pair ends the window 4.2 to 16.5 rms under release 1.1's 60 ms figure, and no
phase-0 figure is more than 0.3 dB worse at any point. Every run of the probe ended in BENCH PASS, with the
payload of the cold and workload runs bit-exact both ways.

Missed: the 20 ms point for the pair-1 roles
--------------------------------------------

At 20 ms the cold_c STU-R reads 31.6 rms against 28.8 and the cold_r STU-C 32.1 against 27.4. Three more
schedules ran the cold runs to the 20 ms point as copies of the patch with other constants (run e4):

.. list-table:: Phase 1 at the 20 ms point by schedule (rms)
   :header-rows: 1

   * - schedule
     - cold_c 0, STU-C
     - cold_c 1, STU-R
     - cold_r 0, STU-R
     - cold_r 1, STU-C
   * - target (release 1.1, 60 ms)
     - 42.6
     - 28.8
     - 35.7
     - 27.4
   * - 2^-12 to 2^-15 at 12,288 (ECO 1)
     - 32.8
     - 31.6
     - 32.8
     - 32.1
   * - 2^-12 to 2^-15 at 8,192
     - 32.9
     - 34.5
     - 48.8
     - 30.7
   * - 2^-12 to 2^-15 at 16,383
     - 36.3
     - 28.4
     - 32.7
     - 32.6
   * - 2^-11 to 2^-15 at 6,144
     - 39.5
     - 30.9
     - 45.2
     - 36.4

No schedule meets the cold_r STU-C target. Its best figure is 30.7 rms, with the switch at 8,192 symbols, which
in turn misses cold_r's STU-R by 13.1 rms. The cold_c STU-R target is met only with the switch at 16,383 symbols
(28.4 against 28.8), which costs 2.9 ms more of data mode in the bench's switch check and still misses cold_r's
STU-C. We kept 12,288, which the law puts ahead and which meets the two pair-0 targets with 2.9 and 9.8 rms to
spare. The cause is the one the plan names: the excess of the larger step decays with half the time constant
of 2^-15, 11.4 ms or more, so by 25 ms of data mode phase 1 is still near release 1.1's own floor at 2^-13,
while the targets are single window figures of that floor (release 1.1 itself reads 32.7 and 33.1 rms for these
pairs at 20 ms). The tap prints averaged over 15 to 21 ms of data mode read 31.4 and 32.8 rms on ECO 1 against
29.2 and 28.9 on release 1.1, so at 20 ms ECO 1 is no better on these two pairs. Over 28 to 36 ms they read
22.5 and 25.1 against 24.3 and 26.2, and over 40 to 70 ms 17.4 and 19.6 against 27.7 and 25.9.

Tests
-----

``eco/echo_step/bench.patch`` adds:

- ``ec_top_tb``: the model takes the phase-1 offset from ``data_mode`` and ``phase1_fine`` (plus 3, plus 2, plus
  5, clamped at 15), and a new section runs 40 passes each at echo step 10 in data mode, after the switch, and
  at echo step 12 after the switch (clamped), with every word held to the model;
- ``act_pair_tb``: a monitor that counts each pair's transmit strobes of data mode and requires the switch two
  cycles after the 12,288th, or with data mode after a warm start, never outside data mode and never undone in
  it; the warm start reads bit 12 set, a retrain by lost strobes 6,000 symbols into data mode must switch 12,288
  symbols into the new data mode with bit 12 read clear four symbols ahead and set after it, and a reset in the
  cycle of the switch leaves the flag clear, the count at zero and ``PAIR_STATUS`` at its reset value;
- ``cierzo_tb``, run ``cold_r``: pair 1's bit 12 is polled around its 12,288th data symbol, counted by the far
  end from the chip's first data word, and pair 0's is read once on each side; pair 1's phase-1 taps are read
  twice 512 symbols apart before the switch and again after it, and their movement must fall below 0.18 of
  its value before (the steps give an eighth, one place less a quarter);
- ``cierzo_tb``, run ``workload``: both warm pairs read bit 12 set as the traffic starts.

Both unit benches end in BENCH PASS on the patched copy, as do the other eight. Each fails on a copy of the RTL
with the fault it targets:

.. list-table:: Unit benches on faulty copies
   :header-rows: 1

   * - copy
     - bench
     - first error
   * - switch at 12,289
     - act_pair_tb
     - ``phase-1 switch after 12289 data-mode strobes``
   * - count kept over a retrain
     - act_pair_tb
     - ``phase-1 switch after 6283 data-mode strobes``
   * - no switch after a warm start
     - act_pair_tb
     - ``warm data mode without the smaller phase-1 step``
   * - no reset of the count and the flag
     - act_pair_tb
     - ``reset in the cycle of the switch: phase-1 switch 0, count 12288``
   * - larger step plus 3
     - ec_top_tb
     - ``handoff of symbol 16108: 002b fd9b, expected 002b fd9c``
   * - smaller step plus 4
     - ec_top_tb
     - ``handoff of symbol 16159: 0006 ff09, expected 0006 ff0a``

The top bench's check sees the switch between far-end symbols 12,286 and 12,287, since the status shows the
switch one or two symbols after the far end has counted the symbol. It catches the switch moved by one or two
symbols either way (copies switching at 12,286, 12,287, 12,289 and 12,290 fail) and a switch that never comes,
in simulator runs of those copies. A one-symbol shift is at the edge of what a status read resolves, so the unit bench is the exact test.

::

    pair 1 phase-1 switch after data symbol 12286 and by 12287
    BENCH FAIL pair 1 switches phase 1 to its smaller step at the 12,288th data symbol: PAIR_STATUS bit 12 clear at symbol 12287, set by 12289

Sign-off's bench (``--only lock,design,bench -j 4``) passes 12 of 12 on the patched copy with pass_cycles 64 and
payload_kbps 5714 (run b6, and again in runs m9 and m10).

The checks cost 7.9 ms of simulated data mode in ``cold_r`` (4.9 to 12.8 ms), 7.5 ms for the switch and 0.4
ms for the taps after it, and 6 us in ``workload``. ``cold_r``'s binary took 4.1 to 7.3 s before and 11.2 to
17.1 s after on one core, with the machine at a load of 14 to 17, and sign-off's bench figure read 37.4 s
before (at a1349a5) and 44 to 51 s after, all on a loaded machine. At the 0.7 to 0.85 s a
millisecond that ``cold_r`` takes on a quieter machine, the checks add some 5.5 to 6.7 s, which the faster bench
has to make room for within its 32 s. The switch symbol fixes most of that cost: the check can only come after
12,288 symbols of a cold data mode.

Mutants and coverage
--------------------

Sign-off's coverage and mutants checks (``--only lock,design,bench,coverage,mutants -j 4``) ran on the patched
copy at commit b799a3b (run m9). Coverage passes with 99.37% of lines and 99.32% of branches. The one new
branch arm that no run reaches is the old one: the phase-1 clamp, which needs an echo step of 11 or more in data
mode. Mutants pass with 27 of 30 over all modules and 16 of 20 in control logic, with the survivors 0, 8, 17,
90, 95, 101 and 102 of run m8. None of the drawn mutants lies in the code that ECO 1 changes, so the draw says
nothing about it.

We therefore ran the mutants of the changed code that matter by hand, each as a copy of the patched RTL, on
the top bench's runs that should catch them (the simulator, one run each). Three survived the bench of commit
b799a3b, which saw the switch only through bit 12, and the bench patch now has tests for them:

.. list-table:: Hand mutants of the changed code on the top bench
   :header-rows: 1

   * - mutant
     - run
     - bench of b799a3b
     - bench now
   * - switch at 12,286, 12,287, 12,289 or 12,290
     - cold_r
     - caught
     - caught
   * - switch never comes in a cold data mode
     - cold_r
     - caught
     - caught
   * - ``phase1_fine`` stuck at 0 in ``ec_top``'s offset
     - cold_r
     - survived
     - caught: taps move 36.44 before, 31.11 after
   * - ``data_mode`` stuck at 0 in ``ec_top``'s offset (plus 3 before the switch)
     - cold_r
     - survived
     - caught: taps move 18.89 before, 5.39 after
   * - ``warm_run`` stuck at 0 in ``phase1_fine``
     - workload
     - survived
     - caught: ``PAIR_STATUS 00a8``
   * - count not cleared outside data mode
     - none
     - survives
     - survives

The last one needs a second cold data mode of 12,288 symbols in one run, some 9 ms more, and stays a known
weakness of the top bench; the unit bench catches it. On the RTL, pair 1's taps move 36.44 before the switch
and 4.72 after it, a ratio of 0.13 against the eighth that the steps give. Sign-off's second run with the new
tests (run m10, commit a10864a, 1338 s for mutants) gives the same: 99.37% and 99.32%, 27 of 30 and 16 of 20,
the same seven survivors, and the bench's runs took 44 s in all on the loaded machine.

Not done
--------

The layout side (synthesis of the copy, the cone copy and sign-off of the ECO level) is not part of this record,
and no synthesis of the patched copy was run here. ``reg_rdata`` bit 12 is constant in release 1.1, so synthesis
may have removed that flop there. The probe figures rest on one line and one seed per run, and a window
figure moves a lot between points at one step (release 1.1's cold_c STU-C reads 35.8, 42.6 and 50.5 rms at 20,
60 and 103 ms), so the 0.4 rms by which the switch at 16,383 met cold_c's STU-R is within that spread. The law's figures for cold pairs use release 1.1's phase-0
residual for F, which run e3 shows to be too low. The host write of the echo step while the count runs is
specified but tested only in ``ec_top_tb`` (a step change after the switch), not in the sequencer's bench. The
phase-1 clamp stays the one line that no bench run reaches, as before.
