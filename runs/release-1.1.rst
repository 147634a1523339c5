Release 1.1
===========

Release 1.1 is the chip of commit 8e42e75. It differs from release 1.0 in one RTL change, the tone detector's
reversal level formed from the window energy at full precision (commit 834a73d, in the plan's table of changes
after freeze), and in the handshake run, which now tests the first reversal near the hold floor
(``+test=handshake +reversal_level=18``). The run record "Tests for survivors 8 and 106" gives the failure that
the change mends. The layout was made again from synthesis on, on the frozen outline, with the same flow.

Three sign-off runs judged it. f19 and r3 each began in a fresh clone with an empty build folder, and f20 ran in
r3's clone after it:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - verdict
   * - f19
     - 76d87ab (the RTL and bench of 8e42e75)
     - ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record THREADS=8``, own checks included
     - SIGNOFF OPEN: 28 groups pass, drc open on the 11 density windows over the AFE; the 15 recorded figures
       rewritten into ``runs/signoff.csv``; every own check passes but the pad table, which was stale
   * - r3
     - 8e42e75
     - ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release THREADS=8``, then ``make own-checks``
     - SIGNOFF FAIL: 29 groups pass, drc fails on the same 11 windows; the record group finds all 15 recorded
       figures within their bands; every own check passes
   * - f20
     - 8e42e75, same clone as r3, after it
     - ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record THREADS=8``, own checks included
     - SIGNOFF OPEN: 28 groups pass, drc open on the same windows; every own check passes (exit 0); the recorded
       figures were rewritten unchanged

Commit 8e42e75 adds to 76d87ab only the figures that f19 recorded and the pad list that ``make pads RUN=f19``
wrote from f19's routed database. The own checks of f19 stopped at the pad table (``make check-pads``), which
found six differences against the committed list, all in the "connects to" column. The pin counts behind
``scan_en``, ``clk_core``, ``hi_start`` and ``hi_valid`` changed with the new netlist, and ``hi_data[2]`` and
``hi_data[3]`` now reach their first flops in the other pair. The regenerated list passes the same check.
Run r3's final DEF is the file of f19 (SHA-256 1b479c41...), and ``make final`` in the working tree gave it as
well, so the figures of r3 and f20 are f19's but for the bench time (36.8 and 33.8 s).

Sign-off's last lines of run r3:

