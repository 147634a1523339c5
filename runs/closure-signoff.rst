Closure sign-off: the changes after the first full pass laid out
================================================================

Run f14 is the first layout with the reference on its input pad, the ports on Metal5, 48 echo taps, the
narrowed exceptions and the flow's corner factors on its parasitics (``make final THREADS=8`` of commit
c623942, 6.5 min, synthesis included), judged by sign-off's slack, electrical, clocks and constrained groups.
Run f15 is ``make final`` and then ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 2ffa13e, which adds the echo canceller's phase-1 training, the fill near the AFE and the hold repair on
the routed layout. Its whole sign-off took 61 min at eight jobs. Run f16 repeats ``make signoff`` from a clean
checkout of commit 16284d1, after the fix of the clock report that stopped run f15's own checks.

What changed since run f12
--------------------------

.. list-table::
   :header-rows: 1

   * - change
     - commits
     - record
   * - ``afe_ref`` on ``sg13g2_IOPadIn``, a digital reference pin on the AFE, a clock at the port
     - 8e37194, 7866107, 7ebe916, ddcace9
     - Reference pad and ports at or below Metal5
   * - every port on its pad pin at Metal5, the analog nets' extraction wires with it
     - 88e3820
     - Reference pad and ports at or below Metal5
   * - ECHO_TAPS 48, the echo canceller held from large slicer errors in data mode
     - e7b839d, 7e80106
     - Echo span at 48 taps
   * - the sequencer's path to the echo SRAMs removed
     - 0320d23
     - Echo span at 48 taps
   * - echo phase 1 trained on its residual less the interpolated far signal
     - fa81c6b, ff81e94
     - Echo phase 1 with the far end talking
   * - the flow's parasitics at sign-off's corner factors, the scan input and afe_clk bounds narrowed
     - ff310d9, 66e782d
     - Timing exceptions and correlation
   * - no fill in the AFE's keep-out, denser fill within 400 um of the AFE
     - e41f0bb
     - Density windows over the AFE
   * - hold repair on the routed layout
     - 7668fef, 7eb4a8b
     - this record

Flow
----

.. list-table::
   :header-rows: 1

   * - figure
     - f11 (d693e94)
     - f14 (c623942)
     - f15 (2ffa13e)
   * - synthesized cells (sign-off's count, buffers and ties aside)
     - 104,037 (99,727)
     - 104,056 (synthesis of the same RTL in run s3)
     - 105,206 (100,939)
   * - registers
     - 18,874
     - 18,870
     - 19,058
   * - logic area after scan, against the frozen 1,992,116 um2
     - 
     - 1,992,104 um2
     - 2,012,280 um2 (+1.0%)
   * - utilization by the plan's definition after placement
     - 53.4%
     - 
     - 54.1%
   * - flow's final slack, slow setup / fast hold
     - +0.249 / +0.081 ns
     - +0.456 / +0.059 ns
     - +0.456 / +0.086 ns
   * - sign-off setup / hold slack
     - +0.060 / +0.053 ns
     - +0.408 / +0.059 ns
     - +0.440 / +0.068 ns
   * - router markers
     - 0
     - 0
     - 0

The flow's final figures now lie within 16 ps (setup) and 18 ps (hold) of sign-off's in run f15, against 189 ps
of setup in run f11. The cause was the corner factor that sign-off puts on its extraction's capacitance (1.12 at
the slow corner, 0.88 at the fast one), which the flow had left out; the timing record has the analysis.

Hold repair on the routed layout
--------------------------------

The first ``make final`` of run f15 ended with the flow's own extracted timing at

::

    fast  setup WNS    4.201 ns TNS      0.000 ns   hold WNS   -0.014 ns TNS     -0.014 ns

on ``u_core.u_pair1.u_ec.u_lms0.write_data[0]`` to the B_DIN[0] pin of pair 1's ``ec0`` SRAM, whose hold time
is 0.365 ns at the fast corner. The repair after global routing had met the 0.1 ns margin on estimated wires, and
the routed clock tree to that SRAM came out 0.144 ns later than the launching flop's. Run f14 of the same flow
had ended at +0.059 ns, so this is the spread between routings, not a trend.

The route stage now ends with ``flow/eco_hold.tcl``. It extracts the routed layout, times each corner at its
capacitance factor, and only if a corner is below a margin of 0.02 ns removes the fill cells, repairs hold,
places the new buffers, routes incrementally, refills and extracts again. On run f15 it found

::

    eco hold, before, slow: hold 0.056 ns, setup 0.456 ns
    eco hold, before, fast: hold -0.014 ns, setup 4.201 ns
    eco hold: 15 cells added
    eco hold, after, slow: hold 0.310 ns, setup 0.456 ns
    eco hold, after, fast: hold 0.086 ns, setup 4.201 ns

