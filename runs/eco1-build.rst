ECO 1 on release 1.1's routed database
======================================

ECO 1 (run record "ECO 1: two phase-1 steps in data mode") changes three registers of each pair and adds a
data-mode symbol count. Release 1.1 stays as it is: ``rtl/``, ``constraints/`` and the flow are those of commit
8e42e75, and ``make final`` still gives its DEF. The change is a patch in ``eco/echo_step/`` that make applies
to a copy of the sources in ``build/cierzo_eco1/src``, and a script on a copy of the release's final database.

How the change is laid in
-------------------------

``make eco`` runs these steps, each redone only when the content of its inputs changes.

1. The patched copy is synthesized with the release's script and settings (``tools/synth.tcl``).
2. The changed cones are found by function. Synthesis of a changed RTL restructures logic far from the change:
   compared by structure, 29,596 register and macro inputs of a test patch differed. A first try compared the
   two netlists by simulation from biased random leaf values, and missed three of the changed step registers,
   which only a full sequencer state reaches (run t1, sign-off's equivalence failed on them). The equivalence
   checker now compares the release's netlist, with a stub for each new register, to the patched copy's, with
   registers paired by name, and lists every compare point that differs or stays open (``eco/cones.py``,
   ``tools/equivalence_points.py``). For ECO 1 that is 10 register inputs (``pass_step1`` and bit 12 of the
   pair registers' read data, in each pair), and none is left undecided.
3. The new cone of each such input, and of each input of the 30 new flops, is copied into the database whole,
   down to register, macro and pad outputs: 356 gates. Clock, reset and scan enable of a new flop come from
   the nearest old flop on the same signal whose net still has room under Liberty's fanout limit of 8. The
   first layout that took the nearest net regardless put 21 sinks on two clock tree leaves (run t3,
   sign-off's electrical check).
4. The old cones are swept: each gate whose outputs then drive nothing goes, and so on towards its inputs. 68
   cells go, among them four repair buffers. One old net that the new cones loaded past the fanout limit gets a
   buffer for its new loads.
5. The new flops join scan chain 1 at its end, after ``u_core.u_pair0.u_ec.u_lms0.write_data[16]``, on the same
   clock tree, so no lockup latch is needed. The chain grows from 4777 to 4807 flops.
6. Fill cells come out, the new cells are placed with every start cell locked, and the old fill goes back
   wherever no new cell stands (616,829 of 618,327). Only the nets whose pins changed lose their wires and are
   routed again (586 nets, incremental global route and detailed route, no violation). Antennas are checked,
   and the gaps are filled.
7. The routed layout is extracted by the flow's own rules at each corner and timed. Repair runs only on a
   miss, and then only on new cells and their nets; ECO 1 needed none.
8. The DEF, netlist, SPEF and the merged GDS are written, and the seal ring and metal fill are added as in the
   release's final stage.

The new names need care. The database keeps the brackets of a register's name escaped, as the DEF writes
them, and the first layout made the new flops with plain brackets. Sign-off then read them as bus bits, so
the nets on their pins had partial parasitics (run t3, 66 nets).

Runs
----

.. list-table:: ECO layouts
   :header-rows: 1

   * - run
     - what
     - result
   * - t1
     - test patch, cones by biased simulation
     - sign-off's equivalence failed on 3 registers; frozen failed as expected before the exceptions were
       listed, and listing fill cells failed too, since sign-off counts no fill cell among the changes
   * - t2
     - test patch, cones from the equivalence checker
     - equivalence, antenna and routing pass
   * - t3
     - ECO 1's RTL patch, whole sign-off
     - parasitics (66 nets, plain brackets in new names) and electrical (fanout 21 on two clock leaves) failed;
       every other group that finished passed, frozen among them
   * - g1
     - ECO 1 with both fixes, commit 78d920c
     - sign-off's equivalence, frozen, electrical and parasitics pass, and the ECO's own goals
