First whole sign-off
====================

Run f2 is the first layout taken to GDS and through the whole sign-off. The RTL is that of commit 9b138fc; the
flow is that of commit c3b0127, but for its change to the scan stitch, which came after this placement, and with
the final stage's tolerance of a refused extraction (commit 0438d3e). Global routing overflowed (9% of the die over capacity, at most 174%
near (1238, 2333) um, where the host band meets the two pairs), so the layout was routed with ``CIERZO_DIRTY=1``:
global routing may overflow, there is no repair at global route, and detailed routing stops after eight rounds.
The point of the run is a complete layout whose failures are the next work.

.. list-table:: Flow
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis
     - 93,728 cells, 17,344 registers
     - 4 min
   * - placement and repair
     - 55% by the plan's utilization, 58% over the whole core
     - 7 min
   * - clock tree
     - setup -2.57 ns slow, hold +0.15 ns, before routing
     - 44 s
   * - global route
     - 9% of the die over capacity
     - 43 s
   * - detailed route, 8 rounds, antenna repair
     - 15,644 markers, 15 antenna nets
     - 16 min
   * - fill cells, final, GDS merge
     - extraction refused the layout (37 nets open or touching), no SPEF
     - 1 min
   * - seal ring and metal fill
     - densities met but GatPoly (10.6% against 15%) and Metal2 (24.6% against 35%)
     - 13 min

.. list-table:: Sign-off, run f2
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, placement, grid, macros, corners, sdc, constrained, exceptions
     - pass
   * - bench
     - open: 11 of 15 items, the four runs of the pending list
   * - coverage, mutants, goals
     - not judged: they need the workload run to pass
   * - gatesim
     - fail: on both netlists every run that starts a pair stays in the clear phase
   * - equiv
     - fail: scan was not declared as inserted in the layout (declared since)
   * - structure
     - fail: the two scan lockup latches were not listed (listed since)
   * - crossings
     - fail: 2,326 crossings had no entry (entries written since from the tool's draft)
   * - slack
     - fail: setup -8.44 ns at slow (host write data to ``u_pair0.u_ec.u_ec0_ram`` B_DIN across the die), hold
       -0.84 ns slow and -0.67 ns fast at SRAM inputs, shift-mode hold -1.61 ns at ``hi_start``
   * - clocks
     - fail: clock pin slew 1375 ps at typical (limit 150), 12,161 of 17,346 pins over
   * - electrical
     - fail: slew on the unrouted analog nets, board load above the output pads' limit (listed since)
   * - parasitics, routing
     - fail: 16 analog nets unrouted, 10,159 shorts, port pins on the bond pads above Metal5
   * - antenna
     - fail: 14 nets, ratio up to 278
   * - power, ir
     - not judged: the workload fails on the final netlist
   * - lvs
     - fail: 322 shorts, 16 opens (the analog rails and line nets)
   * - rtl
     - fail: the layout is older than the RTL (the receive NCO change came after it) and scan was undeclared

The equivalence of the placed netlist with the RTL is proved in CI (the equivalence check, 34 s), so the netlist simulations'
failure is not a logic difference. Every failing run reads ``PAIR_STATUS`` 0641: both clear passes have run but
the receive strobe is lost, so the pair returns to the clear phase. The sign-off tool models the analog pad as
``assign pad = pad``, which the flattened netlist turns into ``assign afe_ref = n_so31`` with ``n_so31 = afe_ref``,
so the port is driven from itself and the AFE model never sees its reference clock. The RTL runs, which reach the
same pads, pass. The item stands as a tool row in the pending list.

The worst setup path runs from the host's configuration data to pair 0's SRAM write data, about 1.8 mm across
the die, with the host logic in its band under the north pads. The next floorplan must bring the host's memory
write path to the pairs through a register stage at each pair, or place the host between the pairs.
