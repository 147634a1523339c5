Change set 3: payload after restarts
====================================

Release 1.3 still lost payload in three cases seen at the chip's pins and registers: after every warm restart of
an STU-C and some of an STU-R, after some first activations where the far end's data arrived while the pair was
still in the coefficient exchange, and in mid data mode after some restarts by START. Change set 3 mends them in
the RTL (``eco/restart_payload/rtl.patch`` and ``bench.patch``, applied after ECO 1's and ECO 2's). It is not
laid in as a metal change: the chip is laid out again by the whole flow from the RTL with the three change sets
applied, as level ``cierzo_v2`` (run record "Release 2.0").

Causes and mends
----------------

.. list-table::
   :header-rows: 1

   * - case
     - cause
     - mend
   * - warm restart of an STU-C: data mode at ``EQ_MSE`` about 1,400, every payload bit from the far end wrong
     - ECO 2 set the gains back at every start and let the AGC run in the warm timing phase, so the fine gain
       settled away from the one the held FFE was trained at; the timing loop's acquisition gear pulled the
       sampling instant to the 2-PAM detector's lock point, off the one of data mode (``EQ_MSE`` rose to 13,000
       within 40 symbols, and the integrator moved from -3,381 to -17,000); where the far end's delay puts the
       receive symbol start within 24 cycles of a transmit strobe, the estimate hand-off's chain restarted at
       the warm restore one symbol off the one the stored taps were trained with
     - only a cold start sets the gains back (``pair_top``); the timing phase of a warm start that follows a
       data mode holds the AGC and runs the loop in its data gear (``act_fsm``); the hand-off's chain holds
       over a symbol that got no estimate (``ec_top``)
   * - first activation with the far end's data arriving in the exchange: every payload bit wrong
     - the equalizer held only from the first 2-PAM decision half a level off, and the precoded symbols that
       land near a level still updated the FFE and DFE with errors of up to 4,095
     - it holds from the first decision an eighth of a level (1024) or more off (``eq_top``); the exchange ends
       at the eighth decision half a level or more off, as the interface gives it (the count ended at the
       seventh, and -4,096 was not counted)
   * - restart by START: data mode begins at ``EQ_MSE`` 6,757 and bits go wrong 1.5 ms in
     - a restart by START kept the FFE of the last activation, fitted to its sampling instant, and the timing
       loop's integrator, fitted to the last far end's clock
     - a cold start's clear request also sets the FFE back to its reset value, once the FFE is idle
       (``eq_ffe``, ``eq_top``), and the integrator to 0 (``rx_timing``, ``rx_frontend``)

Warm restarts
-------------

The restart sweep (``+test=restart_sweep``) had a warm kind that stopped the strobes before clearing START, so
the pair went through the clear state and its warm start ran as a cold one, and that restarted the far end on a
new symbol grid at 0 ppm. Its warm kind now follows the sequence of a warm restart: ``SAVE`` in data mode, the
converged flag, START cleared, the DFE words read back, and a warm start while the far end keeps its symbol grid
and clock and precodes with those words. Eight runs of two warm restarts each (both roles, TC-PAM16 and TC-PAM32,
two lines, 20,000 bits each way after each restart) gave on release 1.3:

.. list-table::
   :header-rows: 1

   * - RTL
     - warm restarts with payload errors
   * - release 1.3
     - 13 of 16, every STU-C among them ("far end payload not found")
   * - gains set back at cold starts only, AGC held in the warm timing phase
     - 10 of 16, ``EQ_MSE`` rising from 1,000 to 13,000 within the timing phase
   * - and the loop in its data gear through the warm timing phase
     - 2 of 16, both STU-C TC-PAM32 at the far-end delay that puts the receive symbol start 15 to 20 cycles
       from a transmit strobe
   * - and the hand-off chain held over a symbol without an estimate, with the other mends (the change set)
     - 0 of 16

A probe of the hand-off showed the cause of the last two: the cold training took each symbol's estimate from the
transmit symbol after its own (the chain had come into the strobe's guard band from below), the warm restore
left one symbol without an estimate, and the next symbol started a new chain on its own transmit symbol, one
symbol off the stored taps.

The AGC hold and the data gear first applied to every warm start, and the workload and isolation runs, which
warm-start right after a chip reset with a set the host wrote, then failed (1,471 of 9,616 bits wrong): there the
FFE, the gains and the integrator are at their reset values, and the timing phase must acquire. Both now apply
only to a warm start that follows a data mode since the last reset and cold start.

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - release 1.3
     - change set 3
   * - restart sweep: eight warm cases added to ``eco/restart_payload/restart_sweep.txt`` (20 runs in all, own
       check ``make v2-restart-sweep``)
     - the warm cases fail as above
     - pass
   * - ``eq_top_tb``: the FFE back to the reset bank after a clear request, idle and in the middle of an output
       and an update round; the hold from the first error of 1024 or more under the guard, not before; the
       exchange's end at the eighth decision of 4096 or more, either sign
     - 14 failures
     - pass
   * - ``act_pair_tb``: the gears and steps of every warm timing phase, after a data mode, after a reset and
       after a cold start stopped before data mode
     - 4,446 errors
     - pass
   * - ``ec_top_tb``: the hand-off chain over a warm restore that leaves one symbol without an estimate
     - 79 errors, 5 of them across the warm restore
     - pass
   * - ``rx_loop_tb``: the integrator at 0 after a restart, and the loop locked again
     - fails
     - pass

The two other cases were not reproduced at the chip's ports on release 1.3: 100 first activations with the far
end's data arriving in the exchange and 40 runs of four restarts by strobe loss and START (300 activations,
random far-end delays and noise seeds, 6,000 bits each way after each) gave no payload error. Their mends rest on
the unit tests above and on the cases as they were described. On the mended RTL 68 runs passed: the twelve
sign-off bench runs, the restart run, 39 runs of the earlier restart sweeps (149 activations) and the eight warm
cases.