and the router ended with 0 markers. Setup did not move.

Sign-off of run f15
-------------------

Verdict SIGNOFF OPEN: 28 groups pass, and the only open one is drc, under its pending row.

.. list-table::
   :header-rows: 1

   * - group
     - f12 (f11 layout)
     - f15
   * - gatesim
     - open: every run that starts a pair fails on the analog pad's model
     - pass, 24 of 24 (twelve runs on the synthesized and the final netlists)
   * - power
     - not judged
     - pass: 250.7 mW on the workload run at the typical corner, 123.1 of them in the pads, 15.3 in the SRAMs
   * - ir
     - not judged
     - pass: VDD 1.554% (18.6 mV at ``u_core.u_pair0._041142_``, 1968, 1705 um), VSS 1.045% (12.5 mV at
       ``clkbuf_9_207__f__0292_``, 1550, 1769 um)
   * - routing
     - open: 37 nets above Metal5
     - pass: 0 nets above Metal5, 0 opens, 0 shorts, 0 router violations
   * - drc
     - open: 13 density windows
     - open: 11 density windows, all beyond the reach of fill
   * - slack, setup / hold
     - +0.060 / +0.053 ns
     - +0.440 / +0.068 ns (func), +0.535 / +0.068 ns (shift)
   * - coverage, lines / branches
     - 99.2% / 99.1%
     - 99.4% / 99.3%
   * - mutants, all modules / control
     - 27 of 30 / 16 of 20
     - 26 of 30 / 15 of 20
   * - synthesized cells against the ceiling
     - 99,727 of 102,000
     - 100,939 of 300,000 (the locked 200,000 planned, with its 1.5 allowance)
   * - die area goal
     - not locked
     - pass, 9,235,521 um2
   * - wire length, vias
     - 6.31 m, 912,138
     - 6.48 m, 924,849

Signal wire by layer in run f15, from the routing check: Metal2 1,662,974 um, Metal3 2,189,514 um, Metal4
1,613,385 um, Metal5 1,013,908 um, and none on Metal1, TopMetal1 or TopMetal2. The worst setup path runs from
pair 0's ``ec0`` SRAM read data to its LMS read word register, the SRAM read path of the plan's budgets.

The drop map of VDD (``doc/cierzo_ir_vdd.png``, from ``make reports``) puts the worst drop in the middle of the
L's north arm, away from the supply pads on the west, south and east rows. Every cell of the core sees at least
10.6 mV, so more than half of the worst drop lies between the pads and the core's edge, in the ring and its
joins to the pads, and less than half in the core's mesh.

.. image:: ../doc/cierzo_ir_vdd.png
   :width: 300

Density windows in run f15
--------------------------

``make density-windows`` on run f15's GDS finds the same 11 windows as sign-off, each beyond the most that fill
can reach in its fillable rest (the window less the AFE, its keep-out, the pads and the seal ring):

.. list-table::
   :header-rows: 1

   * - window (um)
     - layer
     - AFE share
     - density
     - rest needs
     - rest now
     - rest at most
   * - 1600, 400 to 2400, 1200
     - Activ
     - 34.7%
     - 19.3%
     - 41.2%
     - 31.9%
     - 32.0%
   * - 2000, 0 to 2800, 800
     - Activ
     - 45.2%
     - 22.3%
     - 73.2%
     - 53.5%
     - 70.9%
   * - 2000, 0 to 2800, 800
     - Metal2
     - 45.2%
     - 19.5%
     - 117.3%
     - 76.4%
     - 81.1%
   * - 2000, 400 to 2800, 1200
     - Activ
     - 61.5%
     - 13.3%
     - 89.6%
     - 37.3%
     - 41.7%
   * - 2000, 400 to 2800, 1200
     - Metal1
     - 61.5%
     - 17.8%
     - 89.6%
     - 57.3%
     - 61.3%
   * - 2000, 400 to 2800, 1200
     - Metal2
     - 61.5%
     - 12.7%
     - 107.0%
     - 52.0%
     - 63.2%
   * - 2000, 400 to 2800, 1200
     - Metal3
     - 61.5%
     - 19.7%
     - 75.7%
     - 52.1%
     - 58.1%
   * - 2000, 400 to 2800, 1200
     - Metal4
     - 61.5%
     - 23.3%
     - 76.2%
     - 68.6%
     - 74.7%
   * - 2000, 400 to 2800, 1200
     - Metal5
     - 61.5%
     - 21.0%
     - 75.9%
     - 57.9%
     - 63.0%
   * - 2239, 400 to 3039, 1200
     - Activ
     - 42.0%
     - 21.2%
     - 57.8%
     - 40.8%
     - 52.6%
   * - 2239, 400 to 3039, 1200
     - Metal2
     - 42.0%
     - 23.0%
     - 69.4%
     - 60.3%
     - 69.3%

