Second whole sign-off
=====================

Runs f7 and f8 take the chip from synthesis to the merged GDS with the stock flow's stages and our hooks, on 8
threads, in about 11 minutes each (fill and seal ring take four of them). Run f7 is the layout of commit 739126c
(receive datapath of the second bring-up, synchronizer stages kept together on the scan chains) and went
through the whole sign-off. Run f8 is the layout of commit 679498c, which adds the analog-net and pad-ring fixes
(run record "Analog nets in the routed layout"), the first three cold-start receive fixes and the new bench
checks. It went through the layout groups only, since the bench and DRC had not changed.

Flow
----

.. list-table::
   :header-rows: 1

   * - figure
     - f7
     - f8
   * - synthesized cells (sign-off's count, buffers and ties aside)
     - 102,364 (98,253)
     - 102,240 (98,189)
   * - die, from the outline script at 53%
     - 3009 x 3009 um, 9,054,081 um2
     - 3009 x 3009 um, 9,054,081 um2
   * - flow setup WNS, slow / hold WNS, slow and fast
     - +0.211 / +0.157, +0.058 ns
     - +0.549 / +0.129, +0.059 ns
   * - sign-off setup / hold slack
     - +0.066 / +0.043 ns
     - +0.409 / +0.050 ns
   * - wire length
     - 6.30 m
     - 6.18 m

Run f7's fill script reports every global density in range (Activ 36.8%, GatPoly 16.6%, Metal1 to Metal5 44.1
to 54.0%), so the GatPoly miss of run f3 is gone.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - group
     - f7
     - f8
   * - lock, design, size, structure, equiv, crossings, antenna, placement, grid, slack, corners, clocks,
       constrained, exceptions, sdc, macros, rtl, lvs
     - pass
     - size, structure, equiv, crossings, antenna, slack, clocks, rtl pass (the rest not run)
   * - parasitics
     - open: 16 of 118,954 loaded nets (the analog nets) without parasitics
     - pass
   * - electrical
     - open: slew on the 16 analog AFE pins
     - pass, 19 of 19
   * - routing
     - open: the router check stops on DRT-0302, top_layer
     - open: top_layer only (37 ports on their TopMetal2 bond pads), 0 router markers
   * - bench
     - open: cold_c, cold_r
     - not run (the merged bench adds the handshake run's new checks, which fail)
   * - coverage, mutants
     - open: need every run to pass
     - not run
   * - gatesim, power, ir
     - open: the sign-off's analog pad model (tool)
     - not run
   * - drc
     - open: 14 window markers over the AFE black box
     - not run
   * - goals
     - fail: the pending row was stale, both goals pass (64 cycles, 5715 kbit/s)
     - not run

Crossings pass in both runs, so the synchronizer pairing on the scan chains (commit 93ca7c4) mended the one
crossing fault of run f3.

The DRC markers are all minimum-density windows of 800 um that hold most of the AFE:

::

    fail rule/AFil.g2: 4 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.'
      at (2000.00, 800.00) in cierzo_chip, (2400.00, 400.00) in cierzo_chip, (2400.00, 800.00) in cierzo_chip and 1 more

The AFE with its keep-out is 710 um square, so such a window keeps at most 21% of its area for fill. The AFE is a
black box with no layout, and nothing may be drawn over it, so these windows stay open until its layout is
merged.

Every netlist simulation that starts a pair fails as in run f3. The sign-off's flattened netlist of run f7 holds

::

    assign n_so3 = \afe_ref [0];
    assign \afe_ref [0] = n_so3;  // u_pad_afe_ref

from its pad model ``assign pad = pad``, so the port drives itself and the AFE model sees no reference clock.
The kit's own model of the pad joins ``pad`` and ``padres`` both ways. Power and IR drop need the workload run on
that netlist, so they are not judged either, and the project's IR check at the AFE's supply pins has no voltage
file to read (``AFE IR drop: no voltage file``).

Own checks on run f8
--------------------

The scan shift simulation on the routed netlist passes: chains of 4570 flops each, 65 bits compared a chain with
none wrong, and no change on the AFE pins over 4634 shifts. The final-layout AFE check passes (no instance in the
keep-out, no net over the AFE, 16 analog pins on their own pads). The clock report from the routed database:

::

    clock      sinks        count  earliest      mean    latest    spread
    clk_core   registers    18282     1.351     4.451     4.678     3.327
               macros          12     4.259     4.384     4.443     0.184
    afe_clk    registers       77     1.351     1.479     1.500     0.149
    hclk       registers     1200     3.689     3.816     3.868     0.178

The SRAM clock pins arrive within 0.19 ns of the registers' mean at the slow corner. The earliest clk_core
registers, at the same arrival as the afe_clk tree, were not traced in this run. Sign-off's clock group passes.

Runs f9 and f10: the frozen RTL
-------------------------------

Run f9 is the layout of commit ab9d0d8, the RTL frozen at ca8c2db (tone detector and echo canceller fixes of the
third bring-up), on the outline that the outline script derives from its scan netlist for 53%: 3039 um square.
Run f10 is the layout of commit 744d2c5, which adds the one change after freeze (the AGC's fine gain clamp,
found by the registers run's new quiet-line check) and reads the outline from the committed file written from
run f9's netlist. Both went through the whole sign-off with ``--record``, and ``runs/signoff.csv`` holds run f10.

.. list-table::
   :header-rows: 1

   * - figure
     - f9
     - f10
   * - synthesized cells (sign-off's count, buffers and ties aside)
     - 103,738 (98,001)
     - 103,468 (99,228)
   * - starting utilization, by the plan / over the whole core
     - 53.1% / 56.3%
     - 53.1% / 56.4%
   * - flow setup WNS, slow / hold WNS, slow and fast
     - +0.181 / +0.232, +0.087 ns
     - +0.580 / +0.187, +0.091 ns
   * - sign-off setup / hold slack
     - +0.005 / +0.086 ns
     - +0.535 / +0.061 ns
   * - worst setup path at sign-off
     - pair 0 DFE pass read word to the precoder multiplier
     - AFE receive data of pair 0 into its sample register
   * - wire length
     - 5.72 m
     - 5.58 m
   * - DRC markers (all density windows over the AFE)
     - 12
     - 13
   * - bench
     - 13 of 15 items (cold_c, cold_r fail)
     - 13 of 15 items (cold_c, cold_r fail)

In both runs lock, design, size, structure, equiv, crossings, antenna, placement, grid, parasitics, electrical,
slack, corners, macros, constrained, clocks, exceptions, sdc, LVS, rtl and goals pass (21 groups). Open are
bench, coverage and mutants (the cold runs), gatesim, power and IR (the sign-off's analog pad model, as in run
f7), routing (top layer only) and DRC (the windows over the AFE). Run f9's sign-off setup slack was only +0.005 ns,
0.18 ns below the flow's own figure, on a pass-engine multiplier path. Run f10 has the same RTL but for the AGC
clamp, and there that path has more slack than the AFE receive data, which the AFE's 11 ns output budget sets and
which now binds with half a nanosecond to spare. The difference between the two placements was not analysed.

Both runs end on the record group, which failed only on its stale pending row:

::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row cierzo:record: remove the row
            note: 14 figures were written to runs/signoff.csv, not compared

The row is removed since. The sign-off reads the pending list at its start, so run f10's verdict (SIGNOFF FAIL,
on record alone) was not taken again with the list as it now stands, which would give SIGNOFF OPEN.

Own checks on run f10: the scan shift on the routed netlist passes (four chains of 4704 flops, 65 bits compared
a chain, none wrong, AFE pins still over 4768 shifts), the final AFE check passes, and the IR drop check at the
AFE's supply pins fails as it must with no voltage file from the sign-off. The clock report:

::

    clock      sinks        count  earliest      mean    latest    spread
    clk_core   registers    18818     0.932     4.183     4.416     3.484
               macros          12     4.116     4.175     4.244     0.128
    afe_clk    registers       77     0.932     1.037     1.051     0.118
    hclk       registers     1200     3.249     3.333     3.366     0.117

