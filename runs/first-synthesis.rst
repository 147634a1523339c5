First synthesis
===============

The whole RTL was synthesized at the slow corner (1.08 V, 125 C) for clk_core at 7.142 ns, with registers kept
as written and each pair held as a module so that its cells keep their names. The counts below are the
synthesis tool's own summary (FLOW-040), before scan, with the six SRAMs, the AFE and the 64 pads included.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - ECHO_TAPS
     - cells
     - registers
     - area (um2, all instances)
     - clock by the tool's layout estimate
   * - s1
     - 837478b
     - 64
     - 91,660
     - 17,140
     - 3,459,518
     - missed by 0.002 ns
   * - s2
     - 837478b, ECHO_TAPS changed in a scratch copy
     - 48
     - 91,387
     - 17,140
     - 3,456,310
     - missed by 0.02 ns

Sixteen fewer taps save 273 cells, 17 a tap for both pairs, which confirms that ECHO_TAPS only moves the echo
history select (review finding R10). The sizing rule takes the setting that comes nearest the planned 34,000
cells, so ECHO_TAPS is 48. Neither setting comes near the plan, though: the count is 2.7 times 34,000. The
registers set the size: the transmit history (1,536 flops a pair), the Viterbi survivors (about 1,000 a pair),
the FFE delay line and taps (about 700 a pair) and the host FIFOs (about 1,500) make up most of the 17,140. The
largest blocks of logic are the history selects, the tone detector (about 4,700 cells a pair) and the eleven
two-stage multipliers of each pair. What ECHO_TAPS leaves off therefore corrects the planned size, to about
100,000 cells, and the locked ceiling is twice that (200,000). Buffers and ties are about 3,600 of the cells.

An earlier trial netlist showed the raw reset folded into every flop's clear: synthesis had merged the test-mode
reset bypass with the synchronizer's own reset, which gave 17,000 recovery paths from the ``rst_n`` pad in
functional mode. The bypass and the test clock muxes are now fixed cells.
