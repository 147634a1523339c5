ECO 2: defects found at the ports
=================================

Seven defects were found at the chip's pins and registers on releases 1.1 and 1.2. ECO 2 mends five of them
in the RTL, one in the AFE model's line package, and leaves one open. Like ECO 1 it is a patch on a copy of the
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
     - not mended, see below
     -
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
wrong (noise seed 1). Two causes were found over 72 restarts on the RTL, varying far-end phase, noise seed,
role, PAM16 and PAM32, the line and the kind of restart:

* The AGC's fine gain adapts in the tone phase and in the silent STU-C echo training, from 2.0 to about 2.5,
  and the timing and equalizer phases are too short to bring it back. Each restart by START began higher
  than the last (2.37, 2.58, 2.70, 2.77, 2.82 in data mode), until the precoded peaks clipped ``eq_sample``.
  A soft reset put it back to 2.0, which is why restarts by soft reset were clean.
* Far ends about a third of a symbol after the pair's own words leave phase 1 of the echo far from converged
  when the equalizer trains (EQ_MSE 2,325 to 2,912 at the end of training, against 110 to 230). This one is
  read from the figures and not proved, and it also occurs after a chip reset.

Setting the fine gain back to 2.0 as the timing phase starts took the failures from 9 to 2 of 72 restarts, but
the bench's restart run still failed (299 bits), and as an ECO it copies the fine gain's whole update cone,
which missed setup by 1.07 ns before repair and 0.45 ns after. Holding the AGC in the STU-C echo training left
the run failing too (350 bits). Neither is laid in, and the defect stays open with the run as its test
(``make eco2-own-checks``, pending row ``eco2_restart``).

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

ECO 1's DEF is unchanged by these steps (SHA-256 76088127...). The first layouts copied the whole LMS update
cone of 128 write-data registers (2,929 gates), because the clear and warm modes of ``ec_lms`` came from new
decode logic. The mend keeps ``pass_clear`` and ``pass_warm`` as registers of those modes and zeroes the
converged half inside ``ec_lms``, so the change comes to 672 cells and 17 flops.

.. list-table:: ECO 2's layout change
   :header-rows: 1

   * - item
     - count
   * - changed register and macro pins
     - 290
   * - gates copied, tie cells, new registers, removed registers
     - 591, 64, 17, 74
   * - dead cells removed
     - 609, among them the clock tree leaf buffer that drove only removed registers
   * - fanout buffers, lockup latches
     - 28, 2
   * - nets routed again
     - 1,191, with no violation left by the router
   * - flow timing after the change
     - setup -0.152 ns at the slow corner, repaired on new cells alone to +0.163 ns; hold +0.057 ns (fast)

Tests
-----

The bench of ECO 2 keeps twelve runs, the most that sign-off takes, and runs two tests in four of them
(``+then=``), with a chip reset and a fresh line set-up between. Each new check failed on release 1.2's RTL:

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
     - ``+test=restart +noise_seed=1``, outside the sign-off bench
     - fails, and fails on ECO 2 too

The bench's zero-delay runs cannot show a soft reset clearing a read pointer inside an hclk setup window, so
the reply and pointer faults of that defect rest on the structure, which the crossing check and the timing of
the synchronizers now cover.

Not mended and not checked
--------------------------

* Restarts by START (above).
* A host access to ``ec0`` or ``ec1`` made after a SAVE or START whose pass still waits is served ahead of that
  pass, so the host bus never waits on the transmit strobes; the interface gives that outcome.
* A second SAVE that comes while a save pass runs leaves state 10 when the first pass ends (found by reading,
  not simulated).
* The afe_clk side of a soft reset still enters at once, since it drives only the AFE's pins and a synchronous
  entry would send a transmit strobe at reset.
* The DFE pass holds its SRAM for 67 cycles against the requirements' 64 (pending row); a shorter write-back
  would need a path from the SRAM's 5.6 ns clock-to-data through the update into its write port in one cycle.
