Hand-off views and reports of run f11
=====================================

The hand-off views, the pad list and the timing and IR reports were made for the first time from run f11's
final database (DEF d272f245..., GDS b86fe6ce...) and from the output of sign-off run f12, which read that same
layout. Before anything is written, ``make handoff`` holds the DEF, the GDS and both SDCs to the SHA-256 that
sign-off recorded in its report, so the views describe exactly the layout and constraints that were judged.
Sign-off's verdict was OPEN, as the README says, and the views go on from this best routed database.

The SPEF of each corner is sign-off's own extraction, copied unchanged, because those are the parasitics that
the chip was timed with. The flow's own SPEF of the final stage is not handed off. The runs used two threads.

Views and their read-back
-------------------------

``make handoff`` wrote 15 files into ``build/handoff`` and read each one back. The six timing models took about
ten seconds each, and the read-back about five minutes, most of it the six timer sessions that read the netlist
with each corner's SPEF and each mode's SDC.

.. list-table::
   :header-rows: 1

   * - view
     - read back in
     - result
   * - ``cierzo.gds``
     - KLayout
     - one top cell ``cierzo_chip``, 3039 x 3039 um from (0, 0), 59 layers, 298 cells
   * - ``cierzo.lef``
     - a fresh database with the technology LEF
     - macro 3039.0 x 3039.0 um, 41 pins, obstructions on Metal1 to TopMetal2
   * - ``cierzo.v``, ``cierzo_pg.v``
     - a fresh database with the kit's LEFs, linked
     - 119,782 instances each, 37 and 41 ports, the same names and directions as the abstract's pins
   * - six models ``lib/cierzo_MODE_CORNER.lib``
     - the timer, one model a session
     - cell ``cierzo_chip`` with the abstract's 37 signal pins, 48 arc sets in mode func and 37 in mode shift
   * - three ``spef/cierzo_CORNER.spef``
     - the timer, with the netlist
     - 229 drivers unannotated, each a port, a pad pin or an SRAM output that no pass reads
   * - two ``sdc/cierzo_MODE.sdc``
     - the timer, with the netlist and each SPEF
     - 3 clocks in each mode; worst slack equal to sign-off's to the picosecond in all six sessions

The first read-back of the models failed. With all six in one timer session, it took the cells of one name for
corners of each other and warned of every arc that the other mode lacks, so each model is now read in a
session of its own, as it will be used.

``make handoff-fault`` then ran the read-back on six bad copies, and each one failed as it must:

.. list-table::
   :header-rows: 1

   * - bad view
     - what stopped it
   * - GDS cut after 1 MB
     - KLayout: unexpected end of file
   * - LEF cut in half
     - LEF parser error at line 226
   * - netlist without its last 50 lines
     - the Verilog reader (STA-0171)
   * - timing model cut in half
     - the timer's Liberty reader: unterminated string at line 826
   * - slow SPEF cut to three quarters
     - the SPEF reader (STA-1670)
   * - func SDC naming a port the chip lacks
     - warnings that the port was not found (STA-0366), and its SHA-256 differs from the SDC that sign-off read

The func, slow model was also read once into the timer under a board netlist of one ``cierzo_chip`` with the
host bus budgets, 10 pF on the outputs, no board driver and no clock uncertainty. It gave ``hi_ready`` 11.63 ns
of setup slack and ``hi_data[0]`` 1.52 ns of hold, against 10.70 ns and 1.389 ns in the flat timing, whose
constraints add the board driver on every input, ``hclk`` included, and the uncertainties. It also checked
``hi_data[1]`` to ``hi_data[3]`` against clk_core and failed them by up to 19.18 ns, because the model leaves
out the chip's bound on the scan chains' first flops (an exception with ``-to``). The integration notes tell the
integrator to cut those checks.

Timing report
-------------

``make reports-timing`` read the DEF, sign-off's SPEF and the committed SDC in the open timer, one mode and
corner a session (about a minute each). Its summary lines:

.. code-block:: text

    summary func  slow_1p08V_125C  setup    0.060 ns  tns    0.000 ns  hold    0.254 ns
    summary func  typ_1p20V_25C    setup    2.361 ns  tns    0.000 ns  hold    0.142 ns
    summary func  fast_1p32V_m40C  setup    4.154 ns  tns    0.000 ns  hold    0.053 ns
    summary shift slow_1p08V_125C  setup    0.465 ns  tns    0.000 ns  hold    0.253 ns
    summary shift typ_1p20V_25C    setup    2.361 ns  tns    0.000 ns  hold    0.142 ns
    summary shift fast_1p32V_m40C  setup    4.154 ns  tns    0.000 ns  hold    0.053 ns

