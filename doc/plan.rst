cierzo implementation plan
==========================

cierzo is a two-pair SHDSL transceiver (G.991.2 line code, G.994.1 start-up tones) in IHP SG13G2. Each pair runs
blind activation, adaptive echo cancellation and equalization at up to 1.43 Mbaud with TC-PAM32, which carries
5.696 Mbit/s. The digital core runs on clk_core at 140 MHz. A line front end (AFE) from the analog team sits in
the south-east corner as a black box, and we write its views. Six two-port 256x32 SRAMs hold the echo, DFE and
precoder coefficients. We sign the chip off as one flat level, ``cierzo`` with top module ``cierzo_chip``, which
holds the pad ring, the AFE, the SRAMs and about 100,000 standard cells.

The ports, registers, packets and line coding are specified in the interface document. This document explains
how the design works, how it is laid out, and why.

Why one flat level
------------------

A hardened pair cannot serve both arms of the L. An SRAM strip (702.83 x 136.97 um) is wider than the AFE's edge,
and a macro may only be mirrored or turned by 180 degrees, so one block cannot put its front end at the AFE's
inner corner from the north and from the west. We keep each pair together with placement regions instead.

Pair datapath
-------------

Each pair has four units, and both pairs are identical.

.. list-table::
   :header-rows: 1

   * - unit
     - prefix
     - what it does
   * - AFE port
     - ``afe_port``
     - synchronizes the receive strobe straight into clk_core and captures the held sample on the detected edge;
       drives the transmit word, strobe and static controls from afe_clk registers, forced to reset values in
       test mode; strobe watchdog
   * - receive front end
     - ``rx_``
     - AGC (PGA code to the AFE and a fine digital gain outside the timing loop), G.994.1 tone detector
       (Goertzel energy and phase), six-point Farrow interpolator with the echo estimate subtracted in its
       output sum, Gardner timing-error detector, PI loop filter and NCO
   * - echo canceller
     - ``ec_``
     - LMS over the two half-symbol phases, one SRAM a phase, the transmit history in flops
   * - equalizer
     - ``eq_``
     - 16-tap T/2 FFE in flops, 128-tap DFE in the third SRAM, modulo-2M fold in data mode, slicer, 16-state
       Viterbi decoder, descrambler
   * - transmit path
     - ``tx_``
     - symbol timing, scrambler, 2-PAM and TC-PAM16/32 mapper with trellis encoder, Tomlinson-Harashima
       precoder, G.994.1 tone and DPSK generator

The AFE samples the line at 3.072 MS/s (36.864 MHz / 12) and holds each 14-bit sample until the next one. The
timing loop turns these into two interpolants a symbol. At 1.43 Mbaud a symbol lasts 98 clk_core cycles on
average, and receive symbol strobes fall on the AFE sample grid, 91 or 137 cycles apart.

The transmit history is the precoder output, 128 entries of 12 bits in flops. The precoder reads all 128 entries
and the echo canceller the first ECHO_TAPS. The echo estimate for a symbol depends only on symbols already sent,
so it is computed during the symbol before and is not in the timing loop.

Symbol schedule
~~~~~~~~~~~~~~~

The transmit strobe drives the schedule. At each transmit strobe the new symbol enters the history, and the echo
pass and, in data mode, the precoder pass start. We first planned passes from the receive strobe, but transmit
and receive strobes wander against each other (receive strobes are 91 or 137 cycles apart, transmit strobes a
steady 98), so some transmit symbols would get two passes and others none. Starting from the transmit strobe
gives every transmitted symbol exactly one pass over a stable history.

The echo pass computes both phases' estimates for the next transmit symbol and queues them by symbol number. The
interpolator takes the pair of the transmit symbol in which each receive symbol starts, and the residual of each
interpolant goes back to the echo canceller as the LMS error with its symbol number, which selects the history
offset of the update. A receive symbol that starts within 24 cycles of a transmit strobe takes the pair after
the one taken last instead, while the queue still holds it, also when the symbol before it got none. Where the
far end's delay puts the phase-0 instant on a strobe, the timing loop's jitter moves the receive symbol's start
to either side of it, and without this rule consecutive symbols took their neighbours' estimates in turn. A
chain that ended at a symbol without an estimate, as in a warm restore, could start again one symbol off and
shift the stored taps against the echo.

.. list-table:: SRAMs per pair
   :header-rows: 1

   * - instance
     - words
     - content
   * - ``u_ec.u_ec0_ram``
     - 0 to ECHO_TAPS - 1
     - phase-0 echo tap *k*: active set [15:0], last converged set [31:16]
   * - ``u_ec.u_ec1_ram``
     - 0 to ECHO_TAPS - 1
     - phase-1 echo tap *k*, same packing
   * - ``u_eq.u_dfe_ram``
     - 0 to 63
     - DFE taps 2 *k* [15:0] and 2 *k* + 1 [31:16]
   * - ``u_eq.u_dfe_ram``
     - 64 to 127
     - precoder taps from the far end, same packing

