Timing exceptions and correlation with sign-off
===============================================

Run f12 signed off the routed layout of run f11 (commit d693e94) with +0.060 ns of setup slack, where the
flow's own final report had given +0.249 ns for the same layout. It also counted 35,402 of 111,088 timed
endpoints under the 28 exceptions of the two modes. This record counts what each exception covers, narrows
the ones that named more than their reasons need, finds where the flow's timing and sign-off's part, and
mends the flow. Runs t1 to t4 are ``make final THREADS=4`` from an empty build folder (about 7 minutes
each). Sign-off's slack group judged t1 and t4, and its exceptions and constrained groups t4 too, with two
jobs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
   * - t1
     - ff310d9
     - corner RC factors in the estimates and the final report
   * - t2
     - 380beeb
     - t1 with the scan input bound on the chain heads and the hclk to afe_clk bound removed
   * - t3
     - 44c373c
     - t2 with the hclk to afe_clk bound restored
   * - t4
     - 66e782d
     - t1 with the scan input bound on every scan data pin until the chains are stitched, the hclk to
       afe_clk bound removed

Exceptions
----------

We counted on run f11's final DEF and SPEF in OpenROAD's timer, at the slow corner with sign-off's
libraries, each mode's SDC read as sign-off reads it (``::clock_tree_built`` set, clocks propagated). The
path exceptions were held back while the SDC was read, the maximum delays were then applied (they time
paths and cut none), and for each path exception we listed every timed path that its ``-from``, ``-to``
and ``-through`` match, at setup and hold, and counted the distinct endpoint pins. Summed over the path
exceptions this gives 35,402, sign-off's figure. A case analysis is counted as the endpoints in the fanout
of its port with the constant taken off, and beside that the change in timed endpoints. "After" is the SDC
of commit 66e782d on the same layout.

.. list-table::
   :header-rows: 1

   * - exception (each bound with its ``set_false_path -hold``)
     - mode
     - endpoints before
     - endpoints after
   * - ``set_case_analysis 0 test_mode``
     - func
     - 18,726 in its fanout
     - 18,726
   * - ``set_case_analysis 0 scan_en``
     - func
     - 18,889 in its fanout, 18,888 scan enables no longer timed (74,454 timed endpoints without it, 55,566
       with it)
     - same
   * - max delay 20 ns to irq and led_link
     - func
     - 3
     - 3
   * - afe_clk to clk_core, 13 ns
     - func
     - 30 (28 held samples, 2 strobe synchronizers)
     - 30
   * - clk_core to afe_clk, 7.142 ns
     - func
     - 40 (36 transmit and control bits, 4 reset synchronizer flops)
     - 40
   * - hclk to clk_core, 7.142 ns
     - func
     - 101 (97 FIFO and synchronizer inputs, 1 lockup hop, 3 chain heads fed by hi_data)
     - 101, reason names the hop and the heads
   * - clk_core to hclk, 7.142 ns
     - func
     - 87 (85 FIFO and synchronizer inputs, 2 reset synchronizer flops fed by rst_n)
     - 87, reason names the rst_n paths
   * - afe_clk to hclk, 27.126 ns
     - func
     - 1 (lockup hop)
     - 1
   * - hclk to afe_clk, 27.126 ns
     - func
     - 1 (hi_data into the afe_clk chain head)
     - removed
   * - hi_data to scan data pins, 40 ns
     - func
     - 4, with 18,874 pins named
     - 4, with 4 pins named
   * - rst_n, 20 ns
     - func
     - 27 (16 synchronizer resets, 8 bypass mux inputs and 2 gates that the case analysis stops, the pad)
     - 27
   * - ``set_case_analysis 1 test_mode``
     - shift
     - 18,726 in its fanout
     - 18,726
   * - ``set_case_analysis 1 scan_en``
     - shift
     - 18,889 in its fanout, no timed endpoint removed (scan_en has no input delay in this mode)
     - same
   * - max delay 20 ns to irq and led_link
     - shift
     - 3
     - 3
   * - afe_clk to scan_clk, 13 ns
     - shift
     - 30
     - 30
   * - rst_n, 20 ns
     - shift
     - 17,374 (17,346 resets, 13 host configuration data pins, 12 clock gate enables, 3 others)
     - 17,374, reason names the data pins and enables

In all, 28 exceptions covering 35,402 endpoints before and 26 covering 35,400 after. The layout flow's
variant of func, with scan_en free, has one bound more, from scan_en (18,889 endpoints), and there the
clk_core to afe_clk and clk_core to hclk bounds also take in 76 and 1,199 scan enables on their way from
scan_en, which its own bound overrides.

