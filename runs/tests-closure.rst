Tests for the weak spots of run f12
===================================

Run f12 passed both mutant bars by one or two (27 of 30 over all modules, 16 of 20 in control logic) and left
two listed weaknesses in the bench: no run reached the coefficient exchange's own end, and the STU-R echo
canceller's second phase was thought to train only while the far end is silent. This record covers the tests
added for them on the f12 RTL (commit 3feeb6b, ECHO_TAPS 64), what they showed, and what no test could reach.

Tests added
-----------

.. list-table::
   :header-rows: 1

   * - test
     - where
     - aimed at
     - result
   * - an STU-C exchange of 2 x 16 symbols ends on its third sync after the far frame, an STU-R one too, and an
       STU-C exchange of 440 x 16 symbols ends on its length, with the far end's data held back
     - activation pair unit bench
     - the exchange's own end
     - passes; fails with three syncs cut to two and with the length ignored
   * - both far ends hold their data until the chip's first data word, and each pair's exchange must end on the
       last bit of its third sync after the far frame (or on its length)
     - new run ``cold_c +own_end`` of the top bench
     - the exchange's own end in sign-off's bench, so that mutants of it can be caught
     - passes with exchanges of 5200 symbols on both pairs; fails on both at 3904 with three syncs cut to two
   * - pair 1's tone present against the fixed floors: a far tone of 22 units neither sets it nor lets it fall,
       40 units sets it, 10 units lets it fall
     - handshake run of the top bench, beside pair 0's end of the exchange
     - the tone detector of pair 1, where survivor 8 lies
     - passes; fails with the 22 and 10 unit levels raised to 40 and 22
   * - residual echo of both receive phases of both pairs, with the far end silent and the data-mode loops
       frozen
     - ``make echo-probe``: echo windows of the cold and workload runs (``+echo_window``) and a probe bench of
       the interpolator sum
     - the STU-R echo canceller's second phase
     - figures below; fails when a run reports no silent window

A first answer to survivor 8, pair 1 taking 16 DPSK bits from a far tone of 36 units (commit 58f44b7), passed
but left 8 alive in run m6, and it cost 5 ms of simulated time. The floor test replaced it.

The exchange tests print what they measured, for example from the unit bench:

::

    pair 0 exchange: far frame taken after 2687 own bits, left after 6496 bits and 6496 symbols (syncs give 6496, length 32)
    pair 1 exchange: far frame taken after 2527 own bits, left after 5200 bits and 5200 symbols (syncs give 5200, length 32)
    pair 0 exchange: far frame taken after 2688 own bits, left after 7040 bits and 7040 symbols (syncs give 6496, length 7040)

With ``SYNCS_AFTER_FAR`` set to two in a copy of the sequencer the first line reads 5200 bits and the bench
fails on both sync cases; with the exchange's length dropped from its end condition the third case leaves
after 6496 symbols and fails. The interface's exchange section now states the rule with this example.

In the top bench the far end takes the chip's first word off the 2-PAM levels as its first data word and starts
its own data eight symbols later. The new run prints ``exchange of 5200 symbols, far frame whole 1328 symbols
in`` for pair 0 (STU-C) and ``... 1312 symbols in`` for pair 1 (STU-R): both far frames are taken just after the
own sync at 1296, so the syncs at 2592, 3888 and 5184 count. The two cold runs are as they were and still end
on the far end's data. The new run takes 6 ms of simulated time and the handshake run grew from 6 to 8.5 ms;
the twelve runs took 34.7 s together in the bench check on a machine loaded with other sign-off runs.

Survivors that no test reaches
------------------------------

Each of run f12's survivors was traced in the RTL. Seven change no output under inputs that the interface
allows. Survivor 8 can move the time of a DPSK report by one block near the tone floor, which no test times.

.. list-table::
   :header-rows: 1

   * - f12 mutant
     - change
     - why no test catches it
   * - 0
     - bit 7 of pair 1's NCO phase sum inverted
     - the phase register loads the sum in every cycle, so bit 7 toggles between samples and only the carries of
       the sample steps differ: a walk of 256 NCO units (2^-16 of a sample) at some samples, which the timing
       loop takes up
   * - 8
     - bit 4 of pair 1's tone window, real part, stuck at 1
     - the window's energy is formed from the unregistered sum, so only the DPSK products move, by up to 16
       times a bin component. At the 16-unit hold floor a bin is about 96, and with a carrier phase near 180
       degrees that can pass the reversal test one block early, where its margin is an eighth of the energy.
       Decisions one block off give the same bits, so only each report comes 62.5 us early. A test would
       have to time the reports against the far end's bit periods at the floor over several carrier phases
   * - 17
     - pair 0's training decision valid flag not reset
     - its input comes from reset flops, and every clk_core edge in a reset loads it with 0; both resets last
       several clk_core cycles before the synchronized release
   * - 20
     - pair 1 host read data from the DFE SRAM whatever the SRAM
     - host read data is taken only with the acknowledge, when the owner's SRAM is selected; the proof found it
       equivalent in run f12
   * - 90
     - pair 1 sequencer waiting flag stuck at 0
     - the sequencer only asks for the DFE SRAM and drops its request with the acknowledge, and the DFE
       channel stays busy over the whole wait, so the flag never decides a grant
   * - 95
     - pair 0 interpolator older-sum register loaded in every cycle
     - the older sum is written 27 cycles after a sample and read 3 cycles after the next, which comes 45 or 46
       cycles later, every 12 ``afe_clk`` cycles
   * - 101
     - pair 0 echo SRAM select taken on every cycle but the access start
     - the arbiter holds the select until the acknowledge, so the register holds the same value in the cycle
       that uses it
   * - 102
     - pair 0 transmit word loaded on every cycle but the strobe's
     - every reader takes the word in the ``tx_strobe`` cycle, when it holds the previous cycle's value, and the
       precoder sum arrives some 70 cycles after a strobe while strobes are at least 90 apart

