Echo span at 48 taps
====================

The sizing rule of the plan sets ECHO_TAPS to 48, the setting nearest the planned size at the first synthesis.
The canceller then spans 48 symbols a phase, 2 ahead of the main echo tap and 45 behind it, where it reached 61
behind at 64 taps. This record compares the line model's echo with that reach, gives the residual echo that the
bench runs leave in data mode, and covers the one failure that the change brought out.

Echo of the line model
----------------------

The testbench's line model makes each pair's echo from three symbol-spaced taps through a raised-cosine pulse
(roll-off 0.5) that is cut off 6 symbols from its centre, and its AFE model keeps only the last 16 transmit
words. ``model/echo_tail.py`` evaluates that response at the canceller's tap instants, tap *k* at *k* - 2
symbols for phase 0 and half a symbol later for phase 1, in the taps' own unit (Q1.14 at the residual scale).

.. code-block:: text

    span 48 taps a phase, 2 ahead of the main tap and 45 behind it
    pair phase      0      1      2      3      4      5      6      7      8      9     10     11    ahead   inside   beyond  last
       0     0      0      0   7864   3932  -1966      0      0      0      0      0      0      0   0.000%  100.000%   0.000%     4
       0     1   -888   4215   7316    236  -1517    348    -32    -32      0      3      0      0   0.038%  99.962%   0.000%     9
       1     0      0      0   6554  -3277   1311      0      0      0      0      0      0      0   0.000%  100.000%   0.000%     4
       1     1   -835   4349   1809  -1967   1292   -176    -13      7      1     -2      0      0   0.036%  99.964%   0.000%     9

The last tap that carries echo is tap 9, 7 symbols behind the main tap, and no energy lies beyond the reach of
45 symbols. The small part ahead of the span is the phase-1 pulse 2.5 symbols before the main tap, which
neither span covers. The span therefore loses nothing on this line, and 38 of the 48 taps see no echo.

Residual echo in data mode
--------------------------