The figure hardly moves, because the timer counts the paths that an exception matches and not the pins it
names. The scan input bound named every scan data pin while hi_data reaches only the heads of the four
chains. It now names the scan data pins in hi_data's fanout once the chains are stitched, and every scan
data pin before that. The hclk to afe_clk bound matched one path, hi_data into the chain head on afe_clk,
which the scan input bound takes by its pins, so it is gone. The hclk and clk_core bounds keep their
clocks, because the test clock muxes let ``all_registers -clock`` return the registers of the other
domains too (starting the bounds at registers put a 7.142 ns bound on hclk's own output ports, -20.4 ns),
so their reasons now say which port paths they take in. Of the 35,400, 34,748 are the shift-mode rst_n
bound over every flop's reset, which its reason needs. No multicycle or false path inside a clock was
added.

Two layouts showed why the scan bound named every scan data pin. The floorplan reads the constraints again
once the scan flops are swapped in, before placement stitches the chains, and placement times with that
copy. In run t2 the head query found nothing there, and with the hclk to afe_clk bound gone hi_data into
the afe_clk head had no bound during placement::

    (t2, repair after placement)   0 | ... |  -21.396 |  -413.1 |  333 | u_core.u_pair1.u_afe_port.tx_strobe_reg$_DFF_P...
                               final | ... |  -20.732 |   -59.4 |    4 | u_core.u_pair1.u_afe_port.tx_strobe_reg$_DFF_P...

Run t3 restored that bound, and then the clk_core heads met only the 7.142 ns clock bound from their 18 ns
input delay (-14.003 ns at the start of repair, -13.708 ns at its end, u_pair0 FFE tap). Run t4, with every
scan data pin named until stitching, placed like run f11 (-4.252 ns at the start of repair, +0.404 ns at
its end). The flow's later constraints keep the floorplan's wide bound beside the narrow one, because
reading an SDC again adds exceptions and removes none. Sign-off reads only the narrow one.

Flow against sign-off
---------------------

Both name the same worst path, in pair 1's echo canceller from its pass step register to an LMS
write-back flop. The clock paths agree once reconvergence is taken off (0.119 and 0.120 ns of skew), and
the data path does not, 6.013 ns in the flow and 6.181 ns at sign-off. Its last stage shows why::

    flow        2    0.186    0.906    0.735   10.401 v u_core.u_pair1._040914_/Y (sg13g2_nand2_2)
    sign-off    2  207.6628    1.0156    0.7923    8.8440 v u_core.u_pair1._040914_/Y (sg13g2_nand2_2)

We timed run f11's final database with the flow's set-up (the layout tool, its database, the platform's
pad views, the SDC that the flow wrote, its own SPEF on both corners) and with sign-off's (OpenROAD,
sign-off's database from the DEF, the kit's pad views, ``constraints/func.sdc``, on-chip variation and
recovery checks set, sign-off's SPEF of the corner), and swapped one input at a time.

.. list-table::
   :header-rows: 1

   * - case
     - slow setup (ns)
     - fast hold (ns)
   * - flow's set-up (final report of run f11)
     - +0.249
     - +0.081
   * - sign-off's set-up (run f12)
     - +0.060
     - +0.053
   * - flow's set-up, the committed ``func.sdc`` in place of the flow's copy
     - +0.249
     - +0.081
   * - flow's set-up, sign-off's libraries
     - +0.249
     - +0.081
   * - sign-off's set-up, the flow's SPEF
     - +0.249
     -
   * - flow's set-up, sign-off's slow and fast SPEF
     - +0.060
     - +0.054
   * - flow's set-up, sign-off's typical SPEF at both corners
     - +0.293
     - +0.043
   * - flow's set-up, its own SPEF with capacitance times 1.12 and 0.88
     - +0.009
     - +0.061

The whole gap lies in the parasitics. The timers, the SDC, the derates, the analysis mode and the pad and
SRAM views agree to within a picosecond. Sign-off extracts once and writes the result once for each
corner, with ``*C_UNIT 1.12 PF`` at the slow corner, ``1 PF`` at the typical one and ``0.88 PF`` at the
fast one, so every capacitance is 12% above or below nominal. The flow read its nominal extraction for both
corners, and its estimates used the platform's nominal wire values at both corners. The scaling costs
0.233 ns of worst slack. The two extractions also differ at nominal. Over the 119,890 nets they share,
the flow's capacitance sums to 7.3% more (median 8%) and its resistance is lower (median 0.16 of
sign-off's, long nets about half), which leaves the flow 44 ps pessimistic before scaling and 51 ps after.
Taking resistance from the technology LEF brought the long nets in line but made setup 31 ps worse, so the
extraction is unchanged.

The fix is in the flow's settings. ``CIERZO_RC_SCALES`` in ``flow/config.mk`` holds sign-off's factors. The
final hook reads, for each corner, a copy of the extraction whose capacitance unit carries that corner's
factor, and stops if the extraction's unit is not 1 PF or a corner has no factor (both seen to fail on a
scaled copy and on a table without the fast corner). The estimates come from ``flow/hooks/wire_rc.tcl``
(``LAYER_PARASITICS_FILE``), which sets the platform's wire values with the slow factor on capacitance.
It sets the same values at every corner, because the estimates lost their fit to the extraction as soon as
the corners' values differed. On run f11's global route:

