Receive bring-up against the testbench
======================================

The top testbench, written from the specification, ran on the whole RTL for the first time with 7 of its 11
runs passing. Chip transmit to far end was bit-exact on both pairs from the start. The far end to chip direction
never decoded. The runs below are the sign-off tool's bench check (``--only bench``, 26 to 32 s for all runs).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - workload, pair 0 / pair 1 wrong bits
     - isolation
     - cold STU-C, STU-R
   * - b1
     - 9471b37
     - payload not found in 8800 bits
     - not found
     - stay in the exchange phase
   * - b2
     - 9b138fc
     - 1135 of 8077 / 713 of 7461, 5714 kbit/s
     - 250 of 2893
     - stay in the exchange phase
   * - b3
     - this record's commit
     - 1135 of 8077 / 180 of 7465
     - 250 of 2893
     - stay in the exchange phase

In b1 the timing integrator ran to its limits (``TIMING_FREQ`` -25000 to +-32767) and ``EQ_MSE`` climbed from
about 10,000 to 44,000. Six causes were found between b1 and b2, each from probes and a least-squares fit of the
line against the chip's own taps:

- the echo estimate was 16 times too large (an estimate of 7864 for one tap of 7864 on +-1024 words);
- the sign-based Gardner detector put its zero 0.19 symbol late on this line's postcursors;
- the estimate was taken from the wrong transmit symbol, one word back where the line's echo is four words
  back, which raised the error after subtraction from 897 to 1124 rms;
- the handoff symbol flipped with mu, since the receive symbol start came from the request sample;
- floor-rounded echo updates walked every tap down by about half a unit a symbol in data mode;
- data mode ran at half the z scale that the number formats give.

Between b2 and b3 the STU-R transmit words were found 0.19 symbol late against the receive instant, so its echo
taps could not match the warm image; the NCO's symbol tick now leaves 30 cycles after the half-symbol request.

What is left is measured, not fixed. The error at the interpolant is about 200 rms against a half level step of
256. Most of it comes from the echo of the next one or two transmit words on the half-symbol interpolant, which
the echo canceller's structure has no tap for: a simulation-only experiment that added the two precursor terms
cut pair 0's wrong bits from 1135 to 847. The warm timing phase is too short to acquire from a far-end phase near
the detector's hang-up point, and the cubic interpolator alone leaves about 100 rms at 2.15 samples a symbol
(an offline model gives 39 for six points). The cold runs need a step normalization that lets each loop settle
within its phase; the current shifts give time constants of 2^(s+6) to 2^(s+10) symbols. These four runs stand
in the pending list.

Second bring-up: warm runs pass
-------------------------------

The same sign-off bench check, after the commits listed below, passes the workload and isolation runs and all
runs that passed before. The cold runs now leave the exchange phase and reach data mode, where the far end to
host direction still fails.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - workload, pair 0 / pair 1 wrong bits
     - isolation
     - cold STU-C, STU-R
   * - b3
     - baseline
     - 1135 of 8077 / 180 of 7465
     - 250 of 2893
     - stay in the exchange phase
   * - d7e0005
     - timing gears
     - 1042 of 7885 / 181 of 7800
     -
     -
   * - 07871b1
     - echo precursor taps
     - 842 of 8053 / 94 of 7800
     -
     -
   * - b1ab501
     - six-point interpolator
     - 231 of 8164 / 30 of 7873
     -
     -
   * - 0cd6cff
     - FFE step, AGC held in data, warm equalizer held, NCO clamp deficit
     - 0 / 0, 5715 kbit/s
     - 0
     - data mode at 4.6 ms, payload not found
   * - adc025e
     - echo step normalized, echo held while the far end talks
     - 0 / 0, 5715 kbit/s
     - 0
     - data mode at 4.6 ms, payload not found

The figures of the last run are ``FIGURE pass_cycles 64`` and ``FIGURE payload_kbps 5715``. The sign-off check
reports the pending rows of the workload and isolation runs as stale ("nothing fails under the pending row"),
which the owner of the pending list has to remove. All ten unit benches pass and the loop bench gives
``FIGURE loop_cycles 15``.

