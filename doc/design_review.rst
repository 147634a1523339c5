Design review
=============

The plan's design review worked concrete cases through the requirements and the plan and found R1 to R10. A
second reading added five cases (S1 to S5). Every finding below has a test or a run that covers it. The last
column gives the test and its result on the frozen RTL with the bench of commit ff37a70.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The timing loop ran 17 to 19 cycles: an afe_clk capture register added 3.8 clk_core cycles before the
       toggle crossing and the 11 planned stages.
     - high
     - No afe_clk register on the receive side. The strobe is synchronized straight into clk_core and the held
       sample is captured on the detected edge. The echo estimate is added in the Farrow sum and the fine AGC
       gain sits outside the loop. Budget about 13.5 cycles.
     - receive front-end unit bench ``tb/rx_loop_tb.sv``, sweeping the crossing phase in 0.5 ns steps and
       asserting at most 16 cycles (``make loop``, 15 cycles)
   * - R2
     - A full FIFO of one pair held ``hi_ready`` low and starved the other pair and the configuration path; a
       soft reset that cleared only one side of a Gray FIFO left it with stale pointers.
     - high
     - Per-pair payload FIFOs and a separate configuration FIFO; the hclk side decodes headers and discards
       payload for a pair in reset or out of data mode; accesses to a pair in reset complete at once with status
       1; the soft reset clears both sides of the pair's FIFOs; a strobe watchdog takes a pair out of data mode.
     - bench runs ``resets``, from reset and from a random start state, and ``isolation`` (all pass)
   * - R3
     - With both ends taking transmit timing from their receivers nothing held the symbol rate.
     - high
     - Host-set role: STU-C transmits on its own symbol counter, STU-R locks to its receive timing and trains
       echo last.
     - bench runs ``cold_c`` and ``cold_r`` with 50 ppm offset (both pass: data mode reached, payload bit-exact
       both ways)
   * - R4
     - No G.994.1 tone source, so two cierzo ends never start.
     - high
     - Tone and DPSK generator in the transmit path, DPSK recovery in the tone detector, message bits through
       host registers.
     - bench run ``handshake`` (pass, with the tone flag's release and the DPSK bits after plain carrier)
   * - R5
     - No descrambler and no modulo fold, so payload and data-mode decisions were wrong.
     - medium
     - Self-synchronizing descrambler after the trellis decoder and a modulo-2M fold ahead of the slicer.
     - bench run ``workload`` (pass: bit-exact both ways, 5714 kbit/s on the slower pair)
   * - R6
     - Write-backs land D cycles after their reads, so host accesses granted right after the reads overlapped
       the pass's write-back tail.
     - high
     - The pass holds both ports until its last write-back; the SRAM wrapper asserts that the two ports never
       address one word in one cycle.
     - bench run ``memory`` (pass), the wrapper assertion in every run, ``FIGURE pass_cycles 64``
   * - R7
     - In shift mode the AFE-bound registers carried scan data to the line drivers.
     - medium
     - Every AFE-bound output is forced to its reset value in test mode; the shift constraints set case analysis
       on ``test_mode``.
     - sign-off timing and crossings in mode ``shift``; the scan shift simulation (``make scan-sim scan-sim-final``, on the placed and the routed netlists, pass: AFE pins constant over every shift)
   * - R8
     - A warm restart after a torn save pass, or after power-up, copied a mixed or random set.
     - medium
     - A converged-valid flag in flops, cleared by both resets and by the start of a save pass and set by its
       last write-back; every cold start runs a clear pass first.
     - bench run ``save_restart`` (pass: 31 of 48 soft resets land inside a save pass, and the warm request
       runs cold); the four-state reset simulation (``make reset-sim``, pass)
   * - R9
     - The sign-off tool's utilization counts the AFE and reads about 6 points above the plan's 53%.
     - medium
     - Not taken: the plan's figure is the density of the digital L, which the placer sees. Both figures are
       reported.
     - ``scripts/check_floorplan.py`` on the placed design (run f9: 53.1% by the plan, 56.3% over the whole core)
   * - R10
     - ECHO_TAPS barely moves the cell count (about 24 cells a tap).
     - low
     - The plan says so, and uses ECHO_TAPS within 48 to 64 only to come nearest the planned size.
     - first-synthesis run record (273 cells for 16 taps)
   * - S1
     - Echo and precoder passes followed receive strobes while STU-C transmits on its own counter, so some
       transmit symbols got two passes and others none, and the history shifted under a running pass.
     - high
     - Echo and precoder passes start from the transmit strobe, which also shifts the history. Echo estimates
       are queued by transmit symbol number for the interpolator and each residual returns with its number.
     - echo canceller unit bench (receive strobes 91 to 137 cycles apart against transmit strobes of 90 and 98); bench run ``workload``
   * - S2
     - The STU-R transmit strobe inherited the 91 and 137 cycle spacing of the receive NCO.
     - high
     - The transmit strobe is scheduled from the NCO's fractional phase, converted to clk_core cycles, so
       strobes are evenly spaced to within one cycle.
     - transmit unit bench (500 locked strobes 97 to 99 cycles apart with the far end 100 ppm off); bench run ``cold_r`` (pass)
   * - S3
     - During STU-C echo training nothing steered the receive NCO, so with 50 ppm offset the sampling phase
       slipped against the transmitted symbols.
     - medium
     - Until far-end timing acquisition starts, the receive NCO is steered from the phase of the transmit symbol
       counter.
     - receive loop bench (boundary within 1.3 cycles of a fixed point while steered); bench run ``cold_c`` (pass)
   * - S4
     - Payload taken with ``hi_ready`` high was discarded when a data-mode pair's FIFO was full.
     - medium
     - ``hi_ready`` is held low while a data-mode pair's transmit FIFO is full; payload is discarded only for a
       pair in reset or out of data mode.
     - host unit bench (300 nibbles with the host held off, none lost); bench run ``workload`` (host paced by ``hi_ready``)
   * - S5
     - A cold start never cleared the DFE taps, so training began from random SRAM contents.
     - medium
     - Every cold start writes zero to both halves of ``dfe`` words 0 to 63 before equalizer training, and the
       DFE sum is held at zero until that is done.
     - equalizer unit bench (the clear pass zeroes words 0 to 63); bench run ``cold_c`` from random start state (pass)

Changes after the first full pass
---------------------------------

The changes that followed the first full pass (the reference on a digital input pad, 48 echo taps, the planned
size corrected to about 100,000 cells, ports at or below Metal5, density over the AFE and the arbiter arm
removed) were read against the design at run f12. The table keeps what that reading found.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - Dropping the top-layer limit because the bond pads lie on TopMetal2 would hide the rule that signals stay
       on Metal1 to Metal5 instead of meeting it.
     - high
     - Taken. The limit stays at Metal5. Each port is drawn on its pad cell's pad pin at Metal5 or below, and the
       analog nets lose their TopMetal2 pieces, so no signal wire or port lies above Metal5.
     - sign-off's routing check (top layer, opens, shorts) and LVS on the final layout (run f16: 0 nets above
       Metal5, LVS clean)
   * - C2
     - At 64 taps the design would lie nearer a corrected size of 100,000 cells than at 48.
     - medium
     - Not taken. The sizing rule compares the tap count with the requirements' 34,000 cells at the first
       synthesis, which 48 taps come nearest, and only what is still off corrects the planned size.
     - every bench run at 48 taps (run f16: 12 of 12, on both netlists too), and the line model's echo tail
       against the 45-symbol reach in the echo span record
   * - C3
     - A ceiling of 200,000 cells does not guard the outline.
     - medium
     - Not taken. The die-area goal and the utilization check guard the outline, and the planned size is
       corrected rather than listed as a miss.
     - sign-off's size check and die-area goal, and the floorplan check's utilization (run f16: 9,235,521 um2,
       54.1%)
   * - C4
     - Not every density window over the AFE is out of reach: Metal1, Metal2 and Activ fail in more windows than
       the AFE's share explains.
     - medium
     - Taken. Each failing window is worked out layer by layer, and the windows that fill can reach are filled.
     - the per-window table in the density record, and sign-off's drc (run f16: 11 windows, each out of reach)