These reasons come from reading the RTL, not from a proof. The f12 report marks 20 as equivalent and 6 too.

Mutant runs
-----------

.. list-table::
   :header-rows: 1

   * - run
     - bench at
     - all modules (26 of 30 needed)
     - control logic (14 of 20 needed)
     - survivors
   * - f12
     - 9932996 (same bench and RTL as 3feeb6b)
     - 27
     - 16
     - 0, 8, 17; 90, 95, 101, 102
   * - m6
     - 58f44b7 (DPSK at 36 units)
     - 26
     - 16
     - 0, 8, 17, 20; 90, 95, 101, 102
   * - m7
     - 45e7a5e (twelve runs, the tests above)
     - 26
     - 16
     - 0, 8, 17, 20; 90, 95, 101, 102

Both runs are sign-off's mutants check alone at three jobs (``--only mutants -j 3``, 21 and 23 min). The report
of m7 reads:

::

    86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The draw is the same as in run f12, since no RTL changed. In m6 and m7 the proof of mutant 20 did not finish
within its minute while other sign-off runs held the machine's load average at 8 to 12, so 20 counted as a
survivor, as in runs m3 and m5. Run f12, alone on the machine, proved it equivalent. The bar over all modules
therefore held with no margin in m6 and m7, and holds with one where that proof finishes. No new test caught a
mutant of this draw, because every survivor is one of those traced above.

Residual echo
-------------

``make echo-probe`` runs the cold STU-C, cold STU-R and workload runs in the simulator with the probe. Each run
ends in data mode with a window of 100 us with the far end in data and then, once the data-mode steps are 0 and
the far end has been silent for 40 us, a window of 200 us (about 286 interpolants a phase). In the silent
window the interpolant is the echo alone and the residual is what the canceller left. Figures are rms in the
interpolator's units, on the bench's line (echo taps from ``tests/cases``, noise of 1 unit rms at the AFE).
The far end's signal in the first window is 4390 to 5510 rms at both phases.

.. list-table::
   :header-rows: 1

   * - run
     - pair, role
     - phase
     - echo
     - estimate
     - residual
     - residual below echo (dB)
   * - cold_c
     - 0, STU-C
     - 0
     - 636.7
     - 610.5
     - 47.3
     - 22.6
   * - cold_c
     - 0, STU-C
     - 1
     - 606.9
     - 392.6
     - 430.8
     - 3.0
   * - cold_c
     - 1, STU-R
     - 0
     - 541.5
     - 550.4
     - 44.0
     - 21.8
   * - cold_c
     - 1, STU-R
     - 1
     - 391.6
     - 0.0
     - 391.6
     - 0.0
   * - cold_r
     - 0, STU-R
     - 0
     - 639.2
     - 616.5
     - 60.8
     - 20.4
   * - cold_r
     - 0, STU-R
     - 1
     - 613.1
     - 0.0
     - 613.1
     - 0.0
   * - cold_r
     - 1, STU-C
     - 0
     - 507.7
     - 500.7
     - 41.7
     - 21.7
   * - cold_r
     - 1, STU-C
     - 1
     - 497.1
     - 274.8
     - 492.2
     - 0.1
   * - workload (warm)
     - 0, STU-C
     - 0
     - 666.0
     - 665.9
     - 17.4
     - 31.7
   * - workload (warm)
     - 0, STU-C
     - 1
     - 635.1
     - 634.7
     - 51.4
     - 21.8
   * - workload (warm)
     - 1, STU-R
     - 0
     - 556.3
     - 553.9
     - 12.7
     - 32.8
   * - workload (warm)
     - 1, STU-R
     - 1
     - 378.6
     - 377.6
     - 18.6
     - 26.2

After a cold start the STU-R's phase-1 estimate is exactly zero: that phase keeps the clear pass's taps, since
it adapts only in the STU-C echo training and the far end is never silent for an STU-R. The STU-C's phase 1 is
trained in its echo training, but the timing acquisition that follows moves the sampling instant and phase 1
then holds, so in data mode it cancels 3.0 dB of the echo on pair 0 and 0.1 dB on pair 1. Phase 0 of both roles
adapts on the slicer error and leaves 20 to 23 dB. After a warm start from the stored set both phases leave 22
to 33 dB. So a cold start of either role runs data mode with the whole echo on its half-symbol interpolant,
about 20 dB below the far signal on this line. The payload was still bit-exact in these runs, because the
bench's echo is small, and a line with a larger echo may not be. The RTL was not changed here.

Not done
--------

The echo figures rest on the bench's line and on ECHO_TAPS 64; they were not taken on the RTL with 48 taps and
must be taken again after that merge. No test was found for the eight survivors above, so the margins on both
bars are what the mutant runs give, and the integrator's run on the merged RTL may draw other mutants. The unit
bench results do not count for sign-off's mutants check, which runs only the top bench. The top bench reaches
the exchange's own end only on the sync rule, and only in the STU-C's role on pair 0 and the STU-R's on pair 1.