We found the causes with a probe bound into the testbench that logged every sample, interpolant request,
residual, loop update and slicer input, and compared them in Python with the line model of the testbench
evaluated at the interpolant's own instant. On pair 0 the interpolant error was 81 rms on phase 0 and 62 on
phase 1, all of it the cubic, and phase 1 carried 0.29 of the next word's echo. A least-squares fit of the
residual against the transmit words gave the two precursor taps, which the echo pass now reads from one history
entry past the newest. A band-fitted six-point Farrow interpolator took the interpolation error to 14 to 22 rms.

The warm timing phase started 0.40 and 0.47 symbol from the far end's peak and stayed there, because the
Gardner detector gives about 900 units a symbol of phase error on 2-PAM over these lines and the step's gain
settled in 330 symbols. The acquisition gear pulls in within the first 64 symbols, and the data gear takes the
jitter of the instant from 0.016 to 0.004 symbol rms. Even then pair 1 decoded with 30 errors although its
residual was 24 rms: the slicer error against the sent levels was 500 rms and growing. The FFE never adapted
(its shift gave a time constant of some 65,000 symbols), and the AGC, aiming at the 2-PAM mean magnitude, walked
the fine gain down by 3.5 % in 1.5 ms. With the FFE step normalized it adapted in the warm timing phase instead,
away from the response the far end's precoder expects, and data mode started at 4000 rms. Holding the AGC in data
mode and the equalizer in the warm timing phase leaves a slicer error of 220 rms on pair 0 and 84 on pair 1
(half a level step is 1024).

The loop bench then failed: its integrator settled at -11,960 against -1,547, because the NCO's clamp at zero
dropped part of large negative corrections. The remainder is now carried into the next sample's step, the
integrator takes its step from the clamped proportional term, and the tracking gear stays at the step's gain.

What is left
~~~~~~~~~~~~

Both cold runs reach data mode at 4625 us and fail with "far end payload not found in 2176 bits from the host
port" (EQ_MSE about 31,000). The echo is the main cause. On cold STU-C the echo canceller now converges in its
256-symbol training phase only to 300 rms of 620 (one time constant at step 8, and a step of 2^-6 diverged with
the update delay). The far end of that run transmits 50 ppm off the chip's clock without looping its timing, so
the echo's phase drifts by some 0.2 symbol between echo training and data mode, which only a decision-directed
echo error could follow. On cold STU-R the far end keeps sending 2-PAM through the chip's echo training, so the
residual error cannot train the echo canceller at all. Both need an echo error with the far end's signal taken
out, from the equalizer's decisions, which the design does not have yet. The exchange frame's long runs of equal
bits also leave the timing loop coasting on its integrator, so the frequency must be known to about 3000 units
at the end of training, and the Gardner detector's pattern noise (2000 units a symbol rms on 2-PAM) is near that
limit; a decision-directed timing detector would help here too.

The bench took 87 s in all on a loaded machine, over its 40 s budget, against 40 s before. The two failing cold
runs are most of it (up to 22 s each), because the testbench searches 4096 by 16,384 offsets for the payload it
cannot find, and they will shorten once they pass. The STEP register defaults were not revised, and synthesis
was not run, so the cell counts of the new interpolator multiplier and the wider echo update are estimates.

Loop-timed far end STU-R
------------------------

The testbench's far end used to send on its own clock 50 ppm off the chip's in both cold runs. That is right
for a far end STU-C, which is the timing master of the line, but an STU-R loop times its transmitter from the
symbols it receives, so it sends at the STU-C's rate with a fixed phase. The chip does the same as STU-R (its
transmit strobe is locked to the receive NCO). In the cold STU-C run the offset made the far end's phase drift
against the chip's own transmit symbols, and the echo image with it, which no real line does.

The line package now gives a far end STU-R exactly the chip's symbol period, with the phase that the set-up
gave it, and keeps the ``ppm`` offset (50 ppm in the cold runs, ``+ppm=`` to change it) for a far end STU-C
only. The cold STU-R run is unchanged by this.

.. list-table::
   :header-rows: 1

   * - cold STU-C run
     - far end 50 ppm off
     - far end loop timed
   * - data mode reached at
     - 4614 us
     - 4614 us
   * - ``TIMING_FREQ`` in data mode
     - -4687
     - -5279
   * - ``EQ_MSE`` in data mode
     - 32,328
     - 31,894
   * - far end to host
     - payload not found in 2176 bits
     - payload not found in 2176 bits

