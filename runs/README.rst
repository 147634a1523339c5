Runs
====

One line a run that decided something. Figures are from the slow corner unless a column says otherwise. Each run
has a short record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - s1
     - 837478b
     - synthesis
     - (estimate) -0.002
     -
     -
     -
     -
     - 3,459,518 (all instances)
     - first-synthesis
   * - p1
     - 9471b37
     - placement
     - -21.09
     - -2664
     -
     -
     -
     -
     - trial-placement
   * - p4
     - 17d6b20
     - placement with repair
     - -0.57
     - -15.5
     - -0.16
     -
     -
     -
     - trial-placement
   * - b3
     - 
     - bench, 11 runs
     -
     -
     -
     -
     -
     -
     - receive-bringup
   * - ci
     - 942fa97
     - placement with repair
     - -1.25
     - -62.4
     - 0.00
     -
     -
     -
     - README
   * - f2
     - 9b138fc
     - GDS (dirty route), whole sign-off
     - -8.44
     - -969
     - -0.84
     - 9% of the die
     - 15,644
     - 3,488,655 (all instances)
     - first-signoff
   * - a2
     - 54dd89f
     - GDS, routing, parasitics, electrical, structure and LVS
     -
     -
     -
     -
     - 0
     -
     - analog-nets
   * - f7
     - 739126c
     - GDS, whole sign-off
     - +0.066
     - 0
     - +0.043
     - 0
     - 14 (density windows over the AFE)
     - 2,088,427 (cells)
     - second-signoff
   * - f8
     - 679498c
     - GDS, layout groups of sign-off
     - +0.409
     - 0
     - +0.050
     - 0
     - not run
     -
     - second-signoff
   * - f9
     - ab9d0d8
     - GDS, whole sign-off, frozen RTL
     - +0.005
     - 0
     - +0.086
     - 0
     - 12 (density windows over the AFE)
     - 2,107,992 (cells)
     - second-signoff
   * - f10
     - 744d2c5
     - GDS, whole sign-off, frozen RTL with the AGC clamp, frozen outline
     - +0.535
     - 0
     - +0.061
     - 0
     - 13 (density windows over the AFE)
     - 2,117,144 (cells)
     - second-signoff
   * - f11
     - d693e94
     - GDS, whole sign-off (run from 5d1d6c2), cold start fix
     - +0.060
     - 0
     - +0.053
     - 0
     - 13 (density windows over the AFE)
     - 2,128,536 (cells)
     - third-signoff
   * - f12
     - 9932996
     - whole sign-off of the f11 layout with the final bench
     - +0.060
     - 0
     - +0.053
     - 0
     - 13 (density windows over the AFE)
     - 2,128,536 (cells)
     - third-signoff
   * - t1
     - ff310d9
     - GDS, sign-off slack group, corner RC factors in the flow
     - +0.330
     - 0
     - +0.024 (fast corner read an edited SDC)
     -
     - 0 router markers
     - 3,147,645 (flow's design area)
     - timing-closure
   * - t2
     - 380beeb
     - GDS, flow only, scan input bound on the chain heads
     - (flow) +0.327
     - 0
     - (flow) +0.059
     -
     - 0 router markers
     - 3,129,309 (flow's design area)
     - timing-closure
   * - t3
     - 44c373c
     - GDS, flow only, hclk to afe_clk bound restored
     - (flow) +0.532
     - 0
     - (flow) +0.046
     -
     - 0 router markers
     - 3,140,462 (flow's design area)
     - timing-closure
   * - t4
     - 66e782d
     - GDS, sign-off slack, exceptions and constrained groups
     - +0.340
     - 0
     - +0.062 (fast)
     -
     - 0 router markers
     - 3,125,225 (flow's design area)
     - timing-closure
   * - s3
     - 7e80106
     - synthesis, 48 taps
     - (estimate) -1.32
     -
     -
     -
     -
     - 3,640,646 (all instances)
     - echo-span
   * - b4
     - bf28101
     - bench, 11 runs, 48 taps
     -
     -
     -
     -
     -
     -
     - echo-span
   * - d1
     - e41f0bb
     - finishing step (seal ring, fill) on the f11 layout, density deck, fill rules and sign-off drc
     -
     -
     -
     -
     - 11 (density windows over the AFE)
     -
     - density
   * - f13
     - ddcace9
     - GDS, nine sign-off groups, reference pad and ports on Metal5
     - -0.168
     - -0.452
     - +0.065
     -
     - not run
     -
     - reference-pad-and-ports
   * - f14
     - c623942
     - GDS, sign-off slack, electrical, clocks and constrained groups
     - +0.408
     - 0
     - +0.059 (fast)
     -
     - 0 router markers
     -
     - closure-signoff
   * - f15
     - 2ffa13e
     - GDS with hold repair on the routed layout, whole sign-off (OPEN, drc only), own checks up to the clock report
     - +0.440
     - 0
     - +0.068 (fast)
     -
     - 11 (density windows over the AFE)
     - 2,168,226 (cell area)
     - closure-signoff
   * - f16
     - 16284d1
     - make signoff from a clean checkout: GDS, whole sign-off (OPEN, drc only), every own check passes
     - +0.440
     - 0
     - +0.068 (fast)
     -
     - 11 (density windows over the AFE)
     - 2,168,226 (cell area)
     - closure-signoff
   * - r1
     - f7addea
     - release run of sign-off on a fresh clone's GDS (FAIL, drc alone: the density windows over the AFE)
     - +0.440
     - 0
     - +0.068 (fast)
     -
     - 11 (density windows over the AFE)
     - 2,168,226 (cell area)
     - release
   * - f17
     - f7addea
     - make signoff in r1's clone: whole sign-off (OPEN, drc only), every own check passes; hand-off views
     - +0.440
     - 0
     - +0.068 (fast)
     -
     - 11 (density windows over the AFE)
     - 2,168,226 (cell area)
     - release, handoff
   * - r2
     - fa10abc
     - release 1.0: make signoff with the release bars from a clean checkout, then the own checks
     - +0.440
     - 0
     - +0.068 (fast)
     -
     - 11 (density windows over the AFE)
     - 2,168,226 (cell area)
     - release
   * - f18
     - fa10abc
     - make signoff in r2's clone: whole sign-off (OPEN, drc only), every own check passes
     - +0.440
     - 0
     - +0.068 (fast)
     -
     - 11 (density windows over the AFE)
     - 2,168,226 (cell area)
     - release
   * - m8
     - 834a73d
     - sign-off's lock, design, bench, coverage and mutants checks on the tone detector fix: all pass, 27 of 30
       and 16 of 20 mutants
     -
     -
     -
     -
     -
     -
     - tests-survivors
   * - f19
     - 76d87ab
     - make signoff with the tone detector fix, laid out again: whole sign-off (OPEN, drc only), figures
       recorded; own checks pass but the stale pad list
     - +0.187
     - 0
     - +0.064 (fast)
     -
     - 11 (density windows over the AFE)
     - 2,169,046 (cell area)
     - release-1.1
   * - r3
     - 8e42e75
     - release 1.1: make signoff with the release bars from a clean checkout (FAIL, drc alone), then the own
       checks, all pass; hand-off views
     - +0.187
     - 0
     - +0.064 (fast)
     -
     - 11 (density windows over the AFE)
     - 2,169,046 (cell area)
     - release-1.1
   * - f20
     - 8e42e75
     - make signoff in r3's clone: whole sign-off (OPEN, drc only), every own check passes
     - +0.187
     - 0
     - +0.064 (fast)
     -
     - 11 (density windows over the AFE)
     - 2,169,046 (cell area)
     - release-1.1
   * - b5
     - db4b2fe
     - bench, 12 runs with sign-off's lock, design, coverage and mutants checks: simulated time 36.3 to 32.9 ms,
       coverage and mutants as at release 1.1
     -
     -
     -
     -
     -
     -
     - bench-time
   * - e1
     - 8d818ac
     - echo probe of release 1.1 (make echo-probe at 60 ms, cold runs at 20 ms too): warm STU-R phase 1 50.8 rms,
       cold phase 1 27.4 to 42.6 rms at 60 ms
     -
     -
     -
     -
     -
     -
     - eco1-echo-step
   * - e2
     - 8d818ac
     - echo probe, workload run at 60 ms on a copy of release 1.1 with phase 1 at the echo step plus 5 in data
       mode: warm STU-R phase 1 29.5 rms, the second step of the plan's fit
     -
     -
     -
     -
     -
     -
     - eco1-echo-step
   * - e4
     - a1349a5
     - echo probe, cold runs at 20 ms on copies of the ECO 1 patch with other schedules (switch at 8,192 and
       16,383, and 2^-11 to 6,144): none meets cold_r's STU-C target
     -
     -
     -
     -
     -
     -
     - eco1-echo-step
   * - b6
     - b799a3b
     - ECO 1 patched copy: sign-off's lock, design and bench checks, 12 of 12 runs, with the cold_r switch check
     -
     -
     -
     -
     -
     -
     - eco1-echo-step
   * - e3
     - 2c172f6
     - make eco-echo-probe, release 1.1 and ECO 1 at 20, 60 and 103 ms: 25 of 27 targets met, warm STU-R 26.1 rms,
       the pair-1 roles miss the 20 ms point
     -
     -
     -
     -
     -
     -
     - eco1-echo-step
   * - m9
     - b799a3b
     - ECO 1 patched copy: sign-off's lock, design, bench, coverage and mutants checks: all pass, 99.37% of lines,
       27 of 30 and 16 of 20 mutants, none drawn in the changed code
     -
     -
     -
     -
     -
     -
     - eco1-echo-step
   * - m10
     - a10864a
     - ECO 1 patched copy with the tests for three hand mutants: sign-off's lock, design, bench, coverage and mutants
       checks: all pass, as m9, with the same survivors
     -
     -
     -
     -
     -
     -
     - eco1-echo-step
   * - t1
     - b55cc6e
     - ECO layout of a test patch on release 1.1's database, sign-off's frozen and equivalence checks: cones found
       by simulation missed 3 changed registers
     - +0.203
     - 0
     - +0.058 (fast)
     -
     - 0 markers
     -
     - eco1-build
   * - t2
     - b55cc6e
     - the same with cones from the equivalence checker: equivalence, antenna and routing pass
     - +0.203
     - 0
     - +0.058 (fast)
     -
     - 0 markers
     -
     - eco1-build
   * - t3
     - b55cc6e
     - ECO 1 laid out, whole sign-off of cierzo_eco1 (stopped after routing): parasitics and fanout fail, the
       rest passes
     - +0.204
     - 0
     - +0.058 (fast)
     -
     - 0 markers
     -
     - eco1-build
   * - g1
     - 78d920c
     - ECO 1 laid out with escaped names and fanout-aware joins: equivalence, frozen, electrical, parasitics
       and the ECO's goals pass (387 cells added, 68 removed, 0 moved, 815 nets rerouted)
     - +0.204 (ECO stage)
     - 0
     - +0.058 (fast, ECO stage)
     -
     - 0 markers
     -
     - eco1-build
   * - f21
     - 9cda218
     - make signoff --record from a clean checkout: cierzo SIGNOFF OPEN (drc only), own checks pass; the ECO
       level's sign-off killed for memory when a second run started beside it
     - +0.187
     - 0
     - +0.064 (fast)
     -
     - 11 (density windows over the AFE)
     - 2,169,046 (cell area)
     - release-1.2
   * - f21
     - f8a4d79
     - the ECO level again in the same clone: cierzo_eco1 SIGNOFF OPEN (drc only), frozen and goals pass, own
       checks pass, figures recorded
     - +0.187
     - 0
     - +0.064 (fast)
     -
     - 11 (density windows over the AFE)
     - 2,173,375 (cell area)
     - release-1.2
   * - r4
     - f8a4d79, 621b09a from its ECO level
     - make signoff --release in f21's clone: cierzo SIGNOFF FAIL on drc alone (29 pass, record 17 of 17), own
       checks pass; ECO level unfinished at this record
     - +0.187
     - 0
     - +0.064 (fast)
     -
     - 11 (density windows over the AFE)
     - 2,169,046 (cell area)
     - release-1.2
   * - r5
     - 75f8f1a
     - the ECO level with the release bars in f21's clone (make held to 12 cores): cierzo_eco1 SIGNOFF FAIL on
       drc alone (30 pass, frozen, goals and record 17 of 17 among them), own checks pass, bench 59.4 s
     - +0.187
     - 0
     - +0.064 (fast)
     -
     - 11 (density windows over the AFE)
     - 2,173,375 (cell area)
     - release-1.2
   * - b7
     - 75f8f1a
     - both benches' twelve runs one at a time on a quiet core, sign-off's build: release 1.1 24.7 s, ECO 1
       31.6 s (fastest pass of each run); profile of ECO 1's cold_r
     -
     -
     -
     -
     -
     -
     - bench-time
   * - h12
     - 75f8f1a
     - make handoff-fault on f21's hand-off views of the ECO level: each of the seven bad inputs fails its check
     -
     -
     -
     -
     -
     -
     - release-1.2
   * - r6
     - 75f8f1a
     - make signoff --record from a clean checkout, alone on the machine: cierzo SIGNOFF OPEN (drc only, 28
       pass), own checks pass; bench 37.7 s
     - +0.187
     - 0
     - +0.064 (fast)
     -
     - 11 (density windows over the AFE)
     - 2,169,046 (cell area)
     - release-1.2
   * - r6
     - 75f8f1a
     - the same run's ECO level: cierzo_eco1 SIGNOFF OPEN (drc only, 29 pass, frozen and goals among them),
       own checks pass with 26 of 27 echo targets and one listed; bench 35.6 s; exit 0 in 2 h 5 min
     - +0.187
     - 0
     - +0.064 (fast)
     -
     - 11 (density windows over the AFE)
     - 2,173,375 (cell area)
     - release-1.2
   * - b8
     - 227bf1f
     - both benches' twelve runs under cachegrind, before and after the bench's waits became one event
       control: ECO 1 205.7 to 181.0 billion instructions (-12.0%), release 1.1 145.4 to 144.0 (-0.9%); same
       logs in every run
     -
     -
     -
     -
     -
     -
     - bench-time
   * - r7
     - 227bf1f
     - make signoff --record from a clean checkout, alone on the machine: cierzo SIGNOFF OPEN (drc only, 28
       pass), own checks pass; bench 35.6 s
     - +0.187
     - 0
     - +0.064 (fast)
     -
     - 11 (density windows over the AFE)
     - 2,169,046 (cell area)
     - release-1.2
   * - r7
     - 227bf1f
     - the same run's ECO level: cierzo_eco1 SIGNOFF OPEN (drc only, 29 pass, frozen and goals among them),
       own checks pass with 26 of 27 echo targets and one listed; bench 39.6 s; exit 0 in 2 h 41 min
     - +0.187
     - 0
     - +0.064 (fast)
     -
     - 11 (density windows over the AFE)
     - 2,173,375 (cell area)
     - release-1.2
   * - a1
     - 227bf1f
     - a stricter copy of the kit's antenna deck (a diode counts only once the layers checked join it) on
       release 1.2's GDS from r7: no marker in any category, 40 minutes
     -
     -
     -
     -
     - 0 (antenna)
     -
     - antenna-strict
   * - r8
     - 227bf1f
     - the ECO level with the release bars in r7's clone: cierzo_eco1 SIGNOFF FAIL on drc alone (30 pass,
       frozen, goals and record 17 of 17 among them), own checks pass, bench 47 s beside the CI dry run and a1
     - +0.187
     - 0
     - +0.064 (fast)
     -
     - 11 (density windows over the AFE)
     - 2,173,375 (cell area)
     - release-1.2
   * - r9
     - 9e2e13b
     - make signoff --record from a clean checkout, beside ECO 2's development: cierzo SIGNOFF OPEN (drc only,
       28 pass), own checks pass; bench 27.1 s
     - +0.187
     - 0
     - +0.064 (fast)
     -
     - 11 (density windows over the AFE)
     - 2,169,046 (cell area)
     - release-1.3
   * - r9
     - 9e2e13b
     - the same run's ECO 1 level: cierzo_eco1 SIGNOFF OPEN (drc only, 29 pass), own checks pass with 26 of 27
       echo targets and one listed; bench 33.5 s; exit 0 in 2 h 51 min; ECO 1's DEF equal to r7's
     - +0.187
     - 0
     - +0.064 (fast)
     -
     - 11 (density windows over the AFE)
     - 2,173,375 (cell area)
     - release-1.3
   * - g1 to g13
     - ee6c0b8's parents
     - ECO 2's layouts on ECO 1's database while the patch and the ECO stages took shape: removed and renamed
       registers, the LMS update cone copied whole (2,929 gates, routing oscillating at 40 to 80 violations),
       the fine gain's update cone (setup -1.07 ns, -0.45 ns after repair, dropped), antenna diodes under
       restored fill, lockup latch names and clock nets; g13 is the layout of ee6c0b8
     - +0.163 (flow estimate)
     -
     - +0.057 (fast)
     -
     - 0
     -
     - eco2-port-defects
   * - r10
     - ee6c0b8
     - ECO 2's level from a clean checkout, make signoff-level --record beside the CI dry run: stopped after 16
       passing groups when clocks failed on a lockup latch's clock slew (153.06 ps against 150)
     -
     -
     -
     -
     -
     -
     - release-1.3
   * - r11
     - 2587caf
     - r10's clone: cierzo_eco2 SIGNOFF OPEN (28 pass; drc on the 11 windows, goals on the DFE pass's 67
       cycles); own checks (again at 2dae06b after the pad list) fail on two echo targets, restart open as
       listed, the rest pass; bench 35.5 s
     - +0.153
     - 0
     - +0.061 (fast)
     -
     - 11 (density windows over the AFE)
     - 2,170,452 (cell area)
     - release-1.3
   * - w1 to w12
     - a49c6d2's ECO 2 RTL
     - restart sweeps on the simulator (+test=restart_sweep and the restart run, up to 13 at a time) over ECO
       2's RTL and eight variants: 12 of 117 activations with payload errors on ECO 2, 5 with the gains set
       back alone, 0 of 125 with the three mends, which a variant that followed the estimate order at every
       symbol also reached while failing the warm workload and isolation runs
     -
     -
     -
     -
     -
     -
     - eco2-port-defects
   * - g14 to g20
     - 5736009, 6f6210b's parents
     - ECO 2's layouts with the restart mends in the development build: --reuse on the synthesized netlist's
       gate names (layout error, no pin Y), on the database's netlist with one draw (1,187 gates copied),
       held start cells put back, new cells' capacitance repaired, nine draws (1,204); without --reuse 2,731
       gates and -0.502 ns after the repair (the ECO stops on FLW-0208)
     - +0.168 (flow estimate)
     -
     - +0.058 (fast)
     -
     - 0
     -
     - eco2-port-defects
   * - r12
     - 5736009
     - r10's clone: make laid ECO 1 (r7's DEF again) and ECO 2, then make signoff-level --record; stopped
       after 21 groups, of which frozen (three start cells a site away), electrical (679.8 fF on a new
       register's output against 600) and equiv (42 registers, from false --reuse matches) failed
     - +0.172 (flow estimate)
     -
     - +0.055 (fast)
     -
     -
     -
     - release-1.3
   * - r13
     - 6f6210b
     - r10's clone: make laid ECO 1 (r7's DEF again) and ECO 2, then make signoff-level --record; stopped after
       25 groups, frozen and electrical among the passes, when equiv failed on three bits of pair 1's steering
       error
     - +0.168 (flow estimate)
     -
     - +0.058 (fast)
     -
     -
     -
     - release-1.3
   * - r14
     - 981738c
     - r10's clone: make laid ECO 1 (r7's DEF again) and ECO 2 (6a4993d0...), then make signoff-level
       --record beside the CI dry run: cierzo_eco2 SIGNOFF FAIL in 114 minutes, 28 pass (frozen, electrical,
       equiv, crossings 9 of 9, gatesim 24 of 24, coverage 99.4% and 99.3%, mutants 27 of 30 and 16 of 20, LVS
       25 of 25), drc open on the 11 windows, goals failed on rerouted nets (4,639 against the 4,500 set from a
       miscount) and open on the DFE pass's 67 cycles; bench 36.6 s; the own checks stopped on their first, the
       equivalence proof against the RTL, undecided (exit 2 after 290 s), and ran whole as k1
     - +0.131
     - 0
     - +0.060 (fast)
     -
     - 11 (density windows over the AFE)
     - 2,178,396 (cell area)
     - release-1.3
   * - k1
     - 981738c
     - ECO 2's own checks in the development build on r14's DEF (SHA-256 6a4993d0..., equal to the clone's):
       scan shift on the routed netlist, four-state reset, clock report, the pad list once written anew (9662a45),
       echo targets 25 of 27 with two listed, the restart run and the twelve restart sweep runs pass; the
       equivalence check against the RTL ends undecided (exit 2 after 1,154 s), the same job proves the
       synthesized netlist in 74 s
     -
     -
     -
     -
     -
     -
     - release-1.3
   * - r14g
     - a104ea7
     - sign-off's size, placement, frozen, bench and goals groups on r14's layout in the development build (the
       same DEF), with the bound on rerouted nets at 5,800: size, placement, bench (16 of 16) and frozen pass,
       goals open on the listed pass length alone (7 of 8, nets rerouted 4,639)
     -
     -
     -
     -
     -
     -
     - release-1.3
   * - w3
     - 21ca0c4
     - simulations of change set 3: warm restarts on release 1.3 (13 of 16 with payload errors) and on four
       candidates, 300 first activations and restarts on release 1.3 (no payload error), 68 runs on the mended
       RTL (the sign-off bench runs, the restart run and 39 restart sweep runs), all passing
     -
     -
     -
     -
     -
     -
     - restart-payload
   * - f22
     - 660642a
     - make v2-final in the development clone: cierzo_v2 laid out by the whole flow (DEF ed33f4b3...), 0
       router markers, one core driver over its capacitance limit in the flow's limits report
     - +0.510 (flow)
     - 0
     - +0.047 (fast, flow)
     -
     - 0
     -
     - release-2.0
   * - r15
     - 7cfc416
     - make signoff-level of cierzo in a clean clone beside r16: DEF again 1b479c41..., SIGNOFF OPEN, 28 pass,
       drc open on the 11 windows, own checks pass, 88 minutes
     - +0.187
     - 0
     - +0.064 (fast)
     -
     - 11 (density windows over the AFE)
     - 2,169,046 (cell area)
     - release-2.0
   * - r16
     - 5e48fe2
     - make signoff-level of cierzo_v2 in a clean clone: DEF again f22's, SIGNOFF FAIL on electrical (one scan
       flop's output at 316.7 fF against 300), 26 pass, drc and goals open as listed; own checks pass, the
       routed netlist equal to the patched RTL in 138 s
     - +0.489
     - 0
     - +0.047 (fast)
     -
     - 11 (density windows over the AFE)
     - 2,179,201 (cell area)
     - release-2.0
   * - r17
     - 39bc9c1
     - make v2-final in a clean clone (DEF ed33f4b3... again), a sign-off with the release bars started on it
       and stopped after two groups when r16's electrical miss was read, then the route stage again with the
       post-route script of 03d0a91: the scan flop sized up, the flow's extraction unchanged to the picosecond,
       DEF f3326c03..., the README's picture
     - +0.510 (flow)
     - 0
     - +0.047 (fast, flow)
     -
     - 0
     -
     - release-2.0
   * - r18
     - 03d0a91
     - make signoff-level of cierzo_v2 in a clean clone beside the CI dry run: DEF f3326c03..., SIGNOFF OPEN,
       27 pass, electrical 19 of 19 among them, drc and goals open as listed; own checks pass, the routed
       netlist equal to the patched RTL in 72 s; 79 minutes
     - +0.489
     - 0
     - +0.047 (fast)
     -
     - 11 (density windows over the AFE)
     - 2,179,203 (cell area)
     - release-2.0
   * - h13
     - 03d0a91
     - make handoff, make handoff-fault and make reports in r18's clone: 15 views from cierzo_v2, each read back,
       each of six bad views failing; every AFE pin within its budget (least setup 0.545 ns, hold 0.446 ns)
     - +0.489
     -
     - +0.047 (fast)
     -
     -
     -
     - release-2.0
