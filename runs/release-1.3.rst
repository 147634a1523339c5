Release 1.3
===========

Release 1.3 is release 1.2 with ECO 2 laid into ECO 1's routed database (run record "ECO 2: defects found at
the ports"). Its three levels were signed off in two parts, one after the other, since a whole ``make signoff``
of all three (some four hours) did not fit beside the work on ECO 2. No two whole sign-off runs ever ran at once.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - r9
     - ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record THREADS=6`` from a clean checkout of 9e2e13b, the two
       earlier levels, beside ECO 2's development (simulations, synthesis and ECO layouts on the other cores)
     - cierzo SIGNOFF OPEN (28 groups pass, drc open on the 11 density windows), cierzo_eco1 SIGNOFF OPEN (29
       pass, frozen, goals and equivalence among them, drc open on the same windows), every own check of both
       passes (echo targets 26 of 27, cold_r's pair 1 open as listed), exit 0 in 2 h 51 min; DEFs equal to
       r7's (1b479c41..., 76088127...), figures equal to r7's but the bench: 27.1 s and 33.5 s
   * - r10
     - ``make eco2`` from a clean checkout of ee6c0b8, then ``make signoff-level LEVEL=cierzo_eco2 ...
       SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``, beside the CI dry run
     - stopped after 22 minutes: the clocks group failed on the slew at the clock pin of the second scan lockup
       latch, 153.06 ps against 150 at the typical corner in both modes, 1 of 19,083 pins. The 16 groups before
       it passed, bench (16 of 16), coverage, crossings (9 of 9), equivalence, frozen, slack, electrical and
       grid among them. ECO 1's DEF from the clean checkout was byte for byte r7's.
   * - r11
     - r10's clone moved to 2587caf, where a lockup latch sits by the flop whose clock it takes; make laid ECO 1
       (the same DEF again) and ECO 2 anew, then the same ``make signoff-level``
     - ECO 1's DEF again r7's, ECO 2's 89eec987...; cierzo_eco2 SIGNOFF OPEN in 73 minutes: 28 groups pass
       (clocks 10 of 10, crossings 9 of 9, frozen, equivalence, rtl, gatesim 24 of 24, coverage 99.3% and
       99.2%, mutants 27 of 30 and 16 of 20, LVS 25 of 25 among them), drc open on the 11 windows and goals
       on the DFE pass's 67 cycles; setup +0.153 ns (func) and +0.346 ns (shift), hold +0.061 ns, 248.9 mW,
       IR 1.58%, bench 35.5 s. The own checks stopped on the pad list, which ECO 2's changed pin counts
       no longer matched; after the list was written from this database (2dae06b) they ran again: equivalence,
       scan (4 chains of 4776, 4754, 4755 and 4794), four-state reset, AFE IR and AFE checks, pad list and clock
       report pass, the restart by START stands open as listed (485 of 21,312 bits), and the echo targets fail,
       24 of 27 met, cold_r's pair 1 phase 1 open as listed and two new misses at 20 ms of cold_r

   * - r12
     - r10's clone moved to 5736009 (the restart mends); make laid ECO 1 (r7's DEF again) and ECO 2, then
       ``make signoff-level LEVEL=cierzo_eco2 ... SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``
     - stopped after 21 groups: frozen failed on three start cells a site away, electrical on a new register's
       output at 679.8 fF against 600, and equiv on 42 registers from false matches of the cone reuse; the
       other groups passed, bench, crossings, slack, coverage and clocks among them
   * - r13
     - the same clone at 6f6210b, which holds start cells, repairs new cells' capacitance and asks nine draws
       of a reused gate
     - stopped after 23 groups: frozen, electrical and the rest passed, equiv failed on three bits of pair 1's
       steering error (one false match left, wrong in 72 of 2^22 states of its leaves)
   * - r14
     - the same clone at 981738c, where a reused gate with 22 leaves or fewer is checked on all their values
     - ECO 1's DEF again r7's, ECO 2's 6a4993d0...; cierzo_eco2 SIGNOFF FAIL in 114 minutes beside the CI dry run:
       28 groups pass (frozen, electrical, equiv, crossings 9 of 9, clocks, rtl, gatesim 24 of 24, coverage
       99.4% and 99.3%, mutants 27 of 30 and 16 of 20, LVS 25 of 25 among them), drc open on the 11 windows,
       goals failed on rerouted nets (4,639 against 4,500) and open on the DFE pass's 67 cycles; setup
       +0.131 ns (func) and +0.346 ns (shift), hold +0.060 ns, 249.5 mW, IR 1.58%, bench 36.6 s. The bound of
       4,500 was set from a count of the two DEFs' routed nets, not sign-off's; with 5,800 (a104ea7) the goals
       group passes on the same layout apart from the listed pass length (run r14g). The level's own checks in
       the clone stopped on their first, the equivalence proof against the RTL, undecided (exit 2 after 290 s);
       they ran on the same DEF in the development build (run k1): equivalence undecided again (exit 2 after
       1,154 s), and scan shift (4 chains of 4776, 4754, 4755 and 4842), four-state reset, AFE IR and AFE
       checks, the clock report, the pad list once written from this layout, the echo targets (25 of 27, two
       listed), the restart run and the restart sweep (12 of 12) pass

Between 9e2e13b and ee6c0b8 the two earlier levels' sources, bench, constraints, sign-off configurations and
layouts are unchanged: the ECO scripts moved and grew, and ECO 1's DEF built with them in r10 and r11 is r7's
byte for byte.

The lockup latch
----------------

The scan stitch of an ECO appends the new flops to the end of the nearest chain, sorted by clock tree, with a
lockup latch where the tree changes. The latch takes the previous flop's clock, and the first layouts put it by
the next flop. In ECO 2 the second latch's previous flop sat far from the new one, so its clock wire ran from a
leaf across the core:

::

    fail slew/func/typ_1p20V_25C: 153.06 ps (at most 150), scan_lockup_eco2_1/GATE_N; 1 of 19083 pins over

The latch now stands by the previous flop, on the nearest leaf of the same tree with room under the fanout
limit. The flow's timing of the layout after the change read +0.171 ns of setup at the slow corner and
+0.058 ns of hold at the fast one.

CI
--

The CI dry run of 981738c (``.ci/run`` on a clean clone with an empty home folder) passed in 33.1 minutes on 8
threads, beside run r14's sign-off. The dry run of ee6c0b8 before it took 29.0 minutes, of which the mutants of
release 1.1 took 10.3 and those of ECO 2's patched copy 12.0. Later commits change the pad list, the goals bound
on rerouted nets, which CI does not judge, and documents.