The cold STU-C run still fails at the same check, so the drift was not its main cause. The echo canceller's
convergence in its 256-symbol phase, given above, is still open.

Third bring-up: cold start receive path
---------------------------------------

We traced the cold runs with a probe bound into a Verilator build of the bench, outside the repository. It
printed, every 128 symbols of pair 0, the rms slicer error, the FFE taps, the DFE and echo taps read from the
SRAM models, the timing integrator, the fine gain, and the sampling phase against the far end's symbol times
in the line package. The same probe could zero the line's echo or the DFE tail for an experiment. Three
receive faults were fixed on the way, and each gives the far end a better start into data mode.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - seen in the cold STU-C run before the change
   * - 7fa7374
     - FFE update round keeps the step of its error
     - a freeze inside a round applied the rest of it 2^step too large (unit bench: 500 against 31)
   * - fd4928e
     - DFE step normalized to 2^s symbols
     - DFE tap 0 at 64 of the line's 7373 when the exchange started
   * - 712ceda
     - AGC held in the exchange, equalizer held once the far end's frame is in
     - fine gain 1081 to 1000 in the exchange, FFE centre tap 15,190 to 13,960 on the far end's data

The sign-off bench check gives the same verdict before and after these commits, 13 of 15 runs passing, and
after the merge of the bench's new handshake checks 12 of 15.

.. code-block:: text

   fail run/test=handshake: BENCH FAIL chip receives the far end's DPSK bits after its plain carrier
   fail run/test=cold_c,verilator+rand+reset+2,verilator+seed+5: BENCH FAIL cold pair 0 far end to host
        aligned: far end payload not found in 2176 bits from the host port
   fail run/test=cold_r: BENCH FAIL cold pair 0 far end to host aligned: far end payload not found in 2176
        bits from the host port

The handshake run fails on the bench branch's own checks in the same way, before our last commit. The DPSK
receiver loses the first bits after the plain carrier, which we have not traced. The tone flag stays set once
the far end is silent because the AGC has taken the PGA to code 15, where the line noise gives block thresholds
of 6 to 8 against the floor of 8. Every few blocks one passes, which resets the count of eight failing blocks
that clears the flag. Neither is fixed.

What the cold runs still lack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slicer error in data mode is 550 to 620 rms on pair 0 in both cold runs, against 130 to 290 in the
workload's warm run on the same line (half a TC-PAM32 step is 1024). Two causes add up to that, and each is
enough to fail the run.

The echo is not cancelled at the phase where the receiver ends up. In the cold STU-C run the echo canceller
trains in its own phase with the NCO steered from the transmit counter, and the timing loop then moves the
sampling instant to the far end's symbols. The trained phase-0 taps 1 to 5 are 1008, 3498, 4448, 1518, -374,
where the instant of data mode needs about 0, 7864, 3932, -1966 (the warm image). In the cold STU-R run the
canceller never adapts, because the far end sends through the STU-R echo training. With the line's echo set to
zero from the start, both runs find the payload and fail the bit comparison instead.

.. list-table::
   :header-rows: 1

   * - line echo
     - cold STU-C
     - cold STU-R
   * - as set up
     - payload not found
     - payload not found
   * - zero
     - 390 of 1553 bits differ
     - 371 of 1217 bits differ

The equalizer has not converged when the precoder taps are sent. In 512 symbols of equalizer training at step 8
the slicer error falls from 2600 to 880 rms on the 2-PAM scale, and the sent taps 0 to 2 are 3200, -2176,
1536 against the line's 7373, -3277, 1638, with FFE taps of -1,860 and -1,970 next to the centre. Data mode
doubles z and its precoded signal has some 2.3 times the 2-PAM rms, so the training residual comes back at
about twice its size. The following experiments, all with the echo set to zero, left the data-mode error at 540
to 630 rms.

* The DFE tail beyond taps 4, 8 or 16 held at zero through training and the exchange (309, 228 and 327 wrong
  bits).
* The FFE step two or four places slower than the DFE's. The DFE then reaches 4913 and 6307 on tap 0 and the
  FFE stays near a single tap, but the error is unchanged.
* Data-mode equalizer steps 8 and 7 in place of 10 (bench plusarg ``+cold_steps``).
* Equalizer step 7 in the training phase (177 wrong bits). Step 6 diverges and the exchange never completes.

