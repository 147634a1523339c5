Release 1.0
===========

Release 1.0 is the chip of commit fa10abc: the RTL frozen at ca8c2db with the changes listed after it in the
plan, the layout of run f16 (the final DEF is the same file, SHA-256 41618b36..., in runs f16, f17 and r2), and
the bench with the echo training check of the run record "Tests for survivors 8 and 106". Four sign-off runs
judged it and its predecessor f7addea. Runs r1 and r2 each began in a fresh clone with an empty build folder and
``make final THREADS=8``, and runs f17 and f18 ran in those clones after them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - verdict
   * - r1
     - f7addea
     - ``signoff run signoff/cierzo.toml -j 6 --release --out build/signoff-release``
     - SIGNOFF FAIL: 29 groups pass, drc fails on the 11 density windows over the AFE
   * - f17
     - f7addea, same clone as r1
     - ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``, own checks included
     - SIGNOFF OPEN: 28 groups pass, drc open on the same windows; every own check passes; the 15 recorded
       figures were rewritten unchanged into ``runs/signoff.csv``
   * - r2
     - fa10abc
     - ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``, then ``make own-checks``
     - SIGNOFF FAIL: 29 groups pass, drc fails on the same 11 windows; the record group finds all 15 recorded
       figures within their bands; every own check passes
   * - f18
     - fa10abc, same clone as r2, after it
     - ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record THREADS=8``, own checks included
     - SIGNOFF OPEN: 28 groups pass, drc open on the same windows; every own check passes; the recorded figures
       were rewritten unchanged

A release run applies the release bars, under which nothing may stay open, so the pending row of the density
windows no longer turns the drc group's failure into an open item. That row stands because the AFE is a black
box without layout that must be kept free of fill (run record "Density windows over the AFE"), and the AFE's
own layout must reach the densities that the integration notes give. Every other group passes under the release
bars, so release 1.0 is handed off with this one open item and is not signed off.

Failing density windows
-----------------------

The windows are those of runs f15 and f16, as boxes in um from sign-off's density markers (sign-off's own
lines give each window's centre):

.. list-table::
   :header-rows: 1

   * - rule, layer
     - windows
     - boxes
   * - AFil.g2, Activ
     - 4
     - (1600, 400 to 2400, 1200), (2000, 0 to 2800, 800), (2000, 400 to 2800, 1200), (2239, 400 to 3039, 1200)
   * - M1Fil.h, Metal1
     - 1
     - (2000, 400 to 2800, 1200)
   * - M2Fil.h, Metal2
     - 3
     - (2000, 0 to 2800, 800), (2000, 400 to 2800, 1200), (2239, 400 to 3039, 1200)
   * - M3Fil.h, M4Fil.h, M5Fil.h
     - 1 each
     - (2000, 400 to 2800, 1200)

Figures
-------

Run r2's figures, with those of runs f16 and f17 where they differ:

.. list-table::
   :header-rows: 1

   * - figure
     - r2
     - f16, f17
   * - setup slack, func and shift, slow corner
     - +0.440 ns, +0.535 ns
     - same
   * - hold slack, fast corner
     - +0.068 ns
     - same
   * - power, workload run, typical corner
     - 250.7 mW, 123.1 mW of it in the pads
     - same
   * - static IR drop, VDD
     - 18.6 mV (1.55%)
     - same
   * - netlist simulations
     - 24 of 24
     - same
   * - coverage, lines and branches
     - 99.37%, 99.32%
     - 99.37%, 99.32%
   * - mutants, all modules and control logic
     - 26 of 30, 16 of 20
     - 26 of 30, 15 of 20
   * - bench time, twelve runs
     - 32.6 s
     - 34.3 s (f16), 35.6 s (f17)
   * - synthesized cells, registers
     - 105,206 (100,939 without buffers and ties), 19,058
     - same
   * - wire length, vias
     - 6.48 m, 924,849
     - same
   * - LVS, routing
     - 25 of 25, 0 markers, 0 nets above Metal5
     - same

The one change in the function groups is mutant 106, now caught by the cold_r run (``test=cold_r,dur_echo=64``).
Sign-off's last lines of run r2:

.. code-block:: text

    FAIL  drc          3 of 9 items passed, 1934 s
    PASS  mutants      2 of 2 items passed, 2542 s
    PASS  lvs          25 of 25 items passed, 2945 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL cierzo (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

``make own-checks`` after it: the equivalence check of the placed netlist (EQUIVALENT), the scan shift on the
placed and routed netlists (four chains of 4764 and 4765 flops, 0 wrong bits), the four-state reset (2047 samples,
0 unknown), the IR drop at the AFE pins, the clock report, the AFE check and the pad table all pass.

Runs that failed
----------------

* The first try at f17 ran beside r1. The sign-off process of each run held 12 to 13 GB, and with the DRC decks
  of both running the machine's 47 GB ran out. The kernel ended f17's sign-off process 25 minutes in, and its
  orphaned DRC jobs were stopped by hand. Sign-off runs here now go one at a time.
* The first try at r2 asked for ``--record --release`` in one run. Sign-off refused it at once ("CI and releases
  compare figures with the record; write it in a run of your own"), and its own checks then stopped at the IR
  check at the AFE pins, which had no voltage files to read. r2 was started again with ``--release`` alone. It
  compares its figures with ``runs/signoff.csv`` of runs f16 and f17.

Not done
--------

* The hand-off views were recorded from run f17 (run record "Hand-off views and reports of run f17"). ``make
  handoff`` on run r2's clone wrote and read back the same 15 views: the LEF, both netlists, the six models and
  both SDCs are byte for byte those of f17, the three SPEFs differ only in their date line, and KLayout's layout
  comparison finds the two GDS files equal. The reports (``make reports``) were made from f17 only.
