Release 2.0
===========

Release 2.0 is the chip laid out again by the whole flow from release 1.1's frozen RTL with the three change
sets after freeze applied in order (ECO 1, ECO 2 and change set 3, run record "Change set 3: payload after
restarts"), as level ``cierzo_v2``. Releases 1.2 and 1.3 laid ECO 1 and ECO 2 into release 1.1's routed database
as metal changes. A third metal change would have had to copy more than 500 changed register cones (every FFE
coefficient flop of both pairs takes the clear) into a layout whose own equivalence proof against the RTL no longer closed with ECO 2's cone
reuse, while the whole flow takes about ten minutes on this machine. The new layout keeps release 1.1's
floorplan, pads, frozen outline and flow settings; only the netlist is new.

The patched logic area after scan is 2,026,342 um2 against the frozen outline's 1,992,116 (+1.7%), within the
plan's 2% before the outline must be restated, and the outline the flow derives from the new netlist has the
same core side (2328.48 um).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - f22
     - ``make v2-final THREADS=6`` in the development clone at 660642a
     - DEF SHA-256 ed33f4b3...; 106,476 cells synthesized, 122,898 placed besides macros, pads and fill;
       flow's final timing +0.510 ns setup and +0.124 ns hold at the slow corner, +0.047 ns hold at the fast
       corner; 0 router markers; one max-capacitance line on a core flop (0.32 against 0.30 pF) in the flow's
       limits report, which sign-off's electrical group judges on its own extraction
   * - r15
     - ``make signoff-level LEVEL=cierzo ... SIGNOFF_JOBS=4 THREADS=4 SIGNOFF_FLAGS=--record`` in a clean
       clone of 7cfc416, beside r16 and the CI dry run
     - release 1.1's DEF again 1b479c41...; cierzo SIGNOFF OPEN, 28 groups pass, drc open on the 11 density
       windows over the AFE; setup +0.187 ns (func) and +0.357 ns (shift), hold +0.064 ns, 249.3 mW, IR
       1.58%, bench 21.7 s, coverage 99.37% and 99.32%, mutants 27 of 30 and 16 of 20; own checks pass (the
       placed netlist equivalent to the RTL in 83 s, scan chains of 4776, 4777, 4776 and 4777 flops shifted
       intact on the placed and routed netlists, four-state reset, AFE IR, AFE checks, clock report); 88
       minutes
   * - r16
     - ``make signoff-level LEVEL=cierzo_v2 ... SIGNOFF_JOBS=4 THREADS=4 SIGNOFF_FLAGS=--record`` in a clean
       clone of 5e48fe2, beside r15 and the CI dry run
     - DEF again f22's (ed33f4b3...); cierzo_v2 SIGNOFF FAIL in 136 minutes: 26 groups pass (equiv 6 of 6,
       crossings 9 of 9, gatesim 24 of 24, LVS 25 of 25, clocks 10 of 10, slack 42 of 42, coverage 99.24% and
       99.12%, mutants 27 of 30 and 16 of 20 among them), drc open on the 11 windows, goals open on the DFE
       pass's 67 cycles, and electrical failed on one pin, the output of the scan flop
       ``u_core.u_pair0.u_mem_host_stage.pair_wdata[16]`` at 316.7 fF against its 300 (func and shift, slow
       corner), the line that f22's limits report had shown at 0.32 pF; setup +0.489 ns (func) and +0.544 ns
       (shift), hold +0.047 ns, 249.2 mW, IR 1.61%, bench 33.6 s. Own checks pass: the routed netlist equal to
       the patched RTL in 138 s, scan chains of 4783, 4783, 4783 and 4784 flops shifted intact, four-state
       reset, AFE IR, AFE checks, pad list (f22's), clock report, echo targets 24 of 27 with three open as
       listed (the rows were added at 39bc9c1, before the own checks ran), the restart run and the 20 runs of
       the restart sweep
   * - r18
     - ``make signoff-level LEVEL=cierzo_v2 ... SIGNOFF_JOBS=10 THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
       clone of 03d0a91, beside the CI dry run
     - DEF f3326c03..., the scan flop sized up and nothing else moved in the flow's extraction; cierzo_v2
       SIGNOFF OPEN, 27 groups pass (electrical 19 of 19, equiv 6 of 6, crossings 9 of 9, gatesim 24 of 24,
       LVS 25 of 25, clocks 10 of 10, slack 42 of 42, coverage 99.24% and 99.12%, mutants 27 of 30 and 16 of
       20 among them), drc open on the 11 windows, goals open on the DFE pass's 67 cycles; setup +0.489 ns
       (func) and +0.545 ns (shift), hold +0.047 ns, 249.2 mW, IR 1.61%, bench 24.5 s. Own checks pass: the
       routed netlist equal to the patched RTL in 72 s, scan chains of 4783, 4783, 4783 and 4784 flops,
       four-state reset, AFE IR, AFE checks, pad list (f22's list holds), clock report, echo targets 24 of 27
       with three open as listed, the restart run and the 20 runs of the restart sweep (60 activations, 16
       warm restarts); 79 minutes with the layout

Runs r15 and r16 ran ``make signoff-level`` in clean clones, where the folder of the level's log did not exist
yet: ``tee`` could not open it, so the verdict line of ``build/signoff/verdicts.txt`` read "no verdict, sign-off
exit 1" for both, while sign-off's own report gave OPEN and FAIL. The target makes the folder since 03d0a91.

r16's one electrical miss is a routed net heavier than its estimate, which no repair after global routing
sees. The post-route step of the flow (``flow/eco_hold.tcl``) now reads the capacitance of the routed layout's
own extraction as well as its hold slack, and sizes up each core driver over its limit (here
``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2``, 0.6 pF), placing and routing incrementally as the hold repair
does; it fails if a driver is left over its limit. The pads' board-facing pins carry the board's load and stay
out. On release 1.1 the step finds nothing to do and ``make final`` gives the same DEF (1b479c41...) with it,
so r15 stands for that level.

Hand-off and CI
---------------

Run h13 ran ``make handoff`` and ``make handoff-fault`` in r18's clone after its sign-off: 15 views written from
cierzo_v2's routed database and sign-off output, each read back (the timing models at setup +0.489 ns in func
and +0.545 ns in shift, as sign-off timed them), and each of the six bad views failed its read-back. The CI
dry run of 03d0a91 (``.ci/run`` on a clean clone with an empty home folder) passed in 28.0 minutes on 8
threads beside r18; that of 7cfc416 had passed in 25.9 minutes beside r15 and r16.

Not run on release 2.0: the release bars (r17's run was stopped after two groups), the stricter antenna deck of
run a1, and the density analysis of ``make density-windows``, which still reads release 1.1's GDS; sign-off's
drc group reports the same 11 windows on both levels.
``make reports`` in the same clone (part of h13) wrote the timing and IR reports of cierzo_v2: every AFE pin
within its budget in both modes and at every corner (least setup 0.545 ns, ``afe_rx_data_p0``, slow corner;
least hold 0.446 ns, ``afe_en_p0``), VDD's worst drop 19.30 mV (1.61%) and the AFE's interface pins within 3%.