The fine gain is right in data mode (a fit of the error against the decided level gives -0.1 %). The
sampling phase matters, though. In the warm run the same equalizer gives 126 rms at 0.46 symbol from the
far end's symbol time and 285 rms at 0.41, and the Gardner detector wanders by 0.06 symbol during the exchange,
whose frames give it little to work with. The equalizer trained at one instant then runs at another.

A cold start therefore needs an echo error with the far end's signal taken out, from the equalizer's decisions,
so that the canceller can adapt while the far end talks and follow the final sampling phase. It also needs
equalizer training that converges within its phase, which likely means a decision-directed timing detector
that keeps the instant steady from training to data mode. Neither is built yet.

Handshake run: DPSK bit timing and tone release
-----------------------------------------------

The handshake run failed two of its checks. The chip reported the far end's 16 DPSK bits with two bits too
many after the first reversal (``0000001000010110001111000`` for ``0x3C69``), and the tone flag stayed set once
the far end was silent.

The detector chose its decision offset by the smoothed window energy at each of the four block offsets. On
plain carrier all offsets carry the same energy, so the choice was left to noise, and it moved when the first
reversals arrived. Every move set two decisions less than four blocks apart, which reported a bit of its own.
The window products are now taken every block against the window four blocks earlier. The first product below
five eighths of minus that window's energy, which only a reversal in line with the blocks gives, fixes the
offset until the tone is lost. If the old offset reported the reversal as a 1 in the three blocks before, the
move reports nothing.

The tone flag stayed set because the AGC raises the PGA to code 15 in silence, and the line noise then gave
block thresholds of 6 to 8 against the floor of 8. A block passed every few blocks and restarted the count of
eight failing blocks. The floor is now 32 to set the flag and 16 to hold it, in the units of the threshold
(about the carrier amplitude at the receiver, 1296 for the far end's tone in this run).

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - chip receives the far end's DPSK bits after its plain carrier
     - FAIL, two extra bits
     - ok
   * - tone present falls once the far end is silent
     - FAIL, ``TONE_STATUS`` 0104 after 1000 us
     - ok
   * - sign-off bench check
     - 12 of 15
     - 13 of 15

The unit bench of the detector now sends the message at four bit-edge positions a quarter block apart, and
ends each with noise of +-3 units. The old detector fails it at the fourth position (the message is not found
in the bits) and at every release. The cold runs still fail as before, after the same tone phase.

Cold start: echo canceller on the slicer error
----------------------------------------------

The echo canceller now takes the slicer error in place of the residual wherever the slicer decides on the far
end's symbols (the cold equalizer training, the STU-R echo training, the exchange up to the far end's frame and
data mode). The slicer error is the residual with the far end's decided contribution taken out, seen through
the FFE, whose centre tap sits on the phase-0 sample three symbols before the newest. We pair it with the tag
of that residual and update phase 0 only, because the slicer error carries little of phase 1. The lag grows to
five to eight symbols, so the tags are now four bits and the update window ten entries. The pass starts four
cycles later and still ends well within the 98-cycle symbol.

We measured with the probe build of earlier runs, printing every 128 symbols of pair 0 the rms slicer error and
the taps.

.. list-table::
   :header-rows: 1

   * - run
     - phase-0 echo tap 2 at data start
     - data-mode slicer error, rms
     - far end to host
   * - cold STU-C, before
     - 3498 (warm image 7864)
     - 550 to 620
     - payload not found
   * - cold STU-C, after
     - 7816
     - 520 to 613
     - 378 of 1069 bits differ
   * - cold STU-R, before
     - never adapted
     - 550 to 620
     - payload not found
   * - cold STU-R, after
     - 6712
     - 594 to 619
     - payload not found
   * - workload (warm), after
     - 7991 to 8099
     - 120 to 190 (286 in the first 128 symbols)
     - 0 wrong bits, 5714 kbit/s

With the line's echo set to zero in the same build, the cold STU-C run gives 537 to 610 rms and the cold STU-R
run 543 to 611 rms (414 of 1133 bits differ). The canceller thus removes the echo of the STU-C run as well as no
echo at all, and the slicer error left in data mode no longer comes from the echo. In the STU-R run phase 1 is
never trained, since the far end talks through all of its echo training, and its echo still costs the payload
search.

