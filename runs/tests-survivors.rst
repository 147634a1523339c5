Tests for survivors 8 and 106
=============================

Sign-off's mutants check runs only the top testbench. Run f16 left two survivors there that a test can reach
in principle: 8, bit 4 of pair 1's tone detector window (real part) stuck at 1, and 106, pair 1's
``echo_decided`` stuck at 1 where the echo canceller writes the interpolated error into phase 1's error. This
record covers a check that now catches 106, a test for 8 that the receiver itself failed, the fix of that
failure in commit 834a73d, and the bench's run time.

Survivor 106: phase 1 of the STU-C echo training
------------------------------------------------

The mutant only matters in the STU-C echo training, the one phase where ``echo_decided`` is low, and only on
pair 1, which is the STU-C in the ``cold_r`` run. That training lasted 256 symbols in the bench (``DUR_ECHO``
16), one time constant at the cold runs' echo step of 8, and nothing looked at the taps it left. The timing
phase that follows holds both echo phases, so the host can read them through the memory map at leisure.

A probe copy of the bench read pair 1's taps as the timing phase began and fitted them against the line's echo,
with the receive instant fitted to both phases at once. With 256 and 512 symbols of training the RTL cancelled 2.4
and 7.0 dB at phase 0 and 3.0 and 6.9 dB at phase 1, and the mutant 2.0 and 4.9 dB at phase 0 but only 0.3 and 0.4
dB at phase 1. These probe reads ran partly into the equalizer training, so the figures show the trend only. With
1024 symbols the mutant's phase 1 moves away from the echo. So the interpolated error does not converge on the echo
in this training, although the run record "Echo phase 1 with the far end talking" expected it to.

The check follows from the "Loop steps" table in the section Registers of "cierzo interface": in the STU-C echo
training both phases adapt on their own residual, at a time constant of 2^*s* symbols, and the bench's far end is
silent then. The ``cold_r`` run now trains for 1024 symbols (``+dur_echo=64``), four time constants, where an ideal
loop would leave the tap error some 35 dB down. The bench reads both phases' 48 words in the timing phase, confirms
that the pair is still in it, and requires each phase to cancel at least 10 dB of the line's echo. A run that never
sees the timing phase fails. The check runs only where the training lasts four time constants or more, so the two
``cold_c`` runs are unchanged.

