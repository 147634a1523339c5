ECO 2: defects found at the ports
=================================

Seven defects were found at the chip's pins and registers on releases 1.1 and 1.2. ECO 2 mends six of them in
the RTL and one in the AFE model's line package. Like ECO 1 it is a patch on a copy of the
sources (``eco/port_defects/rtl.patch`` and ``bench.patch``, applied after ECO 1's) and a scripted change on a
copy of ECO 1's routed database, so ``rtl/``, ``constraints/`` and the two earlier levels stay as they are.

Defects and mends
-----------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
   * - a save behind a cold start stored the cleared set; a warm start stopped and started cold restored the
       converged set after the clear
     - ``ec_top`` served a waiting clear before a waiting warm restore before a waiting save, whatever their
       order
     - each half of a word carries a pending source (its own value, the other half or zero), composed in the
       order the requests come and applied by the next pass; a warm start decided during a save counts the
       save as a valid set (``act_fsm``)
   * - a lone STU-C left its tone phase on its own echo; an STU-R held tone present while it sent
     - the tone detector listened on the carrier that the pair itself sent
     - the STU-C sends carrier *c* and detects *c* + 4 (mod 8), the STU-R the reverse (``pair_top``)
   * - payload errors after a restart by START
     - the fine gain climbed over restarts; the echo training's steering never ran; near a transmit strobe,
       consecutive receive symbols took their neighbours' echo estimates (below)
     - every start sets both gains back (``rx_agc``, ``pair_top``); the steering runs at the timing phase's
       step with the phase-0 instant half a symbol after the strobe (``act_fsm``, ``rx_timing``); a symbol
       that starts within 24 cycles of a strobe takes the estimate after the last one (``ec_top``)
   * - a pair's soft reset cleared its hclk side at a moment unrelated to hclk, and ``hi_ready`` moved between
       edges
     - the hclk and clk_core synchronizers took ``soft_active`` on their asynchronous clears
     - both take the soft reset as data and enter reset on their own clock's edges; only ``rst_n`` clears them
       (``clock_reset``, ``cell_reset_sync``)
   * - a cut-short packet that was also of unknown type counted one error
     - one pulse for the nibble, and the crossing counts one a cycle
     - the second error is held and sent a cycle later (``host_rx_packet``)
   * - ``PASS_MONITOR`` read 48 for the echo pass and 64 for the DFE pass
     - it held the larger of the read and write word counts
     - it takes the pass's cycle count at its last write-back: 62, 64 and 67 (``ec_top``, ``eq_dfe_pass``)
   * - the AFE model hung when a testbench set nothing in its line package
     - ``chip_period`` read 0 until ``set_defaults`` ran
     - every package variable starts at its ``set_defaults`` value (``tb/line_pkg.sv``, all levels)

Restarts by START
~~~~~~~~~~~~~~~~~

A cold STU-C on the plan's line, restarted by START after a strobe loss, received 485 of 21,312 payload bits
wrong (noise seed 1). We swept the restart on ECO 2's RTL with a new bench test, ``+test=restart_sweep``: a
first activation and two or four restarts, by strobe loss and START, START alone or soft reset, over far-end
delays, noise seeds, both roles, TC-PAM16 and TC-PAM32, a far end that waits for our data and two lines, with
the payload checked both ways over about 23,000 bits after every activation. Every failure came after a
restart, and three causes stood behind them:

* The fine gain rises in the tone phase and in the silent STU-C echo training, and the timing and equalizer
  phases do not bring it back. Kept from one activation to the next, it began each restart higher (2.38,
  2.61 and 2.75 at the exchange over three activations of one run). On the testbench's line 0 the four
  restarts of one run lost 3, 39, 79 and 144 bits, and none with the gains set back. A soft reset put the gain
  back, which is why restarts by soft reset were clean.
* The STU-C's echo training is meant to steer the receive NCO from the transmit strobe, but the echo phase's
  timing step is zero (it holds the STU-R's loop) and the loop was off while the receiver is idle, so the
  steering never ran. The taps trained on whatever grid the reset or the last activation had left: over the
  sweep's restarts the receive symbol started anywhere from 0 to 97 cycles after the strobe during the echo
  training, and one echo training saw 339 symbols take a neighbour's estimate.
* With the steering on, the far end's delay still brings the phase-0 instant onto a transmit strobe for some
  lines. The timing loop's jitter then moved ``rx_symbol_start`` to either side of the strobe, and consecutive
  symbols took their neighbours' estimates: 277, 191 and 522 such symbols in the timing, equalizer and
  exchange phases of one restart, EQ_MSE 2,859 at the exchange, and the far end's payload lost.

The mends are local. ``rx_agc`` sets the PGA code and the fine gain to their reset values on each cold or warm
start (``ec_clear`` or ``ec_warm``). ``act_fsm`` runs the timing loop in the STU-C echo training at the timing
phase's step, and ``rx_timing``'s target puts the phase-0 instant half a symbol after the strobe (32 to 62
cycles over the echo training, pull-in included), so that the far end's delay moves it less than half a symbol
either way. ``ec_top`` gives a receive symbol that starts within 24 cycles of a strobe the estimate after the
one handed out last, while the queue holds it, and any other symbol its own transmit symbol's estimate. A first
version that followed the order at every symbol passed the sweep but failed the warm starts of the workload and
isolation runs, because the order then depends on where the NCO stood when the start began, and a warm start's
converged set was trained on the other order. Holding the FFE at its reset taps while the receiver is idle was
tried too and made no difference on the sweep, so it is not laid in.

.. list-table:: Restart sweep, 39 runs of one to five activations each and the restart run
   :header-rows: 1

   * - RTL
     - activations with payload errors
     - restart run (``+test=restart +noise_seed=1``)
   * - ECO 2 before the mends (run r11's RTL)
     - 12 of 117, in 7 runs, every one after a restart (3 to 144 bits, twice the payload lost)
     - 485 of 21,312 bits wrong
   * - gains set back at each start alone (with the FFE held at reset)
     - 5 of 117
     - 7,721 bits wrong
   * - the mends
     - 0 of 117, and 0 of 8 more first activations at other far-end delays
     - passes

How the change is laid in
-------------------------

``make eco2`` runs ECO 1's stages on ECO 1's database (run record "ECO 1 on release 1.1's routed database").
ECO 2 needed four things that ECO 1 did not, now part of ``eco/cones.py`` and ``eco/eco.tcl``:

* Registers that synthesis maps under another suffix (``$_DFF_PN0_`` against ``$_DFFE_PN0P_``) keep their old
  name, so that the equivalence checker pairs them (10 registers).
* Registers that the change removes (74, the old pass monitor counters) are stubbed for the checker, taken out
  of the database, and their scan chains closed over them, through the hold buffers that repair left on the
  scan data.
* A pin tied by the change gets a tie cell of its own beside it (64 mask pins of the echo SRAMs), and a new
  net past the fanout limit of 8 gets a buffer for each group of nearby loads.
* The fill that goes back around the new cells also stays clear of the antenna diodes that repair inserts.
* A copied cone stops wherever a gate of the start database already gives the same function, found by
  simulating the database's own netlist from the same random leaf values (``--reuse``), and connects to that
  gate. A match on 22 leaves or fewer must hold on every value of its leaves, and a wider one over nine random
  draws. With one draw 4 of 344 matches were false, and run r12's equivalence check found 42 registers wrong;
  with nine draws one false match was left, wrong in 72 of the 4 million states of its 22 leaves, and run
  r13's check found pair 1's steering error wrong in three bits. Without reuse the restart mends copied the
  steering error's and the fine gain's whole update cones, 2,731 gates, and the ECO stopped at -0.502 ns after
  its repair.
* Every start cell is held: after each detailed placement and after the repair, a start cell that stands
  anywhere else goes back and the new cells are placed again (run r12's layout had three start cells one site
  away, and the layout below put back three after its repair).
* The repair step also runs when a pin of a new cell is over its slew or capacitance limit (run r12's new
  register ``pass_converged_select[1]`` of pair 1 drove 679.8 fF against 600), and then buffers and sizes the
  new cells' nets with ``repair_design``.

ECO 1's DEF is unchanged by these steps (SHA-256 76088127...). The first layouts copied the whole LMS update
cone of 128 write-data registers (2,929 gates), because the clear and warm modes of ``ec_lms`` came from new
decode logic. The mend keeps ``pass_clear`` and ``pass_warm`` as registers of those modes and zeroes the
converged half inside ``ec_lms``, so the change came to 672 cells and 17 flops before the restart mends.

The layout with the restart mends misses setup by 2.782 ns at the ECO stage, worst at a data pin of the new
strobe counter in ``ec_top``, after the placer moved 29 new cells up to 91 um for want of room near pair 0's
canceller; the path was not traced further. The ECO's repair step, on new cells alone, brings it to
+0.150 ns.

.. list-table:: ECO 2's layout change
   :header-rows: 1

   * - item
     - count
   * - changed register and macro pins
     - 438
   * - gates copied, old gate outputs reused, tie cells, new registers, removed registers
     - 1,206, 340, 64, 65, 74
   * - dead cells removed
     - 1,057, among them the clock tree leaf buffer that drove only removed registers
   * - fanout buffers, lockup latches
     - 73, 2
   * - cells added and removed in all, start cells moved (counted from the two DEFs)
     - 1,719, 1,131, 0
   * - nets routed again by the ECO's router
     - 2,508, with no violation left
   * - flow timing after the change
     - setup -2.782 ns at the slow corner, repaired on new cells alone to +0.150 ns; hold +0.056 ns (fast); 3
       start cells put back after the repair

Tests
-----

The bench of ECO 2 keeps twelve runs, the most that sign-off takes, and runs two tests in four of them
(``+then=``), with a chip reset and a fresh line set-up between. Each new check failed on release 1.2's RTL,
and the restart checks on ECO 2's RTL before the restart mends:

.. list-table::
   :header-rows: 1

   * - defect
     - check
     - on release 1.2
   * - pass order
     - ``save_restart +then=pass_order``: SAVE then START, START+WARM then START cleared and set, a warm start
       losing its strobes, words against a model of each half
     - 5 of 150 checks fail (the save ran after the clear, the cold start kept the warm set)
   * - own tone
     - ``handshake +then=tone_echo``: a lone STU-C on the plan's echo, carriers 1 and 6; an STU-R after its far
       end stops
     - 9 fail: the STU-C left its tone phase, the STU-R's tone present stayed set 1,011 us after
   * - soft reset
     - every run: ``hi_ready`` and the outbound pins move only at rising hclk edges;
       ``isolation +then=soft_reset_replies``: 16 soft resets at stepped hclk phases, replies and pair 1's
       payload checked
     - 7 pin moves between edges
   * - packet errors
     - ``packets``: a cut-short read ended by an unknown type counts 2, and 3 with a second unknown type
     - counts 1 and 2
   * - pass monitor
     - ``memory``: an idle pair reads 62; cold runs: the equalizer training reads 67 (``FIGURE pass_cycles``);
       ``workload``: 64
     - 48 and 64
   * - line package
     - ``defaults +then=resets``: the package untouched at time 0, strobes and registers over 80 us
     - with the earlier package the run stops at 0 ns (the symbol period reads 0)
   * - restart by START
     - ``+test=restart +noise_seed=1`` (own check ``eco-restart``); ``+test=restart_sweep`` over the twelve
       cases of ``eco/port_defects/restart_sweep.txt`` (own check ``eco-restart-sweep``); unit benches:
       ``ec_top_tb`` models the handoff rule with the queue's two slots, ``rx_agc_tb`` restarts the gains,
       ``act_pair_tb`` expects the loop on in the STU-C echo training
     - the restart run fails on release 1.2 and on ECO 2 before the mends (485 of 21,312 bits); on ECO 2
       before the mends the sweep cases fail in 4 runs of 12 (5 activations, 3 to 232 bits, once the payload
       lost), and ``ec_top_tb`` and ``act_pair_tb`` fail; ``rx_agc_tb`` fails with the restart ignored
       (``AGC_STATUS`` 7708 after it)

With the mends the restart run and the twelve sweep cases pass on ECO 2's patched RTL (run k1, beside the
own checks on run r14's layout), and the unit benches pass.

The bench's zero-delay runs cannot show a soft reset clearing a read pointer inside an hclk setup window, so
the reply and pointer faults of that defect rest on the structure, which the crossing check and the timing of
the synchronizers now cover.

Not mended and not checked
--------------------------

* A warm restart after a SAVE in data mode (``+restart=warm`` of the restart sweep), with the far end
  precoding with the chip's DFE words read after the stop, loses the payload (EQ_MSE about 1,400) on every RTL
  tried, ECO 2 before the mends included. Its far end was not checked against a warm restart known to work, so
  whether the bench or the chip is at fault is not known; the kind is left out of the sweep's cases.
* A host access to ``ec0`` or ``ec1`` made after a SAVE or START whose pass still waits is served ahead of that
  pass, so the host bus never waits on the transmit strobes; the interface gives that outcome.
* A second SAVE that comes while a save pass runs leaves state 10 when the first pass ends (found by reading,
  not simulated).
* The afe_clk side of a soft reset still enters at once, since it drives only the AFE's pins and a synchronous
  entry would send a transmit strobe at reset.
* The DFE pass holds its SRAM for 67 cycles against the requirements' 64 (pending row); a shorter write-back
  would need a path from the SRAM's 5.6 ns clock-to-data through the update into its write port in one cycle.
