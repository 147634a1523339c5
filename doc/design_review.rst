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

ECO 1 and the bench's time
--------------------------

The plan for ECO 1 and for the bench's time was read against release 1.1 before any of it was built. The
table keeps the five cases that reading found.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - The ECO copies new cones in and sweeps the gates that they leave dead, and fill makes way for new cells.
       Sign-off's frozen placement counts every start cell that is gone, so a [frozen] table that lists only
       the added flops can never pass. Sign-off also cannot read the layout tool's database as the start.
     - high
     - Taken. The start is the release's final DEF. The exceptions list the new flops by pattern and each
       swept cell by name, under one reason, and goals bound cells added, removed and moved and nets rerouted.
       Fill needs no entry, because sign-off counts no fill cell among the changes (run t1 listed the fill
       prefix and failed on a name that matched nothing).
     - sign-off's frozen check and goals on cierzo_eco1 (run g1: 387 cells added, 68 removed, none moved,
       815 nets rerouted, all within the goals)
   * - E2
     - The warm STU-R reads 50.8 rms on phase 1 at 2^-13. At 2^-15, the step field's limit, the loop-steps
       law gives about 28 rms in all, so a 25 rms target needs 2^-16 and a fifth bit, which widens the shifter
       beside the worst path of release 1.1.
     - high
     - Taken. The target is 30 rms and the field stays four bits. The smaller step comes from the warm
       STU-R's own floor measured at two steps, and the ECO stage times every corner and would repair only
       new cells.
     - the extended echo probe (run e3: 26.1 rms), and sign-off's slack group on cierzo_eco1
   * - E3
     - No switch inside 60 ms brings phase 1 within 1 dB of its final figure by 10 ms of data mode, a switch
       after 60 ms is never seen by the probe, and the sequencer's block counter stops in data mode, so it
       cannot time the switch.
     - high
     - Taken. The probe runs to the switch plus five time constants of the smaller step, the cold target is
       phase 1 at 20 ms against release 1.1's 60 ms figure, every target was checked against the formulas
       first, and the sequencer counts data-mode symbols itself, with its reset and retrain stated in the
       interface.
     - the probe's target check (run e3: 25 of 27 met; run f21: 26 of 27, cold_r's pair 1 at 20 ms missed by
       four schedules and open in ``signoff/pending``), the unit benches of the switch, and the ``cold_r`` run's
       check of the switch symbol
   * - E4
     - With the release bars, release 1.1 fails on the density windows over the AFE, and a make that stops
       there never judges ECO 1. The level cierzo_eco1 had no locked limits and no open items of its own, so
       lock and drc would fail.
     - high
     - Taken. ``make signoff`` records each level's verdict and goes on, runs both levels' own checks and ends
       on the worse verdict. The ECO stage reads the flow's own extraction, not sign-off's. The ECO level has
       its locked limits and its own rows in ``signoff/pending``.
     - ``make signoff`` from a clean checkout, with the release bars and without
   * - E5
     - The bench takes about 25 s on an idle machine and 1.4 to 1.6 times that in sign-off, so an idle-machine
       target does not keep sign-off's own figure under 40 s, and each millisecond of cold data mode that the
       ECO's check adds costs about 0.7 s.
     - medium
     - Taken. The target is sign-off's own bench figure in a make signoff at eight jobs, at most 32 s with
       ECO 1's check in, and the speed-up lands in ``tb/``, under the ECO's bench patch.
     - sign-off's bench group in both levels of the release 1.2 runs (run record "Bench run time")