The bench's workload and cold runs now read both phases' active taps after data mode has run (300 us into the
cold runs' payload, at the end of the workload) and print the residual echo. It is the difference between the
taps and the line model's echo at the receive instant, plus the echo outside the span, carried by white words
of the rms of a uniform 12-bit word (1182). The instant is fitted to the phase-0 taps in steps of 1/64 symbol,
because the slicer error keeps phase 0 on it in data mode. It agrees within 0.07 symbol with the phase of the far
end's words against ours, which the run also prints. The line echo itself is 385 to 650 rms a phase.

.. list-table:: Residual echo in data mode, rms at the residual scale, phase 0 / phase 1
   :header-rows: 1

   * - run, pair (role)
     - 64 taps, before the change
     - 48 taps, with the error guard
   * - workload, pair 0 (STU-C, warm)
     - 15.3 / 60.6
     - 12.7 / 60.6
   * - workload, pair 1 (STU-R, warm)
     - 9.8 / 7.3
     - 8.6 / 7.3
   * - cold STU-C run, pair 0 (STU-C)
     - 44.9 / 430.1
     - 44.3 / 431.9
   * - cold STU-C run, pair 1 (STU-R)
     - 36.8 / 386.7
     - 35.6 / 386.7
   * - cold STU-R run, pair 0 (STU-R)
     - 43.6 / 624.3
     - 47.0 / 624.3
   * - cold STU-R run, pair 1 (STU-C)
     - 30.8 / 475.4
     - 27.8 / 471.0

The 64-tap column comes from a scratch copy of the branch with ECHO_TAPS and the model's span at 64 and the
cases regenerated, before the guard below. Phase 0 is cancelled to 9 to 47 rms in every run at either span.
Phase 1 is cancelled only where it was trained with the far end silent or loaded from the warm set. A cold
STU-R never trains it, and a cold STU-C leaves it at its echo-training instant, so the cold runs carry 390 to
620 rms of phase-1 echo into data mode at both spans. That is the known weakness of the decided error, which
says nothing about phase 1, and not an effect of the span. The warm STU-C's phase 1 keeps the warm set's
instant, 0.06 symbol from the one it receives at, which leaves 61 rms.

The failure at 48 taps
----------------------

With ECHO_TAPS at 48 and nothing else changed (commit e7b839d), two of the eleven runs failed (sign-off bench
check):

.. code-block:: text

    fail run/test=workload: BENCH FAIL pair 0 equalizer lock held in data mode: 8 of 8 reads of PAIR_STATUS without bit 11
    fail run/test=isolation: BENCH FAIL pair 0 beside pair 1 faults far end to host bit-exact: 1656 of 5733 bits differ

In the workload, pair 0 read ``EQ_MSE 1320`` against 84 at 64 taps and 3587 of 9477 bits from its far end were
wrong. The same RTL with the bench's echo print added gave a phase-0 residual echo of 285 rms. Pair 0 is the
warm STU-C. Its far end's words arrive 0.067 symbol after its own, while the warm set holds the line's echo at
no offset, so data mode starts with some 60 rms of residual echo on each phase and the phase-0 taps have to
follow the slicer error to the new instant. At 64 taps they did, in 600 to 800 symbols. At 48 taps they never
did. A trace of the canceller in a private build of
the bench showed the error at the pass staying at 145 rms from the first symbol of data mode, where at 64 taps
it fell to 35, and the taps that see no echo (12 to 47) walking to as much as 1454 (0.09) where at 64 taps
they stayed within 52.

The span is not the cause. The handoff and the update lag are the same at both spans (every estimate found,
and 2868 of 2888 passes updating at lag 6 at 48 taps, 3029 of 3057 at 64), writing the estimates 16 cycles
later left the run bit for bit the same, and a 64-tap build with taps 48 to 63 held at zero failed in the same
way. The warm STU-C start is simply marginal. With 64 taps, moving the far end's phase by 150 ns (0.28 symbol)
failed the workload too, and moving it by -20 ns left 25 bits wrong. What tips the canceller over is the fold. In data mode the slicer error is the distance to the
nearest level after the fold, within half a level step either side. While the residual echo is large, part of
the errors belong to the neighbouring level, and their sign says nothing about the echo. Fed to the canceller,
they drive it as often away from the echo as towards it.

Fix
~~~

The equalizer now passes a data-mode slicer error to the canceller only while it stays below a quarter level
step (512 at the slicer for TC-PAM32, 1024 for TC-PAM16). In training the 2-PAM error is not limited. Frozen taps
were tried first, as a check of the diagnosis (the bench's ``+steps=8046`` holds the echo step at 0): pair 0
then held its equalizer lock at ``EQ_MSE 210`` but still lost 19 bits, so the canceller has to adapt, and has to
be kept off wrapped errors. Adapting the echo in the warm timing phase as well, beside the guard, was tried in
four probe runs and made all of them fail, so it was not taken.

.. list-table:: Workload pair 0 (warm STU-C), sign-off bench check
   :header-rows: 1

   * - build
     - EQ_MSE
     - residual echo, phase 0 / 1
     - far end to host
     - runs passing
   * - 64 taps
     - 84
     - 15.3 / 60.6
     - bit-exact
     - 11 of 11
   * - 48 taps
     - 1320
     - 285.1 / 103.8 (fit at 0.109)
     - 3587 of 9477 bits wrong
     - 9 of 11
   * - 48 taps, error guard
     - 54
     - 12.7 / 60.6
     - bit-exact
     - 11 of 11

With the guard the whole bench passes at 48 taps, with ``FIGURE pass_cycles 64`` and ``FIGURE payload_kbps
5714``. The 64 cycles are the DFE and precoder passes. The echo canceller's unit bench checks that the echo pass
takes 48.

What is still open
~~~~~~~~~~~~~~~~~~

The warm STU-C start stays sensitive to a warm set that sits off the instant, with the guard too. In probe runs
of the workload and isolation runs with the far end's phase moved (private copies of the bench, not part of it),
48 taps with the guard gave:

.. list-table::
   :header-rows: 1

   * - far end moved by
     - far end's phase
     - result
   * - -20 ns
     - 0.038 symbol
     - pass, phase-0 residual 12.5 rms, ``EQ_MSE 57``
   * - 0 ns (the bench)
     - 0.067 symbol
     - pass, phase-0 residual 12.7 rms, ``EQ_MSE 54``
   * - +20 ns
     - 0.072 symbol
     - canceller converged (12.5 rms, ``EQ_MSE 58``), but 24 bits wrong in the first 150 of the payload
   * - +150 ns
     - 0.274 symbol
     - fail, ``EQ_MSE 1216``

64 taps without the guard gave a like picture (+20 ns pass, -20 ns 25 bits wrong, +150 ns fail). The cause
is that nothing trains phase 1 while the far end talks. In a real loop-timed pair the STU-C's instant against
its own words is set by the line and the far end's fixed offset, so a set saved on the line fits it again. The
bench's far end takes its phase from the set-up instead. An error for phase 1 while the far end talks is the
fix that this needs, and it is not designed yet. The +150 ns point was not run at 64 taps with the guard.

Synthesis
---------

.. list-table:: Synthesis at the slow corner (FLOW-040), six SRAMs, AFE and pads included
   :header-rows: 1

   * - RTL
     - cells
     - registers
     - area (um2, all instances)
   * - 3feeb6b, 64 taps, before this work
     - 104,071
     - 18,874
     - 3,643,185
   * - e7b839d, 48 taps, arbiter arm removed
     - 103,964
     - 18,870
     - 3,639,196
   * - 7e80106, with the error guard (run s3)
     - 104,056
     - 18,870
     - 3,640,646

Sixteen taps and the arbiter arm save 107 cells, and the guard adds 92. The outline script reads 1,992,104
um2 of logic after scan on run s3's netlist, against 1,994,697 before and 1,992,116 on the frozen netlist of run
f9, so the area moves by 0.1%. Synthesis estimates a clock miss of 1.32 ns at the
layout's wire loads (1.07 ns before). Its latest path is now pair 1's FFE update, where it was pair 1's echo
estimate multiplier. That is the synthesis tool's estimate, which the routed runs have not followed (run f11 met
setup with +0.060 ns).

Bench, coverage and mutants
---------------------------

.. list-table:: Sign-off checks at the branch's last RTL (7e80106) and bench (bf28101), two jobs
   :header-rows: 1

   * - check
     - result
   * - bench
     - 11 of 11 runs pass, ``FIGURE pass_cycles 64``, ``FIGURE payload_kbps 5714``
   * - coverage
     - 99.15% of lines, 99.08% of branches, with no exclusion left in the memory arbiter
   * - mutants
     - 26 of 30 over all modules, 16 of 20 in control logic (1945 s)
   * - unit and loop benches
     - all ten pass, ``FIGURE loop_cycles 15``

The mutant survivors are those of the third sign-off record (0, 8, 17, 90, 95, 101 and 102) and mutant 29,
bit 0 of the first operand of pair 0's interpolator power multiplier stuck at 1. Run f12 caught mutant 29 in
the isolation run, which it failed. Here that run passes with it, and why was not traced. Mutant 20, the host
read data taken from the DFE SRAM whatever the SRAM, was proved to change no output, as in run f12. The bar over
all modules now passes with no mutant to spare, one fewer than in run f12.

What was not run: the netlist simulations, the layout and the rest of the sign-off. The change
moves the logic area by far less than the 2% at which the freeze rule resizes the outline, and the frozen
outline in ``flow/outline.mk`` is unchanged, but by that rule the change counts only once it has been laid out.
