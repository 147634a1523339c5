Reference pad and ports at or below Metal5
==========================================

Run f13 is the layout of commit ddcace9 from synthesis to the merged GDS (``make final THREADS=6``, about 10
minutes from an empty build folder and 8 more for the rebuild after the clock tree change below), judged by
sign-off's routing, lvs, parasitics, electrical, macros, constrained, sdc, clocks and slack groups at four jobs
(50 minutes, LVS the longest). It carries two changes of the plan's list after the first full pass: the AFE
reference on a digital input pad, and every port at or below Metal5.

Reference pad
-------------

``afe_ref`` is a CMOS clock, but it sat on an analog pad, whose sign-off model drives the pad pin from itself.
In run f12 every netlist run that needs the AFE's clock failed, for example

::

    synth/test=handshake fail ... BENCH FAIL far end detects the chip's tone: 0 words heard

The pad is now ``sg13g2_IOPadIn`` in the same place (840 um on the east row), and its p2c drives the AFE's
``afe_ref``, which became a digital clock input of 0.26 um on the Metal3 track at 879.9 um that runs through the
pad's p2c pin. The Liberty pin has no timing check, so the path ends there untimed. The clock of 27.126 ns is
created at the port in both modes. The tree builder first put a buffer on the pad's net in the rows north of
the AFE keep-out, which made the 35 um join a detour of about 300 um, so the clock tree hook now marks that net
dont_touch. The router then joins p2c to the AFE pin on Metal5 across the gap, with Metal3 at both ends.

We did not rerun sign-off's gatesim group, which took 85 minutes in run f12. Instead we ran three tests of the
top testbench on this run's netlists with the project's simulator and the kit's cell and pad models, seed 1.
All pass where run f12's gatesim failed:

.. list-table::
   :header-rows: 1

   * - netlist
     - test
     - result
   * - synthesized
     - registers
     - 134 checks, 0 failed (the far tone is detected on carrier 0), 78 s
   * - synthesized
     - handshake
     - 13 checks, 0 failed, 132 s
   * - synthesized
     - cold_c
     - 18 checks, 0 failed, 115 s
   * - final
     - registers
     - 134 checks, 0 failed, 199 s

Ports on Metal5
---------------

Each signal port was one TopMetal2 pin over its bond pad and its pad cell's landing strip, and each analog net
had two TopMetal2 wires inside them for extraction. Run f12's routing check counted them:

::

    top_layer fail 37 nets above Metal5: afe_rbias on TopMetal2 at 2932.500 960.000 um, ...

Both the strip and the bond pad carry Metal2 to TopMetal2, so the port is now one Metal5 pin over the same two
shapes, and the extraction wires follow the port's layer onto Metal5. We first tried the port on the landing
strip alone, in a trial on run f11's route, and extraction stopped:

::

    [ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm.

With the pin across the seam the 15 analog nets extract with port, bond pad, pad and AFE pin in one network,
as on TopMetal2 before. The bond pads' own TopMetal2 belongs to the kit's cells and is not counted.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - f12 (f11 layout)
     - f13
   * - router markers, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
   * - top_layer
     - fail, 37 nets above Metal5
     - pass, 0 nets above Metal5
   * - signal wire on Metal2
     - 1,658,262 um
     - 1,485,187 um
   * - on Metal3
     - 2,194,627 um
     - 1,936,626 um
   * - on Metal4
     - 1,520,557 um
     - 1,393,597 um
   * - on Metal5
     - 939,711 um
     - 837,171 um
   * - on TopMetal1, TopMetal2
     - 0, 320 um
     - 0, 0
   * - all signal wire, vias
     - 6,313,477 um, 912,138
     - 5,652,581 um, 904,368
   * - LVS
     - 25 of 25, 748,812 instances, 41 ports
     - 25 of 25, 745,876 instances, 41 ports
   * - parasitics
     - 3 of 3
     - 3 of 3
   * - setup slack, func slow
     - +0.060 ns
     - -0.168 ns (3 endpoints, -0.452 ns in all)
   * - hold slack, fast
     - +0.053 ns
     - +0.065 ns
   * - electrical
     - 19 of 19
     - 17 of 19

Clocks (10 of 10), constrained (19 of 19), sdc (21 of 21) and macros (11 of 11) pass. The AFE check passes on
the placed and final layouts with 15 analog pins, and the floorplan check, which now also holds every signal
port to Metal5 and each AFE pad to its kind, passes on the placement and fails on run f11's (37 ports, and
``u_pad_afe_ref`` an analog pad).

What failed or went unchecked
-----------------------------

Setup misses by 0.168 ns at the slow corner, on a path inside pair 1's equalizer pass
(``u_pass.read_word[0]`` to ``u_precoder_mult_a.part[0][21]``), and two repair outputs drive over 300 fF at the
slow corner (``rebuffer20847/X`` 320.2 fF, ``u_core.u_pair1._039578_/Y`` 307.3 fF). Neither path touches the pads
or the AFE. Placement is not repeatable here: the same inputs gave the flow's own slow setup WNS +0.016 ns in the
first layout of this run and -0.096 ns in the rebuild. This was not analysed further. The routing group of f13
also failed on its stale pending row. With the row removed, a second routing run on the same layout passes 6
of 6 items. The equivalence check proves the placed netlist equal to the RTL (exit 0, 76 s). Gatesim, power, IR
drop, DRC and the other groups were not run.

The scan shift bench passes on the placed netlist. The four-state reset bench on the RTL does not finish: the
simulator stands at 13.563 ns, the first ``afe_ref`` edge, for over 120 s and is stopped, with the bench's own
drive of ``afe_ref`` and with the clock connected straight to the port alike. The same bench passes on commit
3feeb6b. The cause was not found.
