Hand-off views and reports of run f17
=====================================

The hand-off views, the pad list and the timing and IR reports were made from run f17's final database, the
layout of release 1.0 (DEF 41618b36..., the same as runs f16 and r2), and from the output of run f17's sign-off,
which read that layout. Before anything is written, ``make handoff`` holds the DEF, the GDS and both SDCs to the
SHA-256 that sign-off recorded in its report, so the views describe exactly the layout and constraints that were
judged. Sign-off's verdict was OPEN, with the density windows over the AFE as its only open item.

The SPEF of each corner is sign-off's own extraction, copied unchanged, because those are the parasitics that
the chip was timed with. The flow's own SPEF of the final stage is not handed off. The runs used two threads.
The views of runs f11 and f12, the first ones, were made on the analog reference pad and are superseded. ``make handoff``
on release run r2's clone gave the same views, apart from the SPEF's date line and the GDS's time stamps (the
two GDS files compare equal in KLayout).

Views and their read-back
-------------------------

``make handoff`` wrote 15 files into ``build/handoff`` in about two minutes, the six timing models included, and
read each one back in four more, most of it the six timer sessions that read the netlist with each corner's SPEF
and each mode's SDC. ``build/handoff/MANIFEST`` holds the SHA-256 of every view.

.. list-table::
   :header-rows: 1

   * - view
     - read back in
     - result
   * - ``cierzo.gds``
     - KLayout
     - one top cell ``cierzo_chip``, 3039 x 3039 um from (0, 0), 59 layers, 300 cells
   * - ``cierzo.lef``
     - a fresh database with the technology LEF
     - macro 3039.0 x 3039.0 um, 41 pins, obstructions on Metal1 to TopMetal2
   * - ``cierzo.v``, ``cierzo_pg.v``
     - a fresh database with the kit's LEFs, linked
     - 121,946 instances each, 37 and 41 ports, the same names and directions as the abstract's pins
   * - six models ``lib/cierzo_MODE_CORNER.lib``
     - the timer, one model a session
     - cell ``cierzo_chip`` with the abstract's 37 signal pins, 48 arc sets in mode func and 37 in mode shift
   * - three ``spef/cierzo_CORNER.spef``
     - the timer, with the netlist
     - 229 drivers unannotated, each a port, a pad pin or an SRAM output that no pass reads
   * - two ``sdc/cierzo_MODE.sdc``
     - the timer, with the netlist and each SPEF
     - 4 clocks in each mode (``afe_ref`` now among them); worst slack equal to sign-off's in all six sessions

The read-back's slack in each session, against sign-off's report of run f17:

.. list-table::
   :header-rows: 1

   * - corner
     - func setup, hold (ns)
     - shift setup, hold (ns)
     - sign-off, func setup, hold (ns)
   * - slow
     - 0.440, 0.296
     - 0.535, 0.296
     - 0.439879, 0.296005
   * - typical
     - 2.409, 0.148
     - 2.409, 0.148
     - 2.408859, 0.148487
   * - fast
     - 4.188, 0.068
     - 4.188, 0.068
     - 4.188246, 0.068490

``make handoff-fault`` then ran the read-back on six bad copies, and each one failed as it must:

.. list-table::
   :header-rows: 1

   * - bad view
     - what stopped it
   * - GDS cut after 1 MB
     - KLayout: unexpected end of file at position 1000000
   * - LEF cut in half
     - LEF parser error at line 271 (LEFPARS-1)
   * - netlist without its last 50 lines
     - the Verilog reader (STA-0171)
   * - timing model cut in half
     - the timer's Liberty reader: syntax error at line 799
   * - slow SPEF cut to three quarters
     - the SPEF reader (STA-1670)
   * - func SDC naming a port the chip lacks
     - warnings that the port was not found, and its SHA-256 differs from the SDC that sign-off read

Timing report
-------------

``make reports`` read the DEF, sign-off's SPEF and the committed SDC in the open timer, one mode and corner a
session. Its summary lines are those of run f16, to the picosecond:

.. code-block:: text

    summary func  slow_1p08V_125C  setup    0.440 ns  tns    0.000 ns  hold    0.296 ns
    summary func  typ_1p20V_25C    setup    2.409 ns  tns    0.000 ns  hold    0.148 ns
    summary func  fast_1p32V_m40C  setup    4.188 ns  tns    0.000 ns  hold    0.068 ns
    summary shift slow_1p08V_125C  setup    0.535 ns  tns    0.000 ns  hold    0.296 ns
    summary shift typ_1p20V_25C    setup    2.409 ns  tns    0.000 ns  hold    0.148 ns
    summary shift fast_1p32V_m40C  setup    4.188 ns  tns    0.000 ns  hold    0.068 ns

The clock latency, host bus and AFE pin tables of the integration notes come from this report. Ports against
their budgets, func, slow (columns: arrival at the pin, latest time taken or allowed, setup slack, then the same
for hold):

.. code-block:: text

    hi_data[1]   input hclk        18.000   34.241   16.241 |    2.000    0.550    1.450
    hi_data[2]   input hclk        18.000   36.890   18.890 |    2.000    0.741    1.259
    hi_ready     output hclk         9.385   19.800   10.415 |    6.387    0.050    6.337
    ho_valid     output hclk         7.092   19.800   12.708 |    5.990    0.050    5.940
    rst_n        input clk_core     0.000   13.807   13.807 |        -        -        -

IR report
---------

The IR report read sign-off's voltage files of the same run. VDD drops 18.6 mV (1.55%) at worst and VSS 12.5 mV
(1.04%), and at the AFE's interface supply pins 1.52% and 0.82%. The VDD drop map is ``doc/cierzo_ir_vdd.png``.

Pad list
--------

``make check-pads``, one of ``make signoff``'s own checks, found no difference between the committed pad list
and the routed database of run f17.

Unchecked and open
------------------

* The timing models were read back and their pins and arcs counted, but none was used under a board netlist in
  this run. Run f12's check of the func, slow model at the host bus was not repeated.
* The chip's abstract blocks TopMetal2 from 70 um in from each die edge, so its bond pad pins lie inside that
  obstruction.
* The GDS carries the density windows over the AFE that sign-off leaves open (run record "Release 1.0").