We also tried holding the FFE taps older than the centre so that the DFE alone takes the postcursors. The DFE's
first tap then reached 5639 and 5197 in the cold runs (3251 and 3080 before, the line has 7373), but the
training error stayed at 240 to 290 rms and the data-mode error at 565 to 603. The warm workload run failed
(3202 of 7733 bits differ, 600 rms), because its FFE adapts those taps in data mode. The change was dropped.

The sign-off bench check still gives 13 of 15 runs, with both cold runs failing. What is left is the equalizer
and the sampling instant. The 2-PAM training error of 200 to 290 rms comes back at about twice that in data
mode, against 120 to 190 in the warm run with the same line, and the ideal DFE split does not change it. The
next steps are a decision-directed timing detector that keeps the instant steady from training into data
mode, and an error for the phase-1 echo taps while the far end talks.

Synthesis of the design before the tone detector change and after the echo change gives the counts below
(the synthesis step's own estimate, not the sign-off's count). Most of the 492 new registers are the tone
detector's window and energy history (about 155 a pair) and the echo canceller's longer window and tag line
(about 95 a pair). The layout estimate of the clock's shortfall moved from 0.43 to 1.40 ns, on a path inside
the timing loop that neither change touches, so the layout has to tell whether it is real. The worst slack
with ideal wires is -1.86 ns against -1.85 ns, and the total negative slack -1614 ns against -1431 ns. The
tone detector's reversal level, registered a step ahead after this synthesis to keep its test to one sum, adds
22 flops a pair.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - registers
     - estimated clock shortfall
   * - 712ceda
     - 102,274
     - 18,280
     - 0.43 ns
   * - tone and echo changes
     - 103,654
     - 18,772
     - 1.40 ns

Cold start: sampling instant held through the exchange
------------------------------------------------------

We logged the sampling instant and the slicer error every 128 symbols of pair 0, with a probe bound into a
private build of the bench. In the cold STU-C run the far end is loop timed, so the instant's delay from our own
transmit strobe is the instant against the far end's symbols up to a constant. The table gives that delay as a
fraction of a symbol, against an arbitrary zero.

.. list-table::
   :header-rows: 1

   * - cold STU-C, pair 0
     - instant, before
     - integrator, before
     - instant, held
     - integrator, held
     - slicer error, rms
   * - timing phase, end
     - 0.26
     - -5988
     - 0.26
     - -5988
     - 3642
   * - equalizer training
     - 0.18 to 0.15
     - -12,436 to -4023
     - 0.18 to 0.15
     - -12,436 to -4023
     - 4205 to 1338
   * - exchange, to the far end's frame
     - 0.15 to 0.97
     - -7825 to -8877
     - 0.143 to 0.149
     - -4863 to -3331
     - 529 to 145
   * - exchange, after the frame
     - 0.96 to 0.85, then 1.21
     - -6280 to +24,167
     - 0.149
     - -3371 to -3295
     - 263 to 417, then 4300 to 5150
   * - data mode
     - 1.15 to 1.14
     - -5286 to -4211
     - 0.151 to 0.159
     - -2989 to -2547
     - 533 to 613, held 578 to 592

The Gardner detector gets almost nothing from the exchange frames, whose taps beyond the first few are runs of
one level. The loop then coasted on an integrator some 5,000 units below the frequency that keeps the instant
still (with the loop stopped in the exchange the instant walked 0.019 symbol every 128 symbols at -8647). Over
the exchange it drifted 0.3 symbol, and once the far end's precoded data arrived the detector pulled it on to
the next symbol's peak, a whole symbol from where the equalizer had trained. The narrow data gear from the
equalizer training on did not help (the instant walked as far, and 657 of 1701 bits differed).

A cold STU-C now learns the instant's delay from the transmit strobe in the equalizer training and steers to it
through the exchange (commits d354816 and 997360e, on a side branch that was not merged). The instant then stays within 0.001
symbol and the integrator settles at the value that data mode finds. The data-mode slicer error does not change, though, so the instant is not what
limits the cold runs. The bench's verdict changes from 378 of 1069 bits differing to the payload not being
found, both on the same error level.

