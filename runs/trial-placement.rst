Trial placement
===============

The first netlists of the whole RTL were placed on the planned floorplan: pad ring, AFE in the south-east corner
with its keep-out, the six SRAM strips placed by query, pair regions, the grid, scan flops swapped in and four
chains stitched by location. Timing is read at the slow corner from the placed DEF with estimated parasitics and
ideal clocks (``scripts/placed_timing.tcl``), against the functional constraints with scan_en held low. The die
is 2,949 um square, derived from the netlist for 53% starting utilization of the L.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ns)
     - TNS (ns)
     - worst endpoint
   * - p1
     - first placement
     - -21.09
     - -2664
     - scan data pins reached from ``hi_data`` and the raw reset at every flop
   * - p2
     - reset bypass as a fixed cell, scan data exceptions
     - -7.32
     - -331
     - host request FIFO read, weak drivers on long nets
   * - p3
     - host band along the north edge, the L shared between the pairs by cell area, repair buffers join their
       pair's region
     - -2.36
     - -99.9
     - host request FIFO read
   * - p4
     - timing repair after placement
     - -0.57
     - -15.5
     - receive interpolator's older-sample product, first multiplier stage

In p1 the regions held only the pairs' own cells. Repair buffers join no group, so the legalizer pushed them out
of the full regions, up to 800 um from the logic they drive (``rebuffer2405`` at x = 1658 um driving cells at
x = 2449 um). The host logic, which belongs to no region, spread over the empty north-west quadrant. In p3 the
host and the shared logic got a band of their own under the host pads, sized from their area, the rest of the L
was split between the pairs in proportion to their cells, and a hook before detailed placement puts each
ungrouped cell whose neighbours all belong to one pair into that pair's region (22,454 cells in p3).

The last miss, -0.57 ns, is a first multiplier stage of the interpolator's older-sample sum, which is formed
between samples and is outside the timing loop, so it can take another pipeline stage without adding loop
latency. Utilization after p4 is 55.5% by the plan's definition and 58.8% over the whole core. Hold at this stage
reads -0.16 ns before the clock tree and is left to the repair after the tree.