.. list-table::
   :header-rows: 1

   * - build
     - phase 0
     - phase 1
     - run
   * - RTL
     - 19.1 dB
     - 18.3 dB
     - BENCH PASS, 4891.8 us
   * - mutant 106 (quick loop on run f16's mutated netlist)
     - 8.1 dB
     - -6.7 dB
     - BENCH FAIL, 2 of 22 checks

::

    pair 1 echo training at 1019.8 us: instant 0.000 symbol, 8.1 dB cancelled at phase 0, -6.7 dB at phase 1
    BENCH FAIL pair 1 STU-C echo training converges phase 1: -6.7 dB of the line's echo cancelled after 1024 symbols

Survivor 8: first reversal near the tone floor
----------------------------------------------

The mutant moves only the dot products of the tone detector's windows, so near the 16-unit hold floor it can pass
the reversal test one block early, and the first reversal is then reported 62.5 us early. The tone detector
paragraph of "cierzo interface" (section Registers) says that the first reversal moves the decisions to the block
where it lies in line with the window. The test reads that as the window that starts in the reversal's block. In
the floor test of pair 1, once 40 units have set tone present, the far tone drops to the level under test for 340
us. The far end then reverses its carrier just after a plain-carrier report, so the reversal lies a few
microseconds into the next block, and its report must come four blocks after that plain-carrier report (218.75 to
281.25 us). The stage runs with ``+reversal_level=N``. For a sweep, ``+floor_phase=D`` sets the far carrier's phase
as the floor test starts, and ``+reversal_delay_us=T`` sends the reversal later.

Interval from the plain-carrier report to the reversal's report in the handshake run, 250.2 us for four blocks
and 187.8 us for three:

.. list-table::
   :header-rows: 1

   * - level
     - RTL reports early at start phase
     - mutant 8 reports early at start phase
   * - 18 units
     - all nine (unset, 0 to 315 in steps of 45)
     - all nine
   * - 20 units
     - unset, 0, 180
     - unset, 0, 135, 180
   * - 22 units
     - all nine
     - all but 135

A first probe in a copy of the bench, which was not kept, sent the reversal at a fixed time, about 0.16 of a
block into its block, and polled for its report. There the RTL was on time at 17, 18 and 20 units for all eight phases but early at 22 units for 0, 90 and
135 degrees, and the mutant was early at 18 units for 180 degrees, at 20 units for 135, 270 and 315, and at 22
units for 0, 90, 135 and 180.

So the receiver itself reports the first reversal a block early near the floor, in 21 of the 27 cases of the
table. We traced one case (22 units, phase 0) in the detector: the window energy reads 7 after its shift by 4,
so the reversal level, half plus an eighth of it, comes to 3 instead of 4.4. The test then sits at 3/7 of the
energy instead of 5/8, and the window one block early, which gives about (1 - f)/2 of it at a reversal f of a
block into its block, passes. The mutant's perturbation lands in the same margin.

In the table the mutant fails the test only where the RTL fails it too, except at 20 units and 135 degrees,
and at 22 units and 135 degrees the RTL fails and the mutant passes. With the reversal sent 3 us later at 20
units the RTL is on time at eight of the nine start phases, and the mutant is early at 180 degrees and at the
unset phase, where the RTL is early too. With 6 us only the unset phase is early, for both. In the probe at
about 0.16 of a block the mutant was early where the RTL was on time at 5 of 32 points. Whether the RTL meets
the rule at a given point rests on how its energy rounds, so it moves with the carrier phase, the level and the
reversal's place in the block. A sign-off test would have to use one of the few points picked by their outcome,
which holds a signature of the present rounding and not a rule of the interface. The stage therefore stayed
out of the sign-off runs until the fix of the next section. A test over several phases would also cost about
0.85 ms of simulated time for each one, since the tone must be lost and set again before the next first
reversal.

Reversal level at full precision
--------------------------------

Commit 834a73d forms the reversal level from the window energy as the accumulator holds it (26 bits), where the
energy had been stored shifted right by 4 in 22 bits and the level shifted back. The test of the previous
section became part of the handshake run (``+test=handshake +reversal_level=18``). The same sweep as above, with
three reversal delays at 20 units, was run on a bench built by sign-off's bench check (``--only design,bench``)
and on a copy of it in which pair 1's ``window_real`` reads bit 4 as 1, which is mutant 8:

.. list-table::
   :header-rows: 1

   * - cases
     - RTL of 834a73d
     - mutant 8 on that RTL
   * - 18, 20 and 22 units, nine start phases each
     - all 27 on time (250.2 us)
     - all 27 on time
   * - 20 units, nine start phases, reversal 3 and 6 us later
     - all 18 on time
     - all 18 on time

Every one of the 45 runs ends in BENCH PASS. With the full energy the test sits at 5/8 of the earlier window's
energy *E*, and a reversal *f* of a block into its block gives about -(1 - *f*/2) *E* in the window that starts
in its block and -(1 - *f*)/2 *E* in the window one block earlier. The early window is therefore at least 1/8 *E*
short of the level at any *f*, and the window in line passes for *f* under 3/4.

Mutant 8 adds 16 to the real part of a window whose bit 4 is 0, in the window and in its copy one bit later.
Its largest effect on the early window's product is 16 times the real part of the earlier window, which is
at most 16 |*w*| against a margin of |*w*|^2 / 8, so it can pass the test only for a window magnitude |*w*|
under 128. Near the floor the window magnitude is about 8 per unit of carrier amplitude (at 22 units the
energy read 7 after its shift, some 30,000 for |*w*|^2), and tone present holds down to about 17 units, or
|*w*| near 136. The mutant therefore reaches the output only where the far tone is below the hold floor, at
most eight blocks before tone present falls, or for a reversal near 3/4 of a block, where the test's margin is
the design's own choice of level rather than a rule of the interface. This is arithmetic on the detector, not a
proof, and the runs above agree with it. Mutant 8 stays a survivor.

Run m8, sign-off's bench, coverage and mutants checks on 834a73d
(``--only lock,design,bench,coverage,mutants -j 4``, 19 minutes, beside a ``make final`` for part of the time),
reads:

::

    PASS  bench        16 of 16 items passed, 138 s
    PASS  coverage     7 of 7 items passed, 150 s
    PASS  mutants      2 of 2 items passed, 1139 s
    all     90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    control 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The draw is unchanged. Mutant 20 was proved equivalent within its minute in this run, so 0, 8 and 17 are the
survivors over all modules and 90, 95, 101 and 102 in control logic. The handshake run, with the reversal stage
now in it, catches mutants 15 and 105 as before. Coverage holds at 99.37% of lines and 99.32% of branches, and
the twelve runs took 35.7 s together (``rtl_simulation_s``), 9.4 s of it in the handshake run.

Run time
--------

Times are for one run alone on an otherwise idle machine, every run from the same bench build.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``cold_r``
     - 4356.1 us, 3.18 s
     - 4891.8 us, 3.28 s (``+dur_echo=64``)
   * - ``handshake``
     - 8498.9 us, 5.46 s
     - unchanged; 9215.1 us with ``+reversal_level=20``
   * - all twelve runs, one after another
     - 24.25 s
     - 24.35 s

Sign-off
--------

Sign-off's bench, coverage and mutants checks (``--only bench,coverage,mutants -j 4``) ran twice, on commit
64cd6ee and again on commit 3cb1308, which only adds the opt-in delay to the reversal stage. Both runs pass all
three checks with the same mutant results, and the control bar gains one over run f16. The second run reads:

::

    PASS  bench        16 of 16 items passed, 130 s
    PASS  coverage     7 of 7 items passed, 134 s
    PASS  mutants      2 of 2 items passed, 1152 s
    all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    control pass 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The mutants list reads for the two survivors:

::

    8,all,survived,,"rtl/rx_tone.sv:202: u_core.u_pair1.u_rx.u_tone.window_real[4] stuck at 1 (Yosys's $aldff, pin Q, bit 4 of 18)"
    106,control,caught,"test=cold_r,dur_echo=64","rtl/ec_top.sv:430: u_core.u_pair1.u_act.u_fsm.echo_decided stuck at 1 as the condition of 'if (echo_decided) begin', in the logic of u_core.u_pair1.u_ec.error1"

The other survivors are run f16's: 0, 17 and 20 over all modules, 90, 95, 101 and 102 in control logic. Coverage
holds at 99.37% of lines and 99.32% of branches.

.. list-table:: Bench time in sign-off (``rtl_simulation_s`` and the two changed runs)
   :header-rows: 1

   * - sign-off run
     - twelve runs
     - ``cold_r``
     - ``handshake``
   * - run f16 (before)
     - 34.3 s
     - 3.8 s
     - 8.0 s
   * - 64cd6ee
     - 28.1 s
     - 3.9 s
     - 6.6 s
   * - 3cb1308
     - 35.4 s
     - 5.6 s
     - 8.7 s

The spread comes from the machine's load, which the handshake run, unchanged in simulated time, shows as well.
The second figure is 0.6 s under the 36 s that the bench may take and 4.6 s under sign-off's limit of 40 s.

What failed or went unchecked
-----------------------------

* Survivor 8 is not caught. Before commit 834a73d the receiver reported the first reversal near the floor one
  block (62.5 us) early, with the same bits. That commit removed the rounding, and the reversal test now runs in
  the handshake run. The reason given above for why no test above the hold floor reaches 8 rests on arithmetic,
  not on a proof.
* The quick loop ran mutants 8 and 106 only, on run f16's mutated netlist with this bench.
* Pair 0's STU-C echo training (the ``cold_c`` runs) still lasts 256 symbols and is not checked.
* How often a pass starts between the phase-0 and phase-1 residuals was not measured.
* The 10 dB bound rests on the bench's one line and the cold runs' echo step of 8.
* The run record "Echo phase 1 with the far end talking" expected the interpolated error to converge on the
  echo. This record shows that it does not, and that record now points here.
