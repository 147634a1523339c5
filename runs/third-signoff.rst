Third whole sign-off: the cold start fix laid out
=================================================

Run f11 is the layout of commit d693e94 (scrambled exchange frames, the equalizer's guard in the exchange, the
step register reset values and the AGC interval fix; the plan's table of changes after freeze lists them) on
the frozen outline, from synthesis to the merged GDS with ``make final THREADS=8`` (6 min on a build folder
that started empty), and its whole sign-off at four jobs from commit 5d1d6c2, which changes only documents
and the pending list (103 min). Runs m1 to m4 are sign-off's mutants check alone (``--only mutants``, four
jobs, 16 to 20 min each) on the bench as it grew after that.

Flow
----

.. list-table::
   :header-rows: 1

   * - figure
     - f10 (744d2c5)
     - f11 (d693e94)
   * - synthesized cells (sign-off's count, buffers and ties aside)
     - 103,468 (99,228)
     - 104,037 (99,727)
   * - registers
     - 18,816
     - 18,874
   * - flow's worst setup slack after placement repair, after routing
     -
     - +0.17 ns, +0.25 ns
   * - sign-off setup / hold slack
     - +0.535 / +0.061 ns
     - +0.060 / +0.053 ns
   * - wire length (sign-off)
     - 5.58 m
     - 6.31 m
   * - router markers
     - 0
     - 0

The sign-off's worst setup path of run f11 runs inside pair 1's echo canceller, from its pass step register to
an LMS write-back flop; the flow's own timing gave that corner +0.25 ns. The gap between the flow's and the
sign-off's slack was not analysed, as for run f9 before. The global route ended with 1182 gcell edges 2536
tracks above the adjusted capacity, all with free tracks left, and detailed routing ended with no marker; the
wire length grew by 13 % over run f10, which was not analysed either.

Sign-off of run f11
-------------------

Verdict SIGNOFF OPEN: 23 groups pass, among them bench (11 of 11 runs), coverage (99.2 % of lines and 99.1 %
of branches), slack in both modes at all three corners, clocks, crossings, equivalence, LVS, parasitics,
electrical, antenna, structure and goals (``bench_pass_cycles`` 64, ``bench_payload_kbps`` 5714). Open, each
under its pending row:

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - gatesim, power, ir
     - the sign-off's model of ``sg13g2_IOPadAnalog`` (``assign pad = pad``, unchanged in signoff 1.6d) leaves the
       AFE without its reference clock, so every run that starts a pair fails on both netlists (PAIR_STATUS
       0641, receive strobe lost)
   * - drc
     - the same 13 density windows over the AFE black box as in run f10 (Activ 4, Metal1 3, Metal2 3, Metal3 to
       Metal5 1 each); every global density passes
   * - routing
     - top_layer only: the 37 signal ports on their TopMetal2 bond pads
   * - mutants
     - 20 of 30 over all modules and 15 of 20 in control logic, on the bench at the run's start; the run shared
       the machine with runs m2 to m4 while they edited the bench, so this figure is not used

``runs/signoff.csv`` holds this run's figures (``--record``).

Mutants
-------

.. list-table::
   :header-rows: 1

   * - run
     - bench at
     - all modules (26 of 30 needed)
     - control logic (14 of 20 needed)
   * - m1
     - d693e94
     - 21
     - 15
   * - m2
     - 44458d7 (both pairs in the cold runs, AGC range on both pairs, period 200)
     - 25
     - 15
   * - m3
     - 6bf2698 (the handshake run on pair 1 too)
     - 25 (one mutant proved equivalent in m2 stayed undecided)
     - 16
   * - m4
     - 13a01f4 (the equalizer lock read eight times)
     - 27
     - 16
   * - m5
     - 627d2e9, the final bench (``--only lock,design,bench,coverage,mutants``)
     - 26 (mutant 20, proved equivalent in m2 and m4, stayed undecided again)
     - 16

The survivors of m1 lay mostly in pair 1, which no run had started cold, sent tones with or stepped the AGC
of; each bench change above answers some of them. Run m5 on the final bench also gives coverage of 99.2 % of
lines and 99.1 % of branches and 22.9 s of RTL simulation for the eleven runs. Survivors of runs m4 and m5 and
why they stand:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test catches it
   * - 0
     - bit 7 of pair 1's NCO phase sum inverted
     - a flip of 2^-17 sample on each step, which the timing loop takes up; no output moves by a measurable
       amount
   * - 8
     - bit 4 of pair 1's tone detector window (real part) stuck at 1
     - an offset of 16 in an 18-bit sum; pair 1's DPSK bits and tone flag stay right in the handshake run
   * - 17
     - pair 0's training decision valid flag not reset
     - it feeds only the exchange's descrambler history, which the far end's training refills; not shown to
       be unobservable
   * - 20
     - pair 1 host read data taken from the DFE SRAM whatever the SRAM
     - proved to change no output in runs m2 and m4; the proof did not finish within its minute in m3 and m5,
       which shared the machine with other runs
   * - 90
     - pair 1 sequencer waiting flag stuck at 0 in the memory arbiter
     - not traced; likely that no run has the exchange's SRAM read meet a host access and a pass on pair 1
   * - 95
     - interpolator sum register enable of pair 0 stuck at 1
     - not traced
   * - 101
     - pair 0 echo canceller host access start inverted
     - not traced; likely that no run places a host access to the echo SRAM on the cycle that would show it
   * - 102
     - pair 0 transmit word loaded on every cycle but the strobe's
     - the word is stable from its preparation to the strobe, so the AFE takes the same value

The reasons for 0, 17 and 102 come from reading the RTL, not from a proof; 8, 90, 95 and 101 were not traced
further. Both bars pass, the one over all modules by a single mutant in run m5, and these survivors stand as
listed weaknesses. The CI dry run of 627d2e9 judged mutants at eight jobs in 571 s and passed.

Own checks on run f11
---------------------

``make own-checks THREADS=4`` on the final layout, then ``make clock-report check-afe`` for the two checks that
the first call did not reach:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence check of the placed netlist against the RTL (``make equiv``)
     - equivalent (63 s, scan_en and test_mode held at 0)
   * - scan shift, placed and routed netlists
     - pass (16 s and 33 s)
   * - four-state reset simulation
     - pass
   * - IR drop at the AFE's supply pins
     - fails: no voltage file, since the sign-off's ir group did not run (see its pending row)
   * - clock report
     - clk_core registers 1.082 to 4.593 ns, mean 4.364 ns; the six SRAMs' clock pins within +0.022 to +0.121 ns
       of that mean
   * - AFE checks on the final DEF
     - pass: no instance in the keep-out, no net over the AFE, 16 analog pins checked

Run f12: whole sign-off of the final commit
-------------------------------------------

The same layout as run f11 (no RTL, constraint or flow file changed), through the whole sign-off again at four
jobs from commit 9932996, with the final bench, alone on the machine: 97 min. Verdict SIGNOFF OPEN, 24 groups
pass: all that passed in run f11, and mutants (27 of 30 over all modules, with two survivors proved
equivalent, and 16 of 20 in control logic). Coverage 99.2 % of lines and 99.1 % of branches, 21.1 s of RTL
simulation for the eleven runs. Slack, size, DRC, routing and the tool's analog pad fault on gatesim, power and
ir are as in run f11. ``--record`` wrote the same figures to ``runs/signoff.csv`` as run f11 did.