.. list-table::
   :header-rows: 1

   * - wire values (slow, fast)
     - slow setup (ns)
     - fast setup (ns)
     - fast hold (ns)
   * - nominal at both
     - +0.272
     - 4.109
     - +0.099
   * - 1.001 and 1.0 times nominal
     - -0.090
     - 3.966
     - +0.098
   * - 1.12 and 0.88 times nominal
     - -0.372
     - 4.086
     - +0.080
   * - 1.12 at both
     - +0.051
     - 4.007
     - +0.094
   * - 0.88 at both
     - +0.474
     - 4.161
     - +0.085

The fast corner's hold is then estimated at maximum RC, which at this global route reads 9 ps more than
minimum RC would (+0.094 against +0.085 ns), well inside the hold margin of 0.1 ns.

Effect
------

.. list-table::
   :header-rows: 1

   * - figure (slow setup unless stated, ns)
     - f11
     - f11 databases timed again with the fix
     - t1
     - t4
   * - flow, after the tree and its repair
     - +0.394
     - +0.226
     - +0.237
     - +0.392
   * - flow, global route at the start of its repair
     - +0.244
     -
     - +0.008
     - -0.217
   * - flow, global route database estimated again
     - +0.272
     - +0.051
     -
     -
   * - flow, final report
     - +0.249
     - +0.009
     - +0.277
     - +0.282
   * - flow, final report, fast hold
     - +0.081
     - +0.061
     - +0.023
     - +0.050
   * - sign-off, func setup
     - +0.060 (f12)
     - +0.060
     - +0.330
     - +0.340
   * - sign-off, hold
     - +0.053 (f12, fast)
     - +0.053
     - +0.024 (fast, see below)
     - +0.062 (fast)

The final report now reads 53 ps (t1) and 58 ps (t4) below sign-off on the same worst path, where it read
189 ps above it, and its fast-corner hold is 12 ps below (t4, +0.050 against +0.062 ns). The estimates no
longer carry the 0.23 ns of the corner factor, as run f11's own databases show, but they stay estimates of
a layout that repair and routing still change. At the start of its global route repair run t4 read
0.217 ns of negative slack on one endpoint, which repair and extraction then left at +0.282 ns. On run t4
sign-off's slack group passed 42 of 42 items, and its exceptions and constrained groups passed with 26
exceptions covering 35,400 endpoints::

    figures: period_ns=7.142 setup_slack_ns=0.3403 hold_slack_ns=0.061886 timed_endpoints=1.1109e+05
             exceptions=26 excepted_endpoints=35400 max_delays_ns=107.27

What failed or stays open
-------------------------

* Sign-off's func session at the fast corner of run t1 read an SDC that was being edited (a version whose
  clock bounds started at ``all_registers``), and failed output setup by 15.8 ns on hi_ready. Its other
  sessions read the SDC of commit ff310d9, so t1's fast hold of +0.024 ns is of the edited constraints.
* The flow's metrics (``6_report.json``, written before the final hook) still time the nominal extraction.
* The 44 ps between the two extractions at nominal is not explained further. It is what leaves the final
  report 51 to 58 ps below sign-off.
* Whole sign-off was not run on t4, so ``runs/signoff.csv`` keeps f12's 28 exceptions and 35,402 excepted
  endpoints until the next whole run records 26 and 35,400.
* Shift mode's rst_n bound, which is nearly all of the figure, was left as it is. Holding rst_n high in
  that mode by case analysis would remove it, but would also stop timing the reset's assertion in test mode.