All six are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` behind the wrapper ``sram_2p_256x32``, with both ports on
clk_core, BIST off and A_DLY and B_DLY tied to 1. Port A reads and port B writes through the bit mask. A pass
reads one word a cycle and writes the updated word back a fixed pipeline depth D later (delayed LMS). The macro
has no collision handling, so the wrapper asserts that the two ports never address one word in one cycle.

A pass takes its span in cycles: the echo pass ECHO_TAPS (48) cycles with both phase SRAMs at once, the DFE and
precoder passes 64 cycles at two taps a word. The pass monitor records the cycles from a pass's first read to
its last write-back, which are more than its span by the write-back depth. A pass holds both ports until its last write-back. The echo pass reads the history
into a small window ten cycles ahead of its SRAM reads and writes back four cycles after them (D = 4), so it
holds its SRAMs for 62 cycles from the cycle after the strobe, and the host has the 28 cycles left in the
shortest symbol of 90. The sequencer reaches only the DFE SRAM, where it goes ahead of the host. The DFE pass
holds its SRAM for 67 cycles (D = 3).

Warm restart, save and clear are flags on a pass that write the halves of each word through the bit mask, with
no extra cycles. Requests that wait for the same pass are folded, in the order they came, into a choice of
source for each half (its own value, the other half or zero), so that one pass gives the outcome of serving
them one after another. A converged-valid flag per pair, in flops, is cleared by either reset and by the start of a save
pass, and set by its last write-back. A warm restart with the flag clear runs as a cold start. Every cold start
runs a clear pass on the echo SRAMs (active halves) and on ``dfe`` words 0 to 63 (both halves) first, and the echo
estimate and the DFE sum are held at zero until the clear has run, so training never starts from the SRAMs'
power-up contents.

Receive scaling and alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The residual is the interpolant at the sample scale times four, with the echo estimate subtracted. The estimate
is the sum of tap times transmit word, shifted right by 14 with rounding, so a Q1.14 tap of 1.0 maps one
transmit unit to one residual unit. The AFE returns the echo of a transmit word four symbols after it takes the
word. The half-symbol interpolant also hears the next two words (0.26 and -0.05 of the main echo tap on this
line), so taps 0 and 1 are precursors and tap *k* meets the word sent *k* - 2 symbols before that delay: the echo
pass reads history entries one place further back than the tap index (ECHO_LATENCY = 1). The span is 48 taps
a phase, 2 ahead of the main tap and 45 behind it. The testbench's line ends 7 symbols behind the main tap, well
inside that reach. Echo updates are rounded, not floored, because a floor walks every tap down.

The timing detector is the linear Gardner form, e = g y_mid (y_prev - y_now) / 2^14, with the mid sample taken
after the fine gain g, so that the loop gain follows the signal level and not its square. The fine gain starts
at 2.0, where a 2-PAM symbol over a lossless line meets the equalizer's 8192 target. In data mode the equalizer
output is doubled after the FFE: a TC-PAM32 level step of 128 transmit units must span 2048 in z, while in 2-PAM
a step of 2048 units spans 16384, and a Q1.14 FFE tap cannot hold the factor of two.

The STU-R receive NCO ticks 30 cycles after the half-symbol request, with that request's fraction, which puts
its transmit words on the receive symbol instant, as the echo image of a warm start assumes.

Interpolator
~~~~~~~~~~~~

At 2.15 samples a symbol the band reaches 70 % of the AFE's Nyquist frequency, where a cubic (Catmull-Rom)
interpolant is off by 80 to 100 rms against a half level step of 256 at the interpolant. We use six samples,
from five before the newest up to the newest, for the interval between the second and third newest, so the
interpolant sits where the cubic's did and the loop timing is unchanged. Each sample's weight is a cubic in mu
whose coefficients are a least-squares fit over the receive band plus slow tones (``model/interpolator.py``,
12 fraction bits). On the testbench's lines this leaves 14 to 22 rms. After each sample one multiplier runs
the four FIR sums of the five older samples, one a power of mu (slots 1 to 20), and a second forms the newest
sample's weight and the power products (slots 20 to 25). Only the newest sample's product stays in the timing
loop, so the loop still takes 15 cycles. Both shared multipliers load only in their slots.

Loop steps
~~~~~~~~~~

The step fields and what the sequencer holds are specified in the interface document. The echo canceller, the
FFE and the DFE take a normalized step of 2^-s, a time constant of 2^s symbols, because the old shifts gave
2^(s + 10), 2^(s + 6) and 2^(s + 6) symbols and nothing settled within a phase. The FFE and the DFE share the
equalizer field, and with the old DFE shift a cold start left the DFE at 40 of the line's 7373 for its first
tap, so the far end hardly precoded and the FFE took up the postcursors with taps of -2,750 next to its
centre.

The echo canceller's error is the residual while the far end is silent, in the STU-C echo training. Elsewhere
the residual carries some 4000 rms of far end signal against 600 rms of echo, so the canceller takes the
slicer error instead, which is the residual with the far end's decided symbols taken out and passed through the
FFE. The FFE centre tap sits on the phase-0 sample three symbols before the newest, so that error updates the
phase-0 taps with the tag of that residual, five to eight symbols after the pass that made its estimate. The
update window is ten history entries for this reason. This lets the STU-C canceller follow the sampling phase
when the timing loop moves it to the far end's symbols, and lets the STU-R canceller train while the far end
talks. The decided error is used in the cold equalizer training, the STU-R echo training, the exchange up to the
far end's frame and data mode, and it is scaled to the residual (the slicer error is about twice the residual in
training and four times in data mode). In data mode an error beyond a quarter level step is dropped, because the
fold may have taken it from the neighbouring level. A warm STU-C start whose stored taps sat 0.07 symbol off the
instant otherwise walked its canceller away from the line's echo (run record "Echo span at 48 taps").

The slicer error says nothing about phase 1, the half-symbol sample, and holding phase 1 meanwhile left it
untrained after a cold start: the STU-R never adapts it, and the STU-C trains it before timing acquisition moves
the instant, so it cancelled 0 to 3 dB in data mode. Phase 1 therefore adapts on its own residual in the same
phases, with the far end's signal taken out as well as the phase-0 residuals allow. The far signal is band
limited, so the half-band interpolant of the four phase-0 residuals around the sample, (9 (r0(m) + r0(m+1)) -
r0(m-1) - r0(m+2)) / 16, predicts it at the half symbol. On the bench's line that leaves 380 to 470 rms of it
against 4500 to 5200 in the raw residual (run record "Echo phase 1 with the far end talking"). The error waits
two symbols for r0(m+2), so its lag grows from 2 to 4 symbols to 4 to 6, inside the update window.

The step comes from the error's noise. With a normalized step of 2^-s and N taps, an error noise of rms sigma
that is uncorrelated with our symbols leaves each tap wandering around its target, and the residual echo that
this adds is about sigma x sqrt(N 2^-s / 2), while the time constant is 2^s symbols. With N = 48:

.. list-table:: Phase-1 step, added residual echo and time constant
   :header-rows: 1

   * - phase-1 step
     - raw residual (sigma 5000)
     - interpolated error (sigma 470)
     - time constant
   * - 2^-10
     - 765
     - 72
     - 1024 symbols (0.7 ms)
   * - 2^-12
     - 383
     - 36
     - 4096 symbols (2.9 ms)
   * - 2^-13
     - 271
     - 25
     - 8192 symbols (5.7 ms)
   * - 2^-15
     - 135
     - 13
     - 32768 symbols (23 ms)

The residual that phase 1 has to remove is 390 to 620 rms, so the raw residual would need 2^-15 and more to stay
well below it, and the 4-bit step field ends at 15. The interpolated error reaches 25 rms at 2^-13. A second
floor comes from the interpolant itself, which carries the phase-0 residual echo into the error, so phase 1
settles on its echo less the interpolated phase-0 error, which is about as large as phase 0's own residual.
Phase 1 therefore takes the echo step plus 3: 2^-11 in the equalizer training and the STU-R echo training and
2^-12 in the exchange with the default steps. Release 1.1 took 2^-13 in data mode as well, where one place finer
would take the first floor from 25 to 18 rms, under the second, and double the time. Data mode now has two
steps, derived below. In the STU-C echo training, where the far end is silent, phase 1 adapts on the raw
residual at phase 0's step as before.

One data-mode step could not serve both kinds of start. At 2^-13, phase 1 settles over some 20 ms of data mode
after a cold start, and the warm STU-R of the workload run tracks from the 20.4 rms that its stored taps kept up
to 50.8 rms (run record "Echo phase 1 with the far end talking"). In ECO 1 phase 1 starts data mode at the echo
step plus 2 (2^-12) after a cold start and moves to the echo step plus 5 (2^-15, clamped at 15) after 12,288
symbols of data mode. After a warm start it takes the smaller step from the first symbol. The sequencer counts
data-mode symbols for this itself, because its block counter stops once a phase's time has run out. The step
field keeps its four bits, so the shifter next to the worst path of run f19 keeps its width.

The smaller step comes from the warm STU-R's own floor. That floor has a part that no step removes (the
phase-0 residual that the interpolant carries into the error), F, and the step's share, which goes as
2^(-s/2) by the law above. The echo probe's workload run at two phase-1 steps gives both:

.. list-table:: Warm STU-R, phase-1 residual after 60 ms of data mode
   :header-rows: 1

   * - phase-1 step
     - residual (rms)
     - run
   * - 2^-13
     - 50.8
     - e1, release 1.1
   * - 2^-15
     - 29.5
     - e2, release 1.1 with phase 1 at the echo step plus 5 in data mode

From 50.8^2 = F^2 + 4 E^2 and 29.5^2 = F^2 + E^2, the step's share E is 23.9 rms at 2^-15 (47.8 at 2^-13) and
F is 17.3 rms. The share at 2^-13 puts the warm STU-R's error noise at about 880 rms, nearly twice the cold
STU-C's 470 rms of the table above, which is why that table promised 25 rms. At 2^-14 the warm STU-R would
sit at 38.0 rms, so only 2^-15, the field's limit, brings it under 30 rms. That sets the smaller step.

The larger step has to bring the cold residual at data-mode entry, 240 to 480 rms, down to its floor before
the switch. What that step leaves in excess is a power, so after the switch it decays with half the smaller
step's time constant, 11.4 ms at 2^-15, and it has to be mostly gone by 20 ms. For each cold pair we take F as
its phase-0 residual and the step's share at 2^-13 from release 1.1's phase-1 figure at 60 ms (run e1), and the
entry residual from the bench's print at 0.45 ms. The phase-1 residual t into data mode is then the root of the
sum of F^2, the excess and the square of the entry residual decayed with each step's time constant
(``scripts/echo_schedule.py`` prints the figures). The window ends five time constants of the smaller step
after the switch. The probe's 20 ms point is 20 ms of settling, which opens its silent window 25.1 ms into a
cold data mode, since the settling starts 1 ms in and each of its milliseconds also reads both pairs' taps (its
60 ms point is 72.6 ms in). The targets compare the same points of both releases, so the law is taken there.

.. list-table:: Phase-1 residual by the law, at the probe's 20 ms point and at the end of the window (rms)
   :header-rows: 1

   * - schedule (switch)
     - cold_c pair 0, STU-C
     - cold_c pair 1, STU-R
     - cold_r pair 0, STU-R
     - cold_r pair 1, STU-C
   * - target: release 1.1 at 60 ms
     - 42.6
     - 28.8
     - 35.7
     - 27.4
   * - 2^-13, 2^-15 (16,384 symbols, 11.5 ms)
     - 36.5, 23.2
     - 30.7, 16.3
     - 44.5, 20.4
     - 27.7, 17.7
   * - 2^-12, 2^-15 (8,192 symbols, 5.7 ms)
     - 36.5, 23.2
     - 28.5, 16.3
     - 39.7, 20.4
     - 26.4, 17.7
   * - 2^-12, 2^-15 (12,288 symbols, 8.6 ms)
     - 35.9, 23.2
     - 25.1, 16.3
     - 32.1, 20.4
     - 24.3, 17.7
   * - 2^-12, 2^-15 (16,384 symbols, 11.5 ms)
     - 38.1, 23.2
     - 26.0, 16.3
     - 32.4, 20.4
     - 25.1, 17.7
   * - 2^-11, 2^-15 (6,144 symbols, 4.3 ms)
     - 40.1, 23.2
     - 27.6, 16.3
     - 34.8, 20.4
     - 26.3, 17.7

2^-12 switching at 12,288 symbols comes out best. An earlier switch leaves more of the entry residual to the
slow step, and a later one or a larger step leaves more excess at 20 ms. We checked all the targets together
on this schedule before writing the change:

- warm STU-R at the end of the window: 29.5 rms against at most 30, with no margin;
- cold pairs at the 20 ms point: all four targets met, by 3.1 to 6.7 rms;
- cold pairs at the end of the window: 16 to 23 rms, every one under its target;
- phase 0: its step is unchanged, so the law moves none of its figures.

The cold margins are thin where it matters. At a true 20 ms of data mode the same law puts cold_c pair 1 0.1
rms and cold_r pair 0 1.3 rms over their targets, because 20 ms is hardly enough for both the convergence from
the entry residual and the decay of the larger step's excess. The window ends at 12,288 + 5 x 32,768 = 176,128
symbols, 123.3 ms of data mode, which the probe reaches at 103 ms of settling.

The probe bore out the warm start and the end of the window: the warm STU-R ends at 26.1 rms, and every cold
pair ends below release 1.1's 60 ms figure. At the 20 ms point the two pair-0 roles meet their targets and the
two pair-1 roles miss theirs (31.6 against 28.8 and 32.1 against 27.4 rms), and no other schedule tried met
both. After the switch the larger step's excess decayed more slowly than the law's 11.4 ms. The figures are in
the run record "ECO 1: two phase-1 steps in data mode".

A warm start holds the equalizer through its timing phase, where the far end already precodes with the stored
DFE set. The AGC holds in the coefficient exchange and in data mode, where the FFE keeps the level instead,
because the precoded signal does not have the 2-PAM mean magnitude that the fine gain aims at, and the far end
may start sending it at any time in the exchange.

Once the far end's frame is in, the far end can start data mode while our frames still go out, and a 2-PAM
slicer on its precoded signal pulls the FFE away (its centre tap fell from 15,190 to 13,960 in one cold run).
Holding the equalizer from the far end's frame on, as the first design did, left it trained for an instant
that had moved by 0.02 to 0.03 symbol by data mode, some 400 rms at the slicer on TC-PAM32. The equalizer
therefore adapts on under a guard: the first 2-PAM decision more than half a level off (4096 at the slicer,
where the trained error is about 200 rms) stops it, in the cycle of the update it would make, and the eighth
ends the exchange. Precoded data puts half of all decisions that far off, so data mode starts some ten symbols
after the far end's. The far end only sends data once it holds our taps, so this is also the exchange's
acknowledgement.

The exchange frames go through the 2-PAM training scrambler, which runs on from the training. Sent plain, a
frame is mostly runs of one level (the taps far down the DFE are zero), which biased the Gardner detector: the
instant walked 0.3 symbol over a cold exchange and then jumped back once the far end's data arrived, and data
mode met a slicer error of some 1800 rms before the fold.

The timing loop runs in three gears. A warm or cold timing phase starts in acquisition, eight times the step's
proportional gain with the integrator held, for 64 symbols, because the Gardner detector has no pull near half a
symbol from the peak and at the step's own gain takes some 330 symbols on 2-PAM over these lines. Tracking uses
the step's gain, and data mode a quarter of it, which brings the jitter of the instant from 0.016 to 0.004 symbol
rms on TC-PAM32. The integral step comes from the clamped proportional term, and when a large correction takes
the NCO phase below zero the part that the clamp cuts off goes in with the next sample. A dropped remainder
biased the integrator by 10,000 units on the loop testbench.

Transmit timing
~~~~~~~~~~~~~~~

STU-C transmits on a free-running counter of ``SYMBOL_PERIOD`` clk_core cycles (98 by default). STU-R locks its
transmit strobe to the receive NCO. The NCO advances at AFE sample times, so its symbol ticks come 91 or 137
cycles apart; the transmit path converts the NCO's fractional phase into a delay in clk_core cycles and emits the
strobe that many cycles after each tick, which spaces transmit strobes evenly to within one cycle.

During STU-C echo training the far end is silent and nothing steers the receive NCO, while the AFE clock is
asynchronous to clk_core. Until far-end timing acquisition starts, the NCO is steered from the phase of the
transmit symbol counter, at the timing phase's step, so the sampling phase keeps a fixed relation to the
transmitted symbols and the echo taps can settle. The phase-0 instant is held half a symbol after the transmit
strobe, so the far end's delay later moves it by less than half a symbol either way and never across a strobe.

Sizing
~~~~~~

ECHO_TAPS is the sizing parameter. The requirements accept 48 to 80, but above 64 the echo pass breaks the
64-cycle budget, so it is set within 48 to 64 to come nearest the planned size at the first synthesis, and
whatever is still off corrects the planned size. It moves only the echo history selects, 17 cells a tap for
both pairs at the first synthesis. The whole RTL came to 91,660 cells at 64 taps and 91,387 at 48, so ECHO_TAPS
is 48. The canceller then spans 48 symbols a phase (33.6 us at 1.43 Mbaud), 2 ahead of the main echo tap and 45
behind it, and the echo pass takes 48 cycles.

Even at 48 taps the design is 2.7 times the first plan's 34,000 cells. The registers (17,140 at the first
synthesis) and the logic that serves them set the size: the transmit history and its selects, the Viterbi
survivors, the FFE, the host FIFOs, the tone detectors and eleven two-stage multipliers a pair. The planned size
is therefore corrected to about 100,000 cells, and the locked ceiling is 200,000, twice that. The outline is not
derived from this figure. It stays as frozen, held by the die-area goal and the utilization check.

Shared units
------------

The activation sequencer (``act_``) runs one state machine a pair, with the phase table of the role that the
host sets. As STU-C a pair sends G.994.1 tones, trains its echo canceller while the far end is silent, acquires timing
on the far end's 2-PAM training, and then trains the equalizer. As STU-R it
detects and answers the tones, acquires timing and trains the equalizer while silent, locks its transmit strobe
to the receive NCO, and then trains its echo canceller. Both roles end with the coefficient exchange and data
mode. The sequencer sets the step size of every loop from the phase's step register, reads the pair's DFE taps
in free SRAM cycles, quantizes them to 10 bits and sends them to the far end as its precoder coefficients, and
writes the coefficients received from the far end into ``dfe`` words 64 to 127. G.994.1 message bits pass
through host registers, so the message layer runs in host software. Phase lengths are registers, so a short test
can reach data mode.

The host interface (``host_``) runs on hclk. It decodes packet headers on the hclk side, so ``hi_ready`` depends
only on space that always drains. Each pair's payload and the configuration path cross to clk_core in their own
asynchronous FIFOs with Gray pointers. Payload for a pair in reset or out of data mode is discarded and counted;
for a pair in data mode a full FIFO holds ``hi_ready`` low, because that FIFO drains at the symbol rate and a
host that is a little faster than the line would otherwise lose data. The host bonds the two pairs itself.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - ``clk_core``
     - pad ``clk_core``
     - 7.142 ns
     - setup uncertainty 0.2 ns, hold 0.05 ns; also clocks the SRAMs
   * - ``afe_clk``
     - AFE pin ``afe_clk``
     - 27.126 ns
     - asynchronous to clk_core
   * - ``hclk``
     - pad ``hclk``
     - 40 ns
     - asynchronous, system synchronous to the host
   * - ``scan_clk``
     - pad ``clk_core``, mode ``shift``
     - 40 ns
     - every flop, through the test clock muxes

The AFE's ``afe_clk`` pin is declared inout in all its views. OpenSTA accepts a macro's clock-to-output and setup
arcs only from a pin that is not a pure output, and the AFE's receive outputs and transmit inputs are timed from
that pin.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - AFE receive strobe to clk_core
     - two-flop synchronizer, then edge detect; the held sample is captured on the detected edge (qualified)
   * - transmit word, clk_core to afe_clk
     - word held in a clk_core register, toggle through a two-flop synchronizer, captured in afe_clk (qualified)
   * - PGA code and AFE enable, clk_core to afe_clk
     - static, two-flop synchronizer
   * - payload, configuration and reply FIFOs, hclk and clk_core
     - Gray pointers through two-flop synchronizers, words qualified by the pointers
   * - data mode and pair reset, clk_core to hclk
     - two-flop synchronizers
   * - ``rst_n`` and the soft resets
     - asynchronous assertion, release through a two-flop synchronizer in each domain

Every crossing is bounded in the constraints by a maximum delay without clock latency, with its hold check cut.

Resets
~~~~~~

``rst_n`` is asynchronous, asserted at once and released through a two-flop synchronizer in each domain. Its
minimum length is 80 ns, two hclk periods. Every flop clears asynchronously and both sides of every FIFO and
handshake clear from the same reset, so no edge is needed to clear anything; the length lets the slowest
domain's synchronizer take the reset on one clock edge, so that all three domains release in a known order. Each pair also has a soft reset, started by a host register, that lasts 48 clk_core
cycles (343 ns). It clears that pair's clk_core logic and registers, its afe_clk logic and both sides of its host
FIFOs, through synchronized copies in afe_clk and hclk, and nothing else. 48 cycles cover the longest of what it
must clear: the hclk copy needs two hclk edges to assert through its synchronizer and 4 hclk cycles of overlap to
empty both FIFO sides (6 hclk cycles, 240 ns), plus the afe_clk transmit handshake (3 afe_clk cycles, 81 ns).

While a pair is in reset its FIFOs take nothing and its configuration accesses complete at once with status 1.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - ``func``
     - 0
     - 0
     - clk_core, afe_clk, hclk
   * - ``shift``
     - 1
     - 1
     - scan_clk on every flop, 25 MHz

In test mode the clock muxes put the afe_clk and hclk domains on the clk_core pad and the reset synchronizers
are bypassed. Four scan chains run from ``hi_data[3:0]`` to ``ho_data[3:0]``, with a lockup latch where a chain
leaves one clock tree for another, and none ends on a synchronizer's first stage. Each synchronizer's second
stage follows its first stage in the chain, because a first stage must feed nothing but that flop (run f3 found
pair 1's afe_clk reset synchronizer passing its scan data to a lockup latch). Clock gates are
``sg13g2_slgcp_1`` behind ``cell_clock_gate``, with the test enable on ``scan_en``. Every AFE-bound output holds
its reset value in test mode, so the line stays quiet and no path reaches the AFE pins. The scan tester uses the
host pads at 25 MHz, so mode ``shift`` holds ``hi_data`` and ``ho_data`` to the host budgets against scan_clk.

Floorplan
---------

.. code-block:: text

    north pads: host ------------------------------------------+
    | host_ and act_                                           |
    |                              pair 0 strips, pins facing  |
    |                              its band, flush east        |
    w  pair 1 logic band          +-- pair 0 front end --------+
    e  pair 1 strips              | keep-out 30 um             |
    s  (three, stacked)  front end|   AFE 650 x 650            |
    t                   of pair 1 |   (south-east corner)      |
    +-----------------------------+----------------------------+
                                  south AFE pads  | east AFE pads

Die and core
~~~~~~~~~~~~

The pad ring sets the smallest die. Sixteen 80 um pads a side and two 180 um corners need 1640 um. From the die
edge inwards come 70 um of seal ring, the 70 um bond pad and the 180 um pad cell, so the core box starts 320 um in.
The plan's 2.4 mm die gives a core box of 1760 um square (3.10 mm2). The AFE and its keep-out take 680 x 680 um
(0.46 mm2), which leaves 2.63 mm2 for the digital L. The six SRAMs take 0.578 mm2. At the starting utilization
of 53%, that L holds 1.40 mm2 of cells and SRAMs, so 0.82 mm2 of standard cells, which is what about 34,000 cells
with scan need. The synthesized design needs 1.77 mm2 of standard cells after scan, so the outline script
(``flow/outline.py``) derives the core from the netlist instead. On the frozen netlist (103,701 cells, 1.99 mm2
of logic after scan) a core of 2328.48 um square and a die of 3039 um square (9,235,521 um2) give 53% in the L.

Starting utilization is (standard-cell area after scan + SRAM area) / (core area - AFE - keep-out). The sign-off
tool's ``utilisation_pct`` counts the AFE and the whole core box, so it reads higher. Our floorplan check measures
the plan's figure.

Arms and strips
~~~~~~~~~~~~~~~

Both arms of the L are 1558 um wide at the derived outline (2238 - 680). Each pair's three strips sit in its own arm next to its front
end: in the north arm pair 0's strips are flush east above the AFE, in the west arm pair 1's strips are flush west
from the south edge. Of each stack, the two strips that face each other enclose a datapath band of 150 um, and
the third faces the band beside the AFE. The host interface and the shared logic keep a band of their own along
the north edge under the host pads; below it the L is shared between the pairs in proportion to their cells,
with each pair's host FIFOs in its region. Each pair's front end sits at the AFE's inner corner, within about 150 um of its AFE pins, because
the timing loop allows only 16 cycles. The sequencer and host interface sit along the north edge, near the host
pads. Placement regions keep each pair's logic in its arm during global placement. They are removed before the
first legalization, because the legalizer keeps cells that belong to no region out of them: in the first placement
a repair buffer between an SRAM output and its read flop was pushed into the host band, 2 mm away, and the path
missed by 1.25 ns. With the regions released the same netlist placed with 0.48 ns to spare.

The host's configuration logic sits in its band, up to 2 mm from a pair's SRAMs. Its memory requests therefore
pass a register stage at each pair (``mem_host_stage``), which also registers the acknowledge and read data on
their way back. A host access takes two cycles more, and the copy of the request that is still in flight after
the acknowledge is masked. Without the stage, run f2 missed setup by 8.4 ns from the host's write data to a
pair's SRAM.

The AFE keep-out is a placement blockage that the wires to its pins cross. Its LEF has an obstruction on every
layer, so nothing routes over it.

Power grid
~~~~~~~~~~

Metal1 rails, Metal5 straps (also across the SRAMs' Metal4 supply pins), and a TopMetal1 and TopMetal2 mesh,
all cut out over the AFE and joined to the pad ring's core rails. Signals use Metal1 to Metal5. IR drop is judged
from the supply pads, within 3% on VDD and VSS, at the AFE's interface supply pins too. The AFE's analog rails
are separate nets that reach only their own pads. Each analog pad is aligned with the AFE pin it serves, and a
Metal2 or Metal3 strap as wide as that pin (10 um) joins the pad's core-side pin to it across the 35 um gap. The
pad ring marks these nets special, so the router leaves them to the strap. Extraction reads no special wire, so
the final stage redraws each strap as an ordinary wire of the same shape on a 10 um non-default rule. The AFE
reference is a CMOS clock, so it has an input pad in the analog row, and the router joins the pad's p2c pin to a
digital AFE pin on the Metal3 track at the pad's height. Each signal port has one pin on Metal5, which covers
its bond pad and the pad cell's landing strip that the bond pad abuts. Both carry every metal from Metal2 to
TopMetal2 there, and the bond pads' TopMetal2 belongs to the kit's cells.

An analog net's port and bond pad meet the pad cell only by abutment, and the pad cell joins its outer side to
its core-side pin in its own metal. Extraction follows neither, so the final stage also gives each analog net
two short Metal5 wires (10 um by 0.2 um), one inside the landing strip and one inside the bond pad. Through
them and the pad cell's pin the port, the bond pad, the strap and the AFE pin form one network. Both wires lie
within metal of the same net, so the GDS gains no shape and no connection.

Clock tree
~~~~~~~~~~

The clk_core tree is rooted near the middle of the L rather than at its west pad, and the SRAM clock pins join the
register tree.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - plan
   * - SRAM read
     - 5.25 to 5.43 ns clock-to-output at the slow corner, so read data goes straight into a flop with about
       1.2 ns left
   * - SRAM inputs
     - 0.85 ns hold at the slow corner, so hold buffers are expected on address and data
   * - multipliers
     - two pipeline stages each at 7.142 ns
   * - timing loop, at most 16 cycles from the afe_clk edge that launches the strobe
     - AFE output 11 ns, two synchronizer flops, a possible missed edge and the capture register, about 5.5
       cycles; Farrow branches 1, mu products 2, sum with echo 1, detector 1, loop filter 2, phase register 1;
       total about 13.5
   * - cells
     - about 100,000, corrected from 34,000 after the first synthesis
   * - IR drop
     - 3% per rail at the workload's power, flat, fed only from the supply pads

RTL freeze
----------

The RTL is frozen at commit ca8c2db. Its scan netlist sets the outline above, which the flow now reads from a
committed file (``flow/outline.mk``) instead of deriving it from each netlist, so every layout after freeze is
made on that die. The cold activation runs failed at freeze, for receive causes, and changes to the receive
datapath were expected; the table below lists them. Any later RTL change must come with a failing bench
run, sign-off check or review finding that it mends, named in its commit and in the run record, and must be
laid out again before it counts. A change that moves the synthesized logic area by more than 2% also resizes
the outline, which then has to be restated here. ECO 1 and ECO 2 were first laid into release 1.1's routed
database as metal changes (releases 1.2 and 1.3); release 2.0 lays out the frozen RTL with all three change sets
below by the whole flow, and its logic area after scan is 1.7% above the frozen netlist's, so the outline
stands.

.. list-table:: Changes after freeze
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ff37a70
     - The AGC's fine gain sum is one bit wider, so a step past the top of the range clamps.
     - The registers run's quiet-line check failed: the gain wrapped from the top of its range to its minimum.
   * - d693e94
     - Exchange frames scrambled with the training scrambler; the equalizer adapts in the exchange under a
       guard, and the exchange ends on the far end's data.
     - The cold runs failed: 378 of 1069 bits from the far end differed (cold STU-C) and the payload was not
       found (cold STU-R), from an instant biased by the plain frames and an equalizer held while it moved.
   * - d693e94
     - Step register reset values set to the cold start set.
     - The reset values dated from the step shifts before normalization; with them no cold start converges.
   * - d693e94
     - The AGC interval ends at or past its length.
     - The registers run failed once the tone-phase default grew: a smaller step written over a running count
       left the PGA unstepped for 2^22 samples.
   * - 0320d23
     - The sequencer's path from the memory arbiter to the echo SRAMs is removed, with the sequencer's SRAM
       select.
     - The coefficient exchange, the sequencer's only client, always selects ``dfe``, so the path had no client
       and stood in coverage only through an exclusion.
   * - e7b839d
     - ECHO_TAPS is 48.
     - The sizing rule sets ECHO_TAPS within 48 to 64 to come nearest the planned size at the first synthesis,
       and 48 gave 91,387 cells against 91,660 at 64.
   * - 7e80106
     - In data mode a slicer error of a quarter level step or more no longer updates the echo canceller.
     - At 48 taps the workload and isolation runs failed: the warm STU-C pair's canceller walked away from the
       line's echo on errors folded from the neighbouring level (EQ_MSE 1320, 3587 of 9477 bits wrong).
   * - 8e37194
     - ``afe_ref`` moves from an analog pad to ``sg13g2_IOPadIn`` in the same place, and the AFE's reference pin
       becomes a core-level digital input with a clock at the chip port.
     - The reference is a 36.864 MHz CMOS clock, which the analog pad handed to the AFE with no receiver. The
       pad's timing view gives its pad pin as its own function, so in run f12 every netlist simulation that
       starts a pair failed, and power and IR drop were never judged.
   * - d8c4048
     - The planned size is corrected to about 100,000 cells, with a ceiling of twice that.
     - At 48 taps the first synthesis still came to 2.7 times the requirements' 34,000 cells, set by the 17,140
       registers and the logic that serves them. The outline stays held by the die-area goal and the
       utilization check.
   * - 88e3820
     - Each chip port is drawn on its pad cell's pad pin on Metal5, and the analog nets' extraction wires follow
       it, so no signal lies above Metal5.
     - Run f12's routing check found 37 nets above the top signal layer: the ports on their TopMetal2 bond pads
       and the analog nets' TopMetal2 pieces.
   * - e41f0bb
     - Fill stays out of the AFE's keep-out, and is denser within 400 um of the AFE.
     - Run f11 had fill in 25 of the keep-out's 30 um, and 13 density windows over the AFE failed. Of those,
       the two Metal1 windows were within reach of fill and now pass; the other 11 are out of reach without the
       AFE's own layout.
   * - fa81c6b, ff81e94
     - Where phase 0 adapts on the slicer error, echo phase 1 adapts on its residual less the far signal
       interpolated from the phase-0 residuals, at the echo step plus 3.
     - The echo probe of the cold runs found phase 1 untrained in data mode: 390 to 620 rms of residual echo,
       0 to 3 dB below the echo, with an estimate of exactly 0 on the STU-R (run record "Tests for the weak
       spots of run f12", section "Residual echo").
   * - 834a73d
     - The tone detector's reversal level is formed from the window energy at full precision, 26 bits in
       place of 22 after a shift by 4.
     - The handshake run's test of the first reversal near the hold floor failed at 18, 20 and 22 units: the
       receiver reported the reversal one block early in 21 of 27 cases, because the rounded level let the
       window one block early pass (run record "Tests for survivors 8 and 106").
   * - ECO 1 (``eco/echo_step/rtl.patch``)
     - In data mode echo phase 1 takes the echo step plus 2 after a cold start and the echo step plus 5 (15 at
       most) after 12,288 symbols of data mode, or from the start of data mode after a warm start. The
       sequencer counts data-mode symbols for the switch, and ``PAIR_STATUS`` bit 12 shows the smaller step.
     - The echo probe of release 1.1: after a cold start phase 1 settled over some 20 ms of data mode, and the
       warm STU-R of the workload run tracked from 20.4 to 50.8 rms on phase 1, because one step (2^-13) served
       both (run record "Echo phase 1 with the far end talking").
   * - ECO 2 (``eco/port_defects/rtl.patch``)
     - Pass requests that meet are served in the order they came. The STU-C sends carrier *c* and detects
       *c* + 4 (mod 8), the STU-R the reverse. A pair's soft reset enters its clk_core and hclk sides through
       their synchronizers. A start nibble that is both a cut-short packet and an unknown type counts two
       errors. ``PASS_MONITOR`` counts the cycles a pass holds its ports. Every start sets the PGA code and
       the fine gain back to their reset values, the STU-C echo training steers the NCO at the timing phase's
       step, and a receive symbol that starts near a transmit strobe takes the estimate after the last one.
     - Defects found at the chip's ports on releases 1.1 and 1.2: a save behind a cold start stored the cleared
       set, a lone STU-C left its tone phase on its own echo, the soft reset cleared hclk logic at a moment
       unrelated to hclk, one packet error went uncounted, ``PASS_MONITOR`` read the words a pass moved, and
       a restart by START gave payload errors (run record "ECO 2: defects found at the ports").
   * - change set 3 (``eco/restart_payload/rtl.patch``)
     - A cold start also sets the FFE and the timing loop's integrator back to their reset values, and only a
       cold start sets the gains back. The timing phase of a warm start that follows a data mode holds the AGC
       and runs the timing loop in its data gear. In the exchange the equalizer holds from the first 2-PAM
       decision an eighth of a level off. The estimate hand-off's chain holds over a symbol that got no
       estimate.
     - Payload lost on release 1.3: after every warm restart of an STU-C and some of an STU-R, after some first
       activations where the far end's data came in the exchange, and in mid data mode after some restarts by
       START (run record "Change set 3: payload after restarts").
