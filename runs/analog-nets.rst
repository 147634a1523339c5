Analog nets in the routed layout
================================

The 16 analog nets (``line_*``, ``afe_ref``, ``afe_rbias``, ``avdd*``, ``avss*``) each join an analog pad to its
AFE pin by a straight 10 um strap across the 35 um gap. Run f3 left three sign-off groups open on them: the
router check stopped on the ports' terminals, extraction left the special straps out, and the 16 analog AFE pins
failed slew. Runs a1 to a3 share one placement and route, built from synthesis with 6 threads in 13 minutes.
Runs a2 and a3 add the port-side wires below in the final stage. Each run was judged by the routing,
parasitics, electrical, structure and LVS groups, a3 by the first three only.

Cause and fix
-------------

Each signal port had two pins, the bond pad and the pad cell's landing strip that it abuts, and the router's
checker refuses a terminal with two pins (DRT-0302). The pad ring now joins them into one rectangle on TopMetal2.
The checker then runs through the whole die and finds no marker.

The straps are special wires, which extraction reads as nothing. The final stage now redraws each one as an
ordinary wire of the same rectangle on a 10 um non-default rule. With that alone (run a1) each analog net was
extracted from the pad's core-side pin to the AFE pin, but the port and the bond pad were still missing from
its network:

::

    fail slow_1p08V_125C: 16 of 118517 loaded nets have no or partial parasitics (unrouted or open?): afe_rbias,
    afe_ref, avdd_com, avdd_p0, avdd_p1 and 11 more

They meet the pad cell by abutment, and the pad cell joins its two sides in its own metal, which extraction
does not follow. Each analog net now also gets two 10 by 2 um TopMetal2 wires, one inside the landing strip and
one inside the bond pad. Through them and the pad cell's pin the extracted net reaches all four terminals (port,
bond pad, pad, AFE pin). A single wire from the strip into the bond pad was tried first, and extraction stopped
on it (ODB-0392, a wire point on two terminals).

The slew failure was the analog pad's 200 ns placeholder transition read against the AFE library's 1 ns
default. The AFE Liberty now gives the analog pins no limit and every digital pin its own 1 ns limit (commit
4e8bc26), so all 18 slew, capacitance and fanout items pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - group
     - f3
     - a1 (straps as wires, one pin a port)
     - a2 (port-side wires added)
   * - routing
     - router check stops (DRT-0302)
     - 5 of 6 items, 0 router markers, top_layer open (37 ports on TopMetal2)
     - 5 of 6 items, 0 router markers, top_layer open (37 ports on TopMetal2)
   * - parasitics
     - 16 of 106,978 loaded nets without parasitics
     - 16 of 118,517 nets partial, at each corner
     - pass at all three corners
   * - electrical
     - slew on the 16 analog AFE pins
     - 18 of 18 limit items pass
     - 18 of 18 limit items pass
   * - structure
     - pass
     - 7 of 7
     - 7 of 7
   * - LVS
     - pass
     - 25 of 25 (41 minutes)
     - 25 of 25 (44 minutes)

Run a3, with the pending list brought up to date, judged the a2 layout again: parasitics (3 of 3) and
electrical (19 of 19) pass, and routing is open on top_layer alone, which its pending row covers. The port-side
wires add 320 um of TopMetal2 to the routing figures.

What is still open
------------------

The 37 signal ports are their bond pads, on TopMetal2 above the locked top layer Metal5, and the 16 analog nets
now also have their port-side wires there. This stays a pending row. The project's AFE checks pass on the placed
and the final layout and fail on their planted faults, and every own check fails on its fault case.

Two figures are not checked. Extraction prices the 10 um straps as minimum-width wires (16.8 ohm and 3.0 fF for
the 38 um Metal3 strap of ``avdd_p0``, where its width gives about 0.34 ohm), because its rules have no row for
that width. The layout tool's own extraction in the final stage still calls each analog net open, as it does
every other port net, so the flow's SPEF comes from its run with faults allowed. Sign-off extracts afresh and
finds the nets whole.