.. code-block:: text

    FAIL  drc          3 of 9 items passed, 2676 s
    PASS  mutants      2 of 2 items passed, 2903 s
    PASS  lvs          25 of 25 items passed, 3341 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL cierzo (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

``make own-checks`` after it: the equivalence check of the placed netlist (EQUIVALENT), the scan shift on the
placed and routed netlists (four chains of 4776 and 4777 flops, 0 wrong bits), the four-state reset (2047
samples, 0 unknown), the IR drop at the AFE pins (VDD 18.36 mV, VSS 9.87 mV against 36 mV), the clock report,
the AFE check and the pad table all pass.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - f19
     - release 1.0 (r2)
   * - setup slack, func and shift, slow corner
     - +0.187 ns, +0.357 ns
     - +0.440 ns, +0.535 ns
   * - hold slack, fast corner
     - +0.064 ns
     - +0.068 ns
   * - power, workload run, typical corner
     - 249.3 mW, 123.1 mW of it in the pads
     - 250.7 mW, 123.1 mW
   * - static IR drop, VDD and VSS
     - 19.0 mV (1.58%), 11.8 mV (0.98%)
     - 18.6 mV (1.55%), 12.5 mV (1.04%)
   * - netlist simulations
     - 24 of 24
     - 24 of 24
   * - coverage, lines and branches
     - 99.37%, 99.32%
     - 99.37%, 99.32%
   * - mutants, all modules and control logic
     - 27 of 30 (2 proved equivalent), 16 of 20
     - 26 of 30, 16 of 20
   * - bench time, twelve runs
     - 39.5 s
     - 32.6 s
   * - synthesized cells, registers
     - 105,489 (101,140 without buffers and ties), 19,106
     - 105,206 (100,939), 19,058
   * - wire length, vias
     - 6.65 m, 932,208
     - 6.48 m, 924,849
   * - scan chains
     - four of 4776 and 4777 flops
     - four of 4764 and 4765 flops
   * - LVS, routing
     - 25 of 25, 0 markers, 0 nets above Metal5
     - same

The change adds 48 registers, four bits on each of the twelve energy and level registers of the two tone
detectors, and 283 cells in all. The setup slack fell by 0.25 ns although no path through the tone detector is
near the limit. The worst path of f19 runs from pair 1's echo step register to its LMS stage
(``u_ec.pass_step`` to ``u_ec.u_lms0.active_q``), and that of r2 ran elsewhere, so the loss comes from the
placement of a changed netlist, not from the change's logic. The flow's own timing of the routed layout read
+0.205 ns setup and +0.058 ns hold, against sign-off's +0.187 and +0.064 ns. The smallest AFE margin, the
receive data bound of pair 1, is 0.357 ns against 0.535 ns in release 1.0.

Mutant 20 was proved equivalent within its minute in f19 and r3, as in the mutants run of the survivor record, where
runs under heavier load had left it a survivor. The bench time is the sum over the twelve runs while the
other groups of the same sign-off ran beside them; the same runs took 36.8 s in r3 and 35.7 s in the survivor
record's mutants run. All are under sign-off's 40 s.

Density windows over the AFE
----------------------------

``make density-windows`` on the final GDS of 834a73d (the same DEF as f19) finds the same 11 windows as release
1.0:

.. list-table::
   :header-rows: 1

   * - window (um)
     - layer
     - AFE
     - rest
     - density
     - rest needs
     - rest now
     - rest at most
   * - 1600, 400 to 2400, 1200
     - Activ
     - 34.68%
     - 60.62%
     - 19.36%
     - 41.24%
     - 31.93%
     - 32.09%
   * - 2000, 0 to 2800, 800
     - Activ
     - 45.16%
     - 13.50%
     - 22.34%
     - 73.20%
     - 53.52%
     - 70.90%
   * - 2000, 0 to 2800, 800
     - Metal2
     - 45.16%
     - 13.50%
     - 19.49%
     - 117.25%
     - 76.40%
     - 81.10%
   * - 2000, 400 to 2800, 1200
     - Activ
     - 61.48%
     - 22.37%
     - 13.36%
     - 89.58%
     - 37.56%
     - 41.88%
   * - 2000, 400 to 2800, 1200
     - Metal1
     - 61.48%
     - 22.37%
     - 17.63%
     - 89.63%
     - 56.67%
     - 61.04%
   * - 2000, 400 to 2800, 1200
     - Metal2
     - 61.48%
     - 22.37%
     - 12.39%
     - 107.01%
     - 50.64%
     - 62.29%
   * - 2000, 400 to 2800, 1200
     - Metal3
     - 61.48%
     - 22.37%
     - 19.34%
     - 75.62%
     - 50.34%
     - 56.04%
   * - 2000, 400 to 2800, 1200
     - Metal4
     - 61.48%
     - 22.37%
     - 22.87%
     - 76.18%
     - 66.64%
     - 73.94%
   * - 2000, 400 to 2800, 1200
     - Metal5
     - 61.48%
     - 22.37%
     - 20.85%
     - 75.66%
     - 57.09%
     - 62.43%
   * - 2239, 400 to 3039, 1200
     - Activ
     - 42.02%
     - 22.44%
     - 21.21%
     - 57.78%
     - 40.87%
     - 52.71%
   * - 2239, 400 to 3039, 1200
     - Metal2
     - 42.02%
     - 22.44%
     - 22.74%
     - 69.43%
     - 59.36%
     - 68.58%

The columns are those of the run record "Density windows over the AFE", where the keep-out, pad and seal
shares are given too. In every row the most that fill could reach in the rest stays below what the rest needs.
The worst window, (2000, 400 to 2800, 1200) um, sets what the AFE's own layout must reach over its area: Activ
18.9%, Metal1 12.0%, Metal2 20.5%, Metal3 9.2%, Metal4 3.5% and Metal5 6.8%, against 19.0, 11.8, 20.0, 8.6, 2.7
and 6.6% for release 1.0. The pending row of drc and the integration notes carry the new figures.

Hand-off views
--------------

``make handoff`` in r3's clone after its own checks wrote the 15 views into ``build/handoff`` and read each
one back (6.6 minutes), as in the run record "Hand-off views and reports of run f17". ``make reports`` in f19's
clone wrote the timing and IR reports that the integration notes quote, and the VDD drop map
``doc/cierzo_ir_vdd.png``. The read-back read:

.. code-block:: text

    read-back: GDS cierzo_chip 3039 x 3039 um from (0, 0), 59 layers, 303 cells
    read-back: LEF cierzo_chip 3039.0 x 3039.0 um, 41 pins, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
    read-back: netlist cierzo.v 122167 instances, 122493 nets, 37 ports
    read-back: both netlists link, with the abstract's 41 pins
    read-back: model cierzo_func_slow.lib (cierzo_func_slow), 37 pins, 48 arc sets
    read-back: SDC cierzo_func.sdc with 4 clocks, worst setup 0.187 ns, hold 0.148 ns
    read-back: SDC cierzo_shift.sdc with 4 clocks, worst setup 4.102 ns, hold 0.064 ns

The worst setup and hold that the timer finds with each SDC and SPEF of the hand-off equal sign-off's at each
corner and mode (slow func +0.187 ns setup, fast +0.064 ns hold).

What failed or went unchecked
-----------------------------

* f19's own checks failed once, on the stale pad list, as described above. They were not run again in f19's
  clone after the list was regenerated; r3's own checks ran with it.
* ``make handoff-fault`` was not run again for release 1.1. Its six bad views were shown to fail on release
  1.0's views, with the same scripts.
* The reports were made in f19's clone only. Since r3's DEF is f19's file and its figures are f19's, they were
  not made again from r3.
* The kit's extra DRC rules were not run, as sign-off leaves them out for a design of over 10,000 cells.
