# cierzo

cierzo is a two-pair SHDSL transceiver chip in IHP SG13G2. Each pair runs G.994.1 start-up, blind activation,
echo cancellation, a fractionally spaced equalizer with a 128-tap DFE, trellis-coded TC-PAM16/32 and a
Tomlinson-Harashima precoder at up to 1.43 Mbaud (5.696 Mbit/s). The digital core runs at 140 MHz beside a line
front end (AFE) macro whose views we write, with six two-port 256x32 SRAMs and a 64-pad ring, as one flat level
named `cierzo` (top module `cierzo_chip`).

![routed layout](doc/cierzo_routed.png)

The picture is the routed layout of release 1.1 (run f19, `runs/release-1.1.rst`), on the frozen 53% outline.
ECO 1 changes 387 of its 122,000 placed cells and moves none.

## State

The design is **not signed off**. The chip of release 1.2 is release 1.1 (commit 8e42e75) with ECO 1, the echo
canceller's second phase on two steps in data mode, laid into release 1.1's routed database. `make signoff`
judges two levels, `cierzo` (release 1.1, rebuilt from its own RTL, constraints and flow) and `cierzo_eco1`
(ECO 1 on that database, `signoff/cierzo_eco1.toml`). In run r7, `make signoff` from a clean checkout of
commit 227bf1f, both levels give SIGNOFF OPEN with drc the only open group, on the 11 density windows over the
AFE black box, and every own check of both levels passes (`runs/release-1.2.rst`); run r6, on 75f8f1a before
the bench's waits changed, gave the same. With the release bars each level fails on drc alone (run r8 on the
ECO level at 227bf1f, runs r4 and r5 on 75f8f1a's sources). `make final` still gives release 1.1's DEF byte for byte (SHA-256 1b479c41...). The
figures below are r7's, from the ECO level where they differ; r6 and f21 gave the same figures but the bench
time. `runs/signoff.csv` holds what sign-off records for both
levels. The RTL was frozen at commit ca8c2db; the plan's RTL freeze section lists each change since, the
last being ECO 1.

