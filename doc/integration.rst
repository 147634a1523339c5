cierzo integration notes
========================

cierzo is a two-pair SHDSL transceiver on a die of 3039 x 3039 um in IHP SG13G2, with seal ring and metal fill.
It has 64 bond pads, 16 a side, for a 64-pin QFN. The digital core runs at 1.2 V (VDD, VSS) and the pad ring
at 3.3 V (IOVDD, IOVSS). The line front end (AFE), a black box of 650 x 650 um, sits in the south-east corner of
the core with its lower left corner at (2033.28, 355.32) um. These notes are for the engineers who place the
chip on a board and for the analog team who deliver the AFE. The pins, their numbers and what each one meets
inside the chip are listed in the pad list (cierzo pads and pinout), and the registers and packets in the
interface specification (cierzo interface).

These notes go with release 2.0, the chip laid out again by the whole flow from release 1.1's RTL with the three
change sets after freeze (ECO 1, ECO 2 and change set 3), on release 1.1's floorplan and pads (run record
"Release 2.0"). The timing of the AFE pins below comes from the timing report of ECO 1's layout in run f21
(``make reports``), with the parasitics that its sign-off extracted and the constraints that it read. On release
2.0's layout the same report (run h13) gives every AFE pin within its budget in both modes, the least setup
0.545 ns at pair 0's receive data bound and the least hold 0.446 ns; the table was not written again from it. Unless a line
says otherwise, the other figures come from run f19 on release 1.1; runs f21 and r6 gave the same on their
levels within a tenth of a percent, and release 2.0's sign-off (run r18) gave power and IR drop within 2% of
them. The chip is not signed off (README, section State).

Since ECO 2 the STU-C sends tone carrier *c* and detects *c* + 4 (mod 8), and the STU-R the reverse (cierzo
interface, section Registers). A far end must follow the same pairing with the same carrier code, or neither
end detects the other's tone.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - supply
     - pads
     - use
   * - VDD, VSS
     - 7 each
     - core grid, 1.2 V, also the AFE's 1.2 V digital interface supply
   * - IOVDD, IOVSS
     - 7 and 6
     - pad ring, 3.3 V
   * - ``avdd_p0``, ``avss_p0``
     - 1 each, east side
     - AFE analog supply of pair 0
   * - ``avdd_p1``, ``avss_p1``, ``avdd_com``, ``avss_com``
     - 1 each, south side
     - AFE analog supply of pair 1 and the shared one

The AFE's analog rails are separate nets that reach only their own pads and never the core grid, which the
layout's AFE check confirmed on run f19's final layout.

The AFE's 1.2 V interface supply pins draw at most 5 mA for both pairs (cierzo interface, section AFE
interface). Sign-off's power check gives 249.3 mW for the chip on the workload run (both pairs in data mode, the
host streaming payload) at the typical corner, of which 123.1 mW are the pads driving the board's 10 pF loads
and 126.1 mW the core and the SRAMs, about 105 mA on VDD at 1.2 V. The AFE's own power is not in these figures,
since its timing views give it none. Static IR drop at that power, fed from the seven VDD and seven VSS pads:

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - where
     - at the AFE's interface supply pins
   * - VDD
     - 19.0 mV (1.58%)
     - a filler cell at (1977, 1455) um, 450 um north of the AFE's north-west corner
     - 18.4 mV (1.53%)
   * - VSS
     - 11.8 mV (0.98%)
     - a filler cell at (1559, 1746) um
     - 9.9 mV (0.82%)

The limit is 3% of 1.2 V on each rail. The IOVDD and IOVSS rails feed no core cell and were not analysed.

Clocks and the reference input
------------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - notes
   * - ``clk_core``
     - ``clk_core``
     - 140 MHz
     - core clock, and the scan clock at 25 MHz in test mode
   * - ``hclk``
     - ``hclk``
     - 25 MHz
     - host bus clock, asynchronous to clk_core
   * - ``afe_ref``
     - ``afe_ref``
     - 36.864 MHz
     - CMOS reference for the AFE, which makes ``afe_clk`` from it
   * - ``afe_clk``
     - none, inside the chip
     - 36.864 MHz
     - the AFE's sample clock, asynchronous to clk_core

``afe_ref`` enters through the digital input pad ``sg13g2_IOPadIn`` (pin 39, east side), whose core-side
output drives the AFE's reference pin over a 35 um wire on Metal3 and Metal5, kept out of the clock tree. The
board drives it like any other digital input, at IOVDD levels. The constraints give the reference a clock of
27.126 ns at its port in both modes, and the AFE's pin has no timing check, so the path into the AFE is not a
timed endpoint. The AFE makes ``afe_clk`` from it.

Clock latency from the pin to the clock pins of the registers and SRAMs, rising edges, mode func:

.. list-table::
   :header-rows: 1

   * - clock
     - slow corner (ns)
     - typical corner (ns)
     - fast corner (ns)
   * - clk_core
     - 2.159 to 2.743, skew 0.584
     - 1.400 to 1.784, skew 0.384
     - 0.960 to 1.234, skew 0.274
   * - hclk
     - 1.235 to 1.604, skew 0.369
     - 0.796 to 1.019, skew 0.224
     - 0.542 to 0.675, skew 0.133
   * - afe_clk, from the AFE's clock pin
     - up to 1.252
     - up to 0.823
     - up to 0.576