.. list-table:: Worst slack (ns), sign-off run f12 against the report
   :header-rows: 1

   * - mode, corner
     - setup, f12
     - setup, report
     - hold, f12
     - hold, report
   * - func, slow
     - 0.060176
     - 0.060
     - 0.254248
     - 0.254
   * - func, fast
     - 4.153655
     - 4.154
     - 0.053374
     - 0.053
   * - shift, slow
     - 0.464783
     - 0.465
     - 0.252754
     - 0.253

A first version of the report read the layout tool's own database, and its hold at func, slow came to 0.256 ns,
2 ps off sign-off's. The report now reads the DEF as sign-off does and matches it. The timing models still come
from the layout tool, which writes them, so their arcs can differ from sign-off's timing by that much.

The worst setup path at func, slow, and the worst hold path at func, fast:

.. code-block:: text

    Startpoint: u_core.u_pair1.u_ec.pass_step[1]$_DFFE_PN0P_
    Endpoint: u_core.u_pair1.u_ec.u_lms1.active_q[3]$_DFF_PN0_
                8.934   data arrival time
      -0.581    8.994   library setup time
                0.060   slack (MET)

    Startpoint: u_core.u_pair0.u_ec.u_lms0.write_data[16]$_DFF_PN0_
    Endpoint: u_core.u_pair0.u_ec.u_lms0.word_delayed[16]$_DFF_PN0_
                1.240   data arrival time
      -0.093    1.186   library hold time
                0.053   slack (MET)

Ports against their budgets, func, slow (columns: arrival at the pin, latest time taken or allowed, setup
slack, then the same for hold):

.. code-block:: text

    hi_data[2]   input hclk        18.000   34.616   16.616 |    2.000    0.419    1.581
    hi_valid     input hclk        18.000   35.466   17.466 |    2.000    0.550    1.450
    hi_ready     output hclk         9.097   19.800   10.703 |    6.405    0.050    6.355
    ho_data[1]   output hclk         8.723   19.800   11.077 |    7.342    0.050    7.292
    rst_n        input clk_core     0.000   15.981   15.981 |        -        -        -

AFE pins, worst bit of each bus, func, slow and then shift, slow:

.. code-block:: text

    afe_rx_data_p0     output   14 clk_core     0.465 -                -  bound only, hold cut at the crossing
    afe_tx_data_p0     input   12 afe_clk      9.516 afe_clk      2.384
    afe_en_p1          input    1 afe_clk     11.233 afe_clk      1.788

    afe_rx_data_p0     output   14 scan_clk     0.465 -                -  bound only, hold cut at the crossing
    afe_tx_data_p0     input   12 -                - -                -  constant in this mode

Clock latency at the register clock pins, func, slow, rising edges: clk_core 2.314 to 2.974 ns (skew 0.660),
hclk 1.316 to 1.665 ns (0.348), afe_clk up to 1.406 ns from the AFE's pin. The clock report of run f11, made
with the flow's own SPEF of the final stage, read a clk_core mean of 4.364 ns at the slow corner. The difference
was not traced further. The hand-off report uses sign-off's SPEF.

``make reports-timing-fault`` ran one session with the constraints less their clocks. It stopped with "has no
constrained path" and wrote no summary line.

IR report
---------

Sign-off's ir group did not run on this layout (see the pending list), so ``make reports-ir`` fails: "no folder
build/signoff/cierzo/ir: the ir output of sign-off is missing". ``make reports-ir-missing`` shows that failure
on its own. On the small made-up case (``make reports-ir-case``) the report gives each rail's worst point and
the AFE pins:

.. code-block:: text

    rail   supply V   points  worst mV      %  where (instance, pin, layer, x um, y um)
    VDD        1.20        6     37.90   3.16  u_core.u_host.u_config.state_reg VDD Metal1 1500.48 2403.78  over the limit
    VSS        0.00        6     31.50   2.62  u_core.u_host.u_config.state_reg VSS Metal1 1500.48 2400
    AFE IR drop: PASS

Pad list
--------

``make pads RUN=f11`` wrote the pad list from the routed database, and ``make check-pads`` found no difference
between it and the database. The same dump read from the DEF in the open tool came out byte for byte equal to
the one from the layout tool's database. ``make check-pads-fault`` gives the hclk pad an output cell in a copy
of the list and fails with "pin 64 (hclk): pad cell is 'sg13g2_IOPadOut16mA' in the table, 'sg13g2_IOPadIn' in
the database".

Unchecked and open
------------------

* The IR report has run only on the made-up case. The drop at the AFE's supply pins and on each rail stays open
  until sign-off's ir group runs.
* Only the func, slow model was used in a timer, and only at the host bus. The other five were read back but
  not compared with the flat timing.
* The chip's abstract blocks TopMetal2 from 70 um in from each die edge, so its bond pad pins lie inside that
  obstruction.
* ``afe_ref`` is still on its analog pad in run f11. The views, the pad list and both reports must be made
  again from the first layout with its digital input pad.