We also correlated the data-mode slicer error of the held run with the far end's 160 latest precoded words,
over 500 symbols. The slicer input gives 0.63 at the main lag, which confirms the alignment, but the error stays
below 0.12 at every lag, and the squares of all 160 correlations add up to 0.27 where noise alone gives 0.32. In
the warm workload run every lag stays below 0.04 over 2048 symbols. The far end's signal is therefore equalized
to within the noise of this estimate, and the precoder taps miss no part of the line's response within 160
symbols. The excess error is not linear in the far end's signal. Its distribution is close to Gaussian (30 % of
the symbols beyond 700 against 23 % for a Gaussian of the same rms), so it does not come from occasional wrong
folds either.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off bench check
     - 13 of 15, cold_c and cold_r fail as before
   * - workload
     - ``FIGURE pass_cycles 64``, ``FIGURE payload_kbps 5714``
   * - unit benches
     - all ten pass
   * - loop bench
     - ``FIGURE loop_cycles 15``, held instant 24.0 to 25.2 cycles after a learned 23.9

The loop bench's new check fails with the hold input left low (the instant coasts to 26.8 to 35.8 cycles).
Synthesis of the merged RTL before and after the two commits gives the counts below (the synthesis step's own
estimate). The 94 new registers are the learned delay, its offset, the registered delay and two sequencer flags
a pair. The latest path before was in the trellis decoder's metric compare; in the last record it ran from the
NCO phase register to the steering error, which the registered delay now cuts.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - registers
     - estimated clock shortfall
     - worst slack, ideal wires
     - total negative slack
   * - ab9d0d8
     - 103,772
     - 18,816
     - 1.53 ns
     - -1.92 ns
     - -1700 ns
   * - 997360e
     - 104,452
     - 18,910
     - 1.03 ns
     - -1.57 ns
     - -1346 ns

What is left
~~~~~~~~~~~~

Both cold runs still fail. The same correlation against our own 160 latest transmit words, as the far end
receives them, adds up to 0.28 against the noise's 0.32, so no echo is left either. The cold STU-C error is thus
neither the instant, nor the far end's signal, nor the echo, and it is not linear in either signal's words. Holding the
DFE or the FFE through data mode leaves the error at 578 to 592 and 571 to 590 rms, so the taps' movement in the
data window is not the cause either. What is left is a source that is not linear in the two signals, such as the
precoder's modulo against the slicer's fold or the data-mode feedback path, and neither has been measured. The phase-1 echo taps of the cold STU-R run still have no error while the far end talks, and a cold
STU-R has no instant to hold against its own strobe, since that strobe follows the receive NCO.

The hold mends no failing run, so by the plan's freeze rule it was not taken into the frozen RTL, and neither
was the learned-instant check of the loop bench that went with it. The measurements above stand for the next
receive work.

Fourth bring-up: both cold runs pass
------------------------------------

We traced the cold runs again with a probe bound into a private build of the bench (outside the repository).
It logged, for pair 0, every slicer input with the receive mode, every far-end and chip transmit word, the
far end's data levels before and after its precoder, the FFE taps every 50 us, and at each symbol interpolant
the AFE sample time and mu, from which the instant is taken against the far end's symbol times in the line
package (in fractions of a symbol, against an arbitrary zero). All figures below come from those logs.

The data-mode slicer error of 520 to 613 rms that the earlier records give is the error after the fold, which
wraps it into half a level step (1024). An error that fills that range evenly has 591 rms and 32 % of its
values beyond 700, which is what was measured. Taken before the fold, against the far end's own levels, the
error at the RTL of run f10 is much larger, and most of it is linear in the far end's precoded words, so the
earlier correlations, taken on the wrapped error, could not see it.

.. list-table:: Data mode at the RTL of run f10 (commit 744d2c5), error before the fold, rms
   :header-rows: 1

   * - run
     - symbols 0 to 255
     - 256 to 511
     - 512 on
     - variance explained by 45 lags of the far end's precoded words
   * - cold STU-C
     - 1991
     - 1806
     - 1312
     - 62 %
   * - cold STU-R
     - 2448
     - 1929
     - 2186
     - 78 %

The instant shows why. In the cold STU-C run it held at -0.06 symbol from the timing phase through the
equalizer training, then walked to -0.375 over the exchange and jumped back to -0.01 to -0.06 once the far
end's data arrived; the cold STU-R run walked from -0.08 to -0.22 and back in the same way. The exchange frames
went out unscrambled, and a frame is mostly runs of one level, since the DFE taps far from the main one are
zero. The Gardner detector's zero on those patterns is not its zero on random data. The equalizer adapted
through that walk up to the far end's frame, then held, and data mode met it at the other instant.

