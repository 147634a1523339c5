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