AFE interface
-------------

The AFE's digital pins sit on its north edge (pair 0) and its west edge (pair 1), within 100 um of its
north-west corner, next to each pair's front end. Its analog pins sit on its south and east edges, each facing
its pad, and a 10 um Metal2 or Metal3 strap joins each one to its pad across the 35 um gap. The budgets are
those of the interface specification. Receive data and strobe leave the AFE 11 ns after its clock edge (11.55
ns at the slow corner with the 5% derate) and must reach their capture flops within a bound of 13 ns, because
they cross into clk_core through a synchronizer and carry no hold check. Transmit data, strobe and the static
controls must arrive 13 ns before the afe_clk edge that takes them.

.. list-table:: Worst bit of each group, mode func, slow corner
   :header-rows: 1

   * - pins
     - direction
     - check
     - slack (ns)
   * - ``afe_rx_data_p0``, ``afe_rx_strobe_p0``
     - AFE to core
     - 13 ns bound
     - 0.368, 0.515
   * - ``afe_rx_data_p1``, ``afe_rx_strobe_p1``
     - AFE to core
     - 13 ns bound
     - 0.348, 0.704
   * - ``afe_tx_data_pn``, ``afe_tx_strobe_pn``
     - core to AFE
     - setup, hold
     - 10.585 or more, 1.664 or more
   * - ``afe_pga_gain_pn``, ``afe_en_pn``
     - core to AFE
     - setup, hold
     - 10.515 or more, 1.661 or more
   * - ``afe_ref``
     - pad to AFE
     - none
     - no timed path, by design

The receive data path of pair 1 has the least margin of any AFE pin. The analog team should hold the
AFE's clock-to-output at or below the 11 ns of its timing views, since each 0.1 ns more comes off that 0.348 ns.

Test mode
---------

With ``test_mode`` and ``scan_en`` high the chip shifts its four scan chains of 4776 and 4777 flops from
``hi_data[3:0]`` to ``ho_data[3:0]``, on a 25 MHz scan clock at the ``clk_core`` pin. The test clock muxes put
every flop on that clock and the reset synchronizers are bypassed. The tester uses the host pads with the host
bus budgets, against the scan clock. In normal operation the board holds ``test_mode`` and ``scan_en`` low.

In test mode every pin that the chip drives into the AFE is held at 0: ``afe_en_pn`` low, the PGA code 0, the
transmit word 0 and no transmit strobe. The line therefore stays quiet, and the timing report finds these pins
constant in mode shift. The AFE keeps running ``afe_clk`` and its receive outputs keep changing, which the
flops that take them ignore while they shift. The scan shift simulation on run f19's placed and routed netlists
shifted every chain intact with the AFE pins unchanged.

Keep-out and routing over the AFE
---------------------------------

The core keeps a 30 um placement keep-out along the AFE's west and north edges, which the wires to the AFE's
digital pins cross, and nothing is routed over the AFE, whose abstract blocks every metal layer. The AFE check
found no instance in the keep-out and no net over the AFE on run f19's final layout. The chip's own abstract
blocks every metal layer over the die, so a tool that reads it routes nothing over the chip.

Metal fill keeps out of the AFE and its keep-out, since the AFE has no layout yet. Eleven density windows over
it fail in run f19 (Activ in four 800 um windows, Metal2 in three, Metal1, Metal3, Metal4 and Metal5 in one),
and in each one the rest of the window could not reach the kit's 25% minimum with any fill. Once merged, the
AFE's own layout must reach these densities over its own area for the worst window, (2000, 400 to 2800, 1200)
um, to pass with the keep-out still empty:

.. list-table::
   :header-rows: 1

   * - Activ
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - 18.9%
     - 12.0%
     - 20.5%
     - 9.2%
     - 3.5%
     - 6.8%

At these densities spread evenly over the AFE, each of the other failing windows passes too, since each needs
less of it (Metal2 in (2000, 0 to 2800, 800) um, for example, needs 12.2%). The run record "Release 1.1" has
the table of every window for run f19's layout.

The AFE's LEF gives its pins no antenna areas, so neither the flow nor sign-off judged the wires that reach
the AFE's inputs against the gates behind them. The AFE's layout must protect those gates itself (a diode at
each digital input), or its LEF must state ``ANTENNAGATEAREA`` for each input so that the chip's flow repairs
the wires. A stricter copy of the kit's antenna deck found no marker anywhere else on release 1.2's GDS (run
record "Antennas at the macro and pad edges").

Power-up and reset
------------------

``rst_n`` is asynchronous and active low. It must be held low for at least 80 ns (two hclk periods) while
clk_core, hclk and afe_clk run, because each domain releases it through its own two-flop synchronizer and
afe_clk only runs once the AFE is powered and gets ``afe_ref``. The order is therefore:

1. All supplies come up, in the order that the pad library and the AFE require.
2. ``clk_core``, ``hclk`` and ``afe_ref`` run, with ``test_mode`` and ``scan_en`` low.
3. ``rst_n`` is held low for 80 ns or more, then released.
4. The host configures the pairs over the host bus.

After reset the AFE enable in ``PAIR_CTRL`` is set and reaches ``afe_en_pn`` through its synchronizer, and both
pairs stay idle until the host sets their START bit. The reset's path from the pin to every flop has 15.49 ns of
slack against its bound of 20 ns at the slow corner. No order between VDD, IOVDD and the AFE's analog rails has
been specified or checked in this project.

Host bus at the pins
--------------------

The host bus is system synchronous to ``hclk`` at the pins (cierzo interface, section Host bus timing). The
board model in the constraints is an ``sg13g2_buf_4`` driver on each input and 10 pF on each output.

.. list-table:: Mode func, worst pin over the three corners
   :header-rows: 1

   * - pins
     - budget
     - chip at its pins
   * - ``hi_data[3:0]``, ``hi_valid``, ``hi_start``, setup
     - valid 18 ns after the hclk edge
     - takes data up to 34.686 ns after the edge (``hi_data[2]``, slow)
   * - same pins, hold
     - held 2 ns past the edge
     - needs data held 0.656 ns past the edge (``hi_data[2]``, slow)
   * - ``ho_data[3:0]``, ``ho_valid``, ``ho_start``, ``hi_ready``, latest
     - valid 20 ns after the edge into 10 pF
     - 9.752 ns after the edge (``hi_ready``, slow)
   * - same pins, earliest
     - 0 ns
     - 2.187 ns after the edge (``ho_valid``, fast)
   * - ``irq``, ``led_link[1:0]``
     - 20 ns from their clk_core register to the pin
     - 14.280 ns or more to spare (``led_link[1]``, slow)

In mode shift the same pins run against the scan clock. At the slow corner the chip takes scan data up to
35.622 ns after the edge (``hi_data[2]``) and needs it held 1.690 ns past the edge (``hi_data[2]``, 0.310 ns
inside the 2 ns budget), and the scan outputs are valid 9.449 ns after the edge (``ho_data[1]``). The slow corner
is the worst of the three for each of these.

Views and how to rebuild them
-----------------------------

``make signoff`` builds the layout from a clean checkout and runs the whole sign-off. ``make handoff`` then
writes the views into ``build/handoff`` from the final routed database and sign-off's output, reads each one
back, and fails when one is missing, empty or unreadable. ``make handoff-fault`` shows that the read-back fails
on bad copies. ``make pads`` writes the pad list from the routed database, and ``make check-pads`` holds the
committed list against it. ``make reports`` writes the timing and IR reports into ``build/reports``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - layout with fill and seal ring
     - ``cierzo.gds``
     - the final stage, copied
   * - abstract: die, bond pad pins, obstruction on every layer
     - ``cierzo.lef``
     - the layout tool, from the routed database
   * - netlist, without and with supply pins
     - ``cierzo.v``, ``cierzo_pg.v``
     - the layout tool; fill, corners, pad fillers and bond pads left out
   * - interface timing model, each mode and corner
     - ``lib/cierzo_MODE_CORNER.lib``
     - the timer on the routed design with sign-off's SPEF, one corner a session
   * - parasitics, each extraction corner
     - ``spef/cierzo_CORNER.spef``
     - sign-off's own extraction, as it timed the chip
   * - constraints, each mode
     - ``sdc/cierzo_MODE.sdc``
     - the committed SDC, checked against the copy that sign-off read

The AFE's behavioural model reads the line and far end of each pair from its line package. A testbench sets
the line (channel and echo taps, noise, gain, delay) and the far end (role, sequence, PAM32, clock offset,
carrier, phase lengths, precoder taps and payload) of each pair, and each pair has a far end of its own. Where a
testbench sets nothing the model runs with a silent far end on each pair over the default line: one channel tap
of 1.0, no echo, 1 unit rms of noise and four symbols of delay.

The timing models come from constraints without the board's driving cell, which the integrator's own constraints
give. They leave out path exceptions given with ``-through`` or ``-to``, so they can read tighter than the flat
timing. In mode func this shows at ``hi_data``. The chip's constraints bound the path from ``hi_data`` to the
first flop of each scan chain, whatever its clock, with a ``set_max_delay -to`` those flops' scan pins. The
model drops that bound, so it checks ``hi_data[1]`` to ``hi_data[3]`` against clk_core, the clock of their
chains' first flops, as well as against hclk. The integrator's constraints must treat hclk and clk_core as
asynchronous for those checks. Sign-off's SPEF still names the bond pads that the netlist leaves out, on the
analog nets, and a timer warns of those names when it reads the two together.

Open items
----------

* The density windows over the AFE stay below the kit's minimum until the AFE's layout is merged with the
  densities above.
* No order between VDD, IOVDD and the AFE's analog rails at power-up has been specified or checked here.
* The IOVDD current of the pads and the AFE's own supply currents are not in the power figures.

The chip's own open items, with the runs that show them, are listed once, in the README, section State.