| target | requirement | measured | run |
|---|---|---|---|
| clk_core setup, slow 1.08 V 125 C, 5% OCV | 7.142 ns, no negative slack | +0.187 ns (func), +0.348 ns (shift) on cierzo_eco1; +0.187 and +0.357 ns on cierzo | r7 |
| hold, all corners | no negative slack | +0.064 ns (fast corner, both modes, both levels) | r7 |
| starting utilization | 53% of the L | 54.2% by the plan's definition after placement (57.4% over the whole core) | `make check-floorplan` on release 1.1's layout |
| die area | outline at 53%, at most 9,235,521 um2 | 9,235,521 um2 (3039 x 3039 um) | r7 |
| cells | about 34,000, planned size corrected to about 100,000 | 105,563 synthesized, 100,978 without buffers and ties (cierzo_eco1) | r7 |
| timing loop | at most 16 clk_core cycles | 15 | `make loop` |
| pass length | at most 64 cycles | 64 (`FIGURE pass_cycles`) | r7 bench |
| payload | 5696 kbit/s a pair, bit-exact | 5714 kbit/s, bit-exact both ways (workload run) | r7 bench |
| cold activation, both roles | data mode, bit-exact | both roles on both pairs reach data mode, payload bit-exact both ways | r7 bench |
| netlist simulations | every bench run on the synthesized and final netlists | 24 of 24 on each level | r7 |
| static IR drop | 3% per rail, also at the AFE's 1.2 V interface pins | VDD 1.58% (19.0 mV) on both levels; AFE pins within 3% | r7 |
| power | from the workload run | 249.2 mW at the typical corner, 123.1 mW of it in the pads | r7 |
| AFE ports, keep-out, analog rails | budgets in every mode, keep-out empty, rails on their own pads | every AFE pin within its budget in both modes (least 0.348 ns, pair 1's receive data bound), keep-out empty, 15 analog rails on their own pads alone | r6 (reports), r7 (AFE check) |
| ECO 1's changes | no start cell moved, bounded change | 387 cells added, 68 removed, 0 moved, 815 nets rerouted | r7 (frozen, goals) |
| echo probe of ECO 1 | warm STU-R phase 1 at most 30 rms; cold phase 1 no higher at 20 ms and lower at the end than release 1.1 at 60 ms; phase 0 within 1 dB | 26 of 27 met, warm STU-R 26.1 rms; cold_r's pair 1 (STU-C) at 20 ms 31.2 against 27.8 rms, missed by every schedule tried, open in `signoff/pending` | r7 own checks, equal to r6's and f21's (e3: 25 of 27) |
| bench time | at most 32 s in sign-off with ECO 1's checks | 39.6 s (cierzo_eco1) and 35.6 s (cierzo) with nothing else on the machine (r6: 35.6 and 37.7 s), though ECO 1's runs now take 12.0% fewer instructions (b8) and some 27.9 s one at a time on one core; missed, open in `signoff/pending` | r7 |
| crossings | every crossing passes CDC | 8 of 8 | r7 |
| scan | balanced chains, AFE pins still in shift | 4 chains of 4776, 4807, 4776 and 4777 flops (ECO 1's 30 flops at the end of chain 1), shifted intact on the routed netlist | r7 own checks |
| routing | no marker, no open or short, signals on Metal1 to Metal5 | 0 markers, 0 opens, 0 shorts, 0 nets above Metal5, LVS clean | r7 |
| density | kit's global and window rules | every global density met; 11 windows over the AFE below the minimum, each out of reach of fill | r7 |
| coverage | 90% of lines and branches | 99.4% of lines, 99.3% of branches | r7 |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | 27 of 30 (2 more proved equivalent), 16 of 20 | r7 |

Closed: the specification, interface and review tables (doc/), the whole RTL at full size, the AFE views, the
reference model, the top testbench (twelve runs, all pass) and ten unit benches, constraints for both modes, the
flow from a clean checkout to a routed, filled and sealed GDS, ECO 1 as a patch and a scripted change on the
routed database (`eco/`), and both levels' sign-off and own checks (equivalence, scan shift, four-state
reset, IR drop at the AFE's pins, the clock report, the AFE checks, the pad list on the ECO level, and ECO 1's
echo probe targets). The hand-off views are built by `make handoff` from ECO 1's database (below).

Open: the 11 density windows over the AFE on both levels, which no fill can bring to the kit's minimum while
the AFE has no layout (`runs/density.rst`, `signoff/pending`); one echo probe target; the bench time.
Listed weaknesses:

- The echo probe misses its 20 ms target on cold_r's pair 1, the STU-C (31.2 against 27.8 rms in the own
  checks of r7, equal to r6's and f21's), and none of four schedules met it (run record "ECO 1: two phase-1 steps in
  data mode"). After the switch the larger step's excess decays over 11.4 ms or more, so at 20 ms phase 1
  still sits near release 1.1's own floor. cold_c's pair 1 missed its 20 ms target in run e3 (31.6 against
  28.8) and met it in f21, r6 and r7 (30.5 against 33.4), whose faster bench opens the windows 244 us sooner:
  single windows of these figures move by several rms.
- Sign-off's bench time reads 35.6 s on the release and 39.6 s on ECO 1 in r7, with nothing else on the
  machine, against 32 s (37.7 and 35.6 s in r6, 42.3 and 51.5 s in f21, and 59.4 s on ECO 1 in r5, beside
  other work). The speed-up of run b5 ("Bench run time") took the simulated time from 36.3 to 32.9 ms, and
  run b8 replaced the bench's wait() expressions, which the simulator computed in every pass of its trigger
  loop, by one event control: ECO 1's twelve runs now take 181.0 billion instructions instead of 205.7
  (12.0% fewer) with the same logs, and some 27.9 s one at a time on one core. What is left is the design's
  own evaluation and ECO 1's switch check, which waits 12,288 symbols of cold data mode (8.2 ms of simulated
  time in cold_r, a fifth of the instructions). In sign-off the runs go beside its other groups, and the same
  binary varies by up to 1.5 times from pass to pass on this machine, so r7 read more than r6 for fewer
  instructions.