From the worst window, (2000, 400 to 2800, 1200), with the keep-out empty, the AFE's own layout must reach
Activ 19.0%, Metal1 11.8%, Metal2 20.0%, Metal3 8.6%, Metal4 2.7% and Metal5 6.6% of its area for that window
to pass. Metal2 in (2239, 400 to 3039, 1200) misses its bound by 0.1 point, which rests on the 1 um narrowest
filler that the analysis assumes (run record "Density windows over the AFE").

Mutants
-------

The survivors are those of the CI dry run of 4595505: 0, 8, 17 and 20 over all modules, and 90, 95, 101, 102
and 106 in control logic. The run records "Tests for the weak spots of run f12" and "Echo phase 1 with the far
end talking" trace them. The bar over all modules is met with no margin, and mutant 20, which sign-off proved
equivalent in earlier runs, counts as a survivor whenever its proof does not finish.

Own checks of run f15
---------------------

``make signoff`` went on to the own checks after the sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence check of the placed netlist against the RTL
     - equivalent, 54 s
   * - scan shift on the placed and the routed netlists
     - pass, four chains of 4764 and 4765 flops, the AFE pins unchanged in 4829 shifts
   * - four-state reset simulation
     - pass, 2047 samples with no unknown output
   * - IR drop at the AFE's supply pins
     - pass: VDD 18.29 mV (1.52%), VSS 9.88 mV (0.82%)
   * - clock report
     - fail: ``afe_ref`` reaches no register, which the check counted as a fault

``afe_ref`` ends at the AFE's reference pin by design, so the check was wrong for it. It now reports a clock
that is meant to end at a macro pin at that pin, and fails if the clock does not reach it (commit 16284d1). The
checks after it, the AFE checks and the pad list, did not run in run f15. Run f16 repeats the whole of ``make
signoff`` with the fix.

Run f16: one make signoff from a clean checkout
-----------------------------------------------

A fresh clone of commit 16284d1 with an empty build folder, ``make signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record THREADS=8``: 8.5 min to the GDS, 60 min of sign-off, then the own checks, exit 0. The
layout is the same as run f15's to the last figure (the flow's final report, the hold repair's 15 cells, every
sign-off figure and ``runs/signoff.csv``). Verdict SIGNOFF OPEN: 28 groups pass, drc is open on its pending row
with the same 11 windows, and the netlist simulations pass 24 of 24 again.

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - equivalence check of the placed netlist against the RTL
     - equivalent, 52 s
   * - scan shift on the placed and the routed netlists
     - pass, 4 chains, 0 wrong bits, the AFE pins unchanged in 4829 shifts
   * - four-state reset simulation
     - pass
   * - IR drop at the AFE's supply pins
     - pass: VDD 18.29 mV (1.52%), VSS 9.88 mV (0.82%)
   * - clock report, slow corner
     - clk_core registers 1.094 to 5.003 ns, mean 4.548 ns; afe_clk 1.094 to 1.247 ns; hclk 3.637 to 3.848 ns;
       ``afe_ref`` reaches the AFE's pin at 2.283 ns
   * - AFE checks on the final layout
     - pass: no instance in the keep-out, no net over the AFE, 15 analog pins on their own pads alone
   * - pad list against the routed database
     - pass, 0 differences

``make reports REPORTS_RUN=f16`` then wrote the timing and IR reports and the drop maps from the same build
folder. Its summary equals sign-off's slack figures:

::

    summary func  slow_1p08V_125C  setup    0.440 ns  tns    0.000 ns  hold    0.296 ns
    summary func  fast_1p32V_m40C  setup    4.188 ns  tns    0.000 ns  hold    0.068 ns
    summary shift slow_1p08V_125C  setup    0.535 ns  tns    0.000 ns  hold    0.296 ns

The flow's extraction warns that the ``afe_ref`` port net is open (RCX-0570), as it does for every port net that
the pad ring joins by abutment alone; sign-off's routing check and LVS find it whole.

What failed or went unchecked
-----------------------------

* Run f15's own checks stopped at the clock report, as above.
* After run f15's sign-off had started, the clone was updated to commit d96998a, which adds only the AFE views
  check and the IR map, so the own checks ran from that tree. A later ``make clock-report check-afe check-pads``
  in the same clone laid the chip out again at two threads, so those checks judged that layout and not run
  f15's, and their results are not used. The likely cause is a test of the clock report's fix that was run from
  another checkout against this build folder: the content sums of the stages list the files by their paths, so
  a sum taken from another checkout differs and the stages count as changed.
* The release run (``signoff run --release``) was not made, and ``make handoff`` was not run on run f16's
  layout; the views of the hand-off record come from run f11.
* The density windows over the AFE stay open until the AFE's layout is merged.