.. list-table:: Changes and their effect, sign-off bench check and probe logs
   :header-rows: 1

   * - change (probe build)
     - cold STU-C
     - cold STU-R
   * - none (RTL of run f10)
     - 378 of 1069 bits differ
     - payload not found
   * - exchange frames scrambled with the training scrambler, descrambled at the receiver
     - 15 of 1920 bits differ; instant -0.057 to -0.083 throughout; error before the fold 658, 726, 427
     - 316 of 1740 bits differ
   * - and the equalizer adapting after the far end's frame under the guard, exchange ended on the far end's
       data
     - pass; error 651, 543, 353
     - 159 of 1888 bits differ; error 1003 to 932
   * - and the DFE held through the exchange (dropped)
     - 307 of 957 bits differ
     - 222 of 648 bits differ
   * - guard, with steps 7858, 8978, 9A68 and the default equalizer phase of 64 x 16 symbols (commit d693e94)
     - pass; error 215, 151, 118
     - pass; error 224, 179, 153

The equalizer's 2-PAM error with scrambled frames falls from 4110 rms to 1302 in the 512 symbols of the bench's
old equalizer phase, and to 264 in the exchange before the far end's frame; half a 2-PAM level is 8192 there.
Holding the equalizer from the frame on then let the error rise to 300 to 390 rms. A least-squares fit of that
error against 60 lags of the far end's words left 100 rms in the cold STU-R run, and the fitted terms were
+250 and -264 on the two symbols beside the main one, the antisymmetric pattern of an instant offset; the instant
had moved by 0.01 to 0.03 symbol. The echo explained less than 90 rms in every window fitted. Hence the
guard: the equalizer follows the instant until the far end's data begins, and data mode starts some ten symbols
later. Holding the DFE through the exchange, so that the FFE would train against the taps that the far end
precodes with, was tried and dropped: the DFE is not settled when the exchange starts.

The steps were chosen from those measurements, not from a sweep of the bench verdict: the equalizer's phase
needs a time constant well inside its length (2^7 symbols in 1024), the exchange a slower one (2^8) that still
follows the instant, and a slower timing loop in the exchange (step 7) narrows the instant's wander there.
Runs of the final set outside the bench's own plusargs, on the probe build: cold STU-R with the far end at
-100, -50, +20 and +100 ppm passed with a data-mode start error of 176, 164, 338 and 175 rms; an equalizer
phase of 48 x 16 symbols passed both roles (185 and 253 rms) and one of 32 x 16 passed cold STU-R (380 rms).

The registers run then failed: with the new tone-phase default (AGC step 6) the AGC's interval count was past
the length of the step 1 that the run writes, and the interval ended only at an exact count. It now ends at or
past the length.

.. list-table:: Sign-off bench check at commit d693e94 (``signoff run --only bench``)
   :header-rows: 1

   * - check
     - result
   * - runs
     - 11 of 11 pass, 26 s of run time in all (cold runs 4.0 and 4.1 s)
   * - workload
     - ``FIGURE pass_cycles 64``, ``FIGURE payload_kbps 5714``
   * - cold STU-C, STU-R
     - data mode at 3241 and 3263 us, some ten symbols after the far end's; payload bit-exact both ways
   * - unit benches and loop bench
     - all ten pass; ``FIGURE loop_cycles 15``

What the cold runs still do not show: the exchange's own end (its length, a far frame and three syncs) is
reached in neither cold run, since the far end's data always comes first there; the act_pair unit bench
reaches it. The STU-R echo canceller still trains phase 1 only in the STU-C way, that is never while the far
end talks, and its residual is left to the FFE. The runs use one line per role and one noise seed.

After this record's commit the bench grew (commits 44458d7 to 13a01f4, to answer surviving mutants): each
cold run now activates pair 1 as well, in the other role and on its own line, with its own far end. Both pairs
reach data mode and carry payload bit-exact both ways in both runs, and each holds its equalizer lock bit
through eight reads (sign-off bench check of 627d2e9, run m5 in the third sign-off record; cold runs 5.3 and
3.4 s).