- No check judges the wires into the AFE's inputs for antennas, since the AFE's LEF gives no antenna areas;
  its layout must protect those gates (integration notes). A stricter copy of the kit's antenna deck, in
  which a diode counts only once the layers checked so far join it, found no marker on release 1.2's GDS
  (run a1, `runs/antenna-strict.rst`).
- One hand mutant of the switch counter (the count not cleared outside data mode) passes the top bench and is
  caught only by the unit bench.
- Surviving mutants 0, 8 and 17 over all modules and 90, 95, 101 and 102 in control logic, with one over the
  bar over all modules where sign-off's proof of mutant 20 finishes (run records "Tests for the weak spots of
  run f12" and "Tests for survivors 8 and 106"). Their reasons rest on reading and arithmetic, not on proofs.
- Setup slack is +0.187 ns, against +0.440 ns in release 1.0, lost to the placement of release 1.1's changed
  netlist, and the AFE's receive data bound has 0.348 ns left on ECO 1's layout (0.357 ns on release 1.1's).
- The flow's estimates at global route still read about 0.5 ns below the routed slack (run t4 in the timing
  record).

## Release 1.2

Release 1.2 is ECO 1 on release 1.1 (`runs/release-1.2.rst`, `runs/eco1-build.rst`, `runs/eco1-echo-step.rst`).
From a clean checkout,

    make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record THREADS=8
    make handoff

rebuild release 1.1, lay ECO 1 into its database, sign off both levels one after the other with each level's
own checks, and write the hand-off views from the ECO level. `SIGNOFF_FLAGS=--release` applies the release
bars. The verdict of each level is written to `build/signoff/verdicts.txt` and the run ends on the worse one.

| level | run r7 (make signoff --record, clean checkout of 227bf1f) | release bars |
|---|---|---|
| cierzo | SIGNOFF OPEN: 28 groups pass, drc open on the 11 windows; own checks pass | r4 (f21's clone, same RTL, layout and bench logs): SIGNOFF FAIL, 29 groups pass, drc fails on the 11 windows alone, record 17 of 17; own checks pass |
| cierzo_eco1 | SIGNOFF OPEN: 29 groups pass, frozen, goals and equivalence among them, drc open on the same windows; own checks pass, 26 of 27 echo targets met and one open as listed | r8 (r7's clone, 227bf1f): SIGNOFF FAIL, 30 groups pass, frozen, goals and record 17 of 17 among them, drc fails on the 11 windows alone; own checks pass (r5 on 75f8f1a the same) |

Run r6, from a clean checkout of 75f8f1a before the bench's waits changed, gave the same verdicts and figures
but the bench time. The release level's bars were not run again on 227bf1f: its RTL, layout and bench logs
are r4's. Run f21, from a clean checkout of 9cda218, gave the same verdicts and figures once its ECO level had
been run again alone (the kernel killed the first for memory beside a second sign-off), with the echo target
check failing once on an open row that its probe met, since corrected.

## Use

The test command, which CI runs, is

    make test

It runs the sign-off tool's lock, design, bench and mutants checks on release 1.1, its lock, design and bench
checks on ECO 1's patched copy, the unit and timing-loop benches, the AFE views check, synthesis and the flow
through placement, the equivalence check of the placed netlist against the RTL, the scan shift and four-state
reset simulations, the tool's early sign-off on the placed DEF, the floorplan and AFE checks, and each own check
on its fault case. The CI dry run of commit ad1156e (a clean clone, an empty home folder) passed in 18.2 minutes
on 8 threads, beside two sign-off runs on the machine, that of commit 30921e0 in 17.8 minutes beside the
release-bars run, that of commit 9ef31e2 in 13.2 minutes beside the hand-off runs, and that of commit 227bf1f
in 17.3 minutes beside the release-bars run r8 and a KLayout antenna run, and that of commit acac43e in 15.3
minutes alone. `make final`
continues to release 1.1's GDS, `make eco`
lays ECO 1 into it (9 minutes, most of it the seal ring and fill), and `make signoff` runs both levels' whole
sign-off and own checks (run r6, alone on the machine: 9.5 minutes from an empty build folder to release 1.1's
GDS, 47 minutes for each level's sign-off at eight jobs, 2 and 11 minutes for the two levels' own checks, 9
minutes for the ECO, 2 h 5 min in all; run r7 took 2 h 41 min, its release level's sign-off 14 minutes
longer on the same work). A whole sign-off run holds some 13 GB, and two at once
ran this 47 GB machine out of memory in f21, so run one at a time. `make help` lists the other targets.

The project needs the installed sign-off command `signoff` (its verdict is the sign-off), the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3 with NumPy, GNU patch,
and ImageMagick for the picture above. The synthesis, layout, simulation and equivalence tools and the steps
each runs are listed in `tools/README.rst`.

## Hand-off

After `make signoff`, `make handoff` writes the hand-off views into `build/handoff` from ECO 1's routed
database and the ECO level's sign-off output (`HANDOFF_LEVEL=cierzo` points it at release 1.1), and reads each one back in the tool that takes it: the GDS with fill and seal
ring, a LEF abstract of the chip, the netlist with and without supply pins, a timing model of the chip for each
mode (func, shift) and corner (slow, typical, fast), sign-off's own SPEF of each corner, and the SDC of each mode
as signed off. `make handoff-fault` shows the read-back failing on six bad views and the input check on an SDC that sign-off did
not read (run h12 on release 1.2's views: each of the seven fails). The pad list and pinout (pin 1
at the top of the west side, counter-clockwise) is generated into `doc/pads.rst` by `make pads` and held to the
routed database by `make check-pads`. `make reports` writes the timing report (paths, clock latency and skew,
ports against their budgets and the AFE pins, each mode and corner), the IR report (each rail's worst drop and
where, and the drop at the AFE's interface supply pins) and each rail's drop map into `build/reports`; the VDD
map of run f19 is `doc/cierzo_ir_vdd.png`. The integration notes (`doc/integration.rst`) say how the chip goes
on a board and what the AFE's layout must bring. `runs/handoff.rst` records the views made from run f17, whose
layout is release 1.0's, `runs/release-1.1.rst` those of run r3, and `runs/release-1.2.rst` those of run
f21's ECO level and again of run r6's (15 views, each read back).

### AFE views

The AFE's views are hand-off items of their own, each written by a generator in `views/afe/`:

| view | file | generator |
|---|---|---|
| abstract, 650 x 650 um, pins facing their pads, every layer blocked | `cierzo_afe.lef` | `make_lef.py` |
| timing views at the slow, typical and fast corners | `cierzo_afe_slow.lib`, `cierzo_afe_typ.lib`, `cierzo_afe_fast.lib` | `make_liberty.py` |
| behavioural model, with the line model of `tb/line_pkg.sv` | `cierzo_afe_model.sv` | written by hand |
| supply-current budget | the interface specification, section AFE interface | |

`make views-check` (in CI) rebuilds the LEF and the three Liberty views and holds them to the committed files,
and checks that `afe_ref` is a digital input in every view; sign-off's macros check holds the LEF, the Liberty
views and the model to the same pins (11 of 11 in runs f19 and r3), and the AFE checks on the final layout hold the pins
to the pads they face.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `cierzo_chip` is the top with the pad ring and the AFE |
| `tb/` | top testbench, AFE line package, host driver, unit benches, scan and reset benches |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `views/afe/` | AFE abstract, timing views and behavioural model, with their generators |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | layout flow settings, hooks and make rules |
| `eco/` | ECO 1: RTL and bench patches, the layout change script, the cone finder and their make rules |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both levels, locked limits and the pending list |
| `doc/` | plan, interface, design review, pad list, integration notes |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script and tool notes |
