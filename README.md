# cierzo

cierzo is a two-pair SHDSL transceiver chip in IHP SG13G2. Each pair runs G.994.1 start-up, blind activation,
echo cancellation, a fractionally spaced equalizer with a 128-tap DFE, trellis-coded TC-PAM16/32 and a
Tomlinson-Harashima precoder at up to 1.43 Mbaud (5.696 Mbit/s). The digital core runs at 140 MHz beside a line
front end (AFE) macro whose views we write, with six two-port 256x32 SRAMs and a 64-pad ring, as one flat level
named `cierzo` (top module `cierzo_chip`).

![routed layout](doc/cierzo_routed.png)

The picture is the routed layout of release 1.1 (run f19, `runs/release-1.1.rst`), on the frozen 53% outline.
ECO 1 adds 387 cells to its 122,000 and ECO 2 1,719 more, and neither moves a cell.

## State

The design is **not signed off**. The chip of release 1.3 is release 1.1 (commit 8e42e75) with two ECOs laid
into its routed database one after the other: ECO 1, the echo canceller's second phase on two steps in data
mode (release 1.2), and ECO 2, the mends of defects found at the chip's ports, the restart by START among them
(run record "ECO 2: defects found at the ports"). `make signoff` judges three levels: `cierzo` (release 1.1,
rebuilt from its own RTL, constraints and flow), `cierzo_eco1` (ECO 1 on that database) and `cierzo_eco2`
(ECO 2 on ECO 1's database, `signoff/cierzo_eco2.toml`). The figures below are run r14's on `cierzo_eco2`
(commit 981738c), with the two earlier levels from run r9 (commit 9e2e13b, whose sources, layouts and bench are
those of ee6c0b8 for both levels; ECO 1's DEF is byte for byte the same in r14, SHA-256 76088127...). `make
final` still gives release 1.1's DEF (SHA-256 1b479c41...). `runs/signoff.csv` holds what sign-off records for
each level.

| level | run | verdict |
|---|---|---|
| cierzo | r9, `make signoff --record` from a clean checkout of 9e2e13b | SIGNOFF OPEN: 28 groups pass, drc open on the 11 density windows over the AFE; own checks pass |
| cierzo_eco1 | r9 | SIGNOFF OPEN: 29 groups pass, frozen, goals and equivalence among them, drc open on the same windows; own checks pass, 26 of 27 echo targets met and one open as listed |
| cierzo_eco2 | r14, `make signoff-level` of the level in run r10's clean clone moved to 981738c, where make laid ECO 1 and ECO 2 again | SIGNOFF FAIL: 28 groups pass, frozen, crossings (9 of 9), equivalence, electrical, clocks and gatesim among them; goals failed on the bound of rerouted nets (4,639 against 4,500, a bound set from a count that was not sign-off's; 5,800 since a104ea7, and the goals pass with it in run r14g, the DFE pass's 67 cycles open as listed); drc open on the same windows; the own checks (k1, on the same DEF) fail on the undecided equivalence proof against the RTL and every other passes |

With the release bars releases 1.1 and 1.2 fail on drc alone (runs r4 and r8); the bars were not run on
release 1.3.

| target | requirement | measured | run |
|---|---|---|---|
| clk_core setup, slow 1.08 V 125 C, 5% OCV | 7.142 ns, no negative slack | +0.131 ns (func), +0.346 ns (shift) on cierzo_eco2; +0.187 and +0.348 ns on cierzo_eco1, +0.187 and +0.357 ns on cierzo | r14, r9 |
| hold, all corners | no negative slack | +0.060 ns (fast corner, func) on cierzo_eco2; +0.064 ns on the two earlier levels | r14, r9 |
| starting utilization | 53% of the L | 54.2% by the plan's definition after placement (57.4% over the whole core) | `make check-floorplan` on release 1.1's layout |
| die area | outline at 53%, at most 9,235,521 um2 | 9,235,521 um2 (3039 x 3039 um) | r14 |
| cells | about 34,000, planned size corrected to about 100,000 | 106,029 synthesized, 101,842 without buffers and ties (cierzo_eco2) | r14 |
| timing loop | at most 16 clk_core cycles | 15 | `make loop` |
| pass length | each pair's echo and DFE passes in 64 of the 98 cycles of a symbol | missed: the DFE pass of the equalizer training holds its SRAM 67 cycles from first read to last write-back (`bench_max_pass_cycles`, cold runs), the echo pass 62, the workload's passes 64; open in `signoff/pending` | r14 bench |
| payload | 5696 kbit/s a pair, bit-exact | 5714 kbit/s, bit-exact both ways (workload run) | r14 bench |
| cold activation, both roles | data mode, bit-exact | both roles on both pairs reach data mode, payload bit-exact both ways; after restarts by START, by a strobe loss and START and by soft reset, bit-exact in the restart run and the twelve runs of the restart sweep (38 activations) | r14 bench, k1 own checks |
| netlist simulations | every bench run on the synthesized and final netlists | 24 of 24 on each level | r14, r9 |
| static IR drop | 3% per rail, also at the AFE's 1.2 V interface pins | VDD 1.58% (19.0 mV); AFE pins within 3% | r14, k1 |
| power | from the workload run | 249.5 mW at the typical corner, 123.1 mW of it in the pads | r14 |
| AFE ports, keep-out, analog rails | budgets in every mode, keep-out empty, rails on their own pads | every AFE pin within its budget in both modes (least 0.348 ns on ECO 1's layout, pair 1's receive data bound; the report was not written again for ECO 2's), keep-out empty, 15 analog rails on their own pads alone | r6 (reports), k1 (AFE check) |
| ECO changes | no start cell moved, bounded change | ECO 2: 1,719 cells added, 1,131 removed, 0 moved, 4,639 nets rerouted; ECO 1: 387, 68, 0 and 815 | r14, r9 (frozen, goals) |
| echo probe of ECO 1 | warm STU-R phase 1 at most 30 rms; cold phase 1 no higher at 20 ms and lower at the end than release 1.1 at 60 ms; phase 0 within 1 dB | on ECO 2, 25 of 27 met, warm STU-R 26.1 rms, cold_r's pair 1 (STU-C) phase 1 at 20 ms 27.0 against 27.8 rms; two misses in cold_r at 20 ms, pair 0's (STU-R) phase 1 36.0 against 33.3 rms and pair 1's phase 0 1.1 dB worse against 1.0, each listed; on ECO 1, 26 of 27 with one listed (r9) | k1 and r9 own checks |
| bench time | at most 32 s in sign-off with ECO 1's checks | 36.6 s on cierzo_eco2 beside the CI dry run, 33.5 s on cierzo_eco1 and 27.1 s on cierzo, each beside other work; missed, open in `signoff/pending` | r14, r9 |
| crossings | every crossing passes CDC | 9 of 9 on cierzo_eco2, the soft reset's hclk synchronizer among them; 8 of 8 on the earlier levels | r14, r9 |
| scan | balanced chains, AFE pins still in shift | 4 chains of 4776, 4754, 4755 and 4842 flops on ECO 2 (its 65 flops and 2 lockup latches at the end of chain 3, 74 removed flops closed over), shifted intact on the routed netlist | k1 own checks |
| routing | no marker, no open or short, signals on Metal1 to Metal5 | 0 markers, 0 opens, 0 shorts, 0 nets above Metal5, LVS clean (25 of 25) | r14 |
| density | kit's global and window rules | every global density met; 11 windows over the AFE below the minimum, each out of reach of fill | r14, r9 |
| coverage | 90% of lines and branches | 99.4% of lines, 99.3% of branches on cierzo_eco2 | r14 |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | 27 of 30, 16 of 20 on cierzo_eco2; 27 and 16 on the earlier levels | r14, r9 |

Closed: the specification, interface and review tables (doc/), the whole RTL at full size, the AFE views, the
reference model, the top testbench (twelve runs on each level, all pass) and ten unit benches, constraints for
both modes, the flow from a clean checkout to a routed, filled and sealed GDS, ECO 1 and ECO 2 as patches and a
scripted change on the routed database (`eco/`), and each level's sign-off and own checks (equivalence on the
two earlier levels, scan shift, four-state reset, IR drop at the AFE's pins, the clock report, the AFE checks,
the pad list on the ECO levels, ECO 1's echo probe targets, and on ECO 2 the restart by START and a sweep of
twelve restart runs over far-end delays, roles, codes and lines). Every defect of the issue of defects at the ports is mended in ECO 2,
the payload errors after a restart by START among them (run record "ECO 2: defects found at the ports").

Open, each in `signoff/pending` or below:

- The 11 density windows over the AFE on every level, which no fill can bring to the kit's minimum while the
  AFE has no layout (`runs/density.rst`).
- ECO 2's own equivalence check of the routed netlist against the RTL ends undecided (exit 2 after 19 minutes,
  run k1 on run r14's layout), where ECO 2 without cone reuse passed in 79 s (r11). Sign-off's equiv proves the
  routed netlist equal to the synthesized one (r14), and the checker proves the synthesized netlist equal to
  the RTL in 74 s, so equivalence holds in two steps; the direct proof does not close, and the own checks fail
  on it.
- The DFE pass holds its SRAM for 67 cycles from its first read to its last write-back, against the
  requirements' 64 of the 98 cycles a symbol takes.
- ECO 1's echo probe targets at 20 ms of cold_r: pair 1's phase 1 on ECO 1's level (31.2 against 27.8 rms, runs f21 and r6);
  on ECO 2's level (run k1) that one is met and two others are missed, pair 0's phase 1 (36.0 against 33.3 rms) and
  pair 1's phase 0 (1.1 dB against 1.0), each listed. ECO 2's cold_r runs another tone phase (the far STU-C
  holds its tone 128 symbols at least), so its 20 ms windows fall at other moments of the echo's settling; the
  two misses were not examined further.
- Sign-off's bench time against 32 s (36.6 s on ECO 2 in r14, 33.5 and 27.1 s on ECO 1 and release 1.1 in
  r9, each beside other work).

Listed weaknesses:

- `signoff/cierzo_eco2.limits.toml` is cierzo_eco1's locked limits under the new level's name and is not in
  the lock yet, so sign-off's lock check notes that this level's limits are its own.
- A warm restart after a SAVE in data mode, with the far end precoding with the chip's DFE words read after
  the stop (`+restart=warm` of the restart sweep), loses the payload on every RTL tried, release 1.3's before
  the restart mends included; its far end was not checked against a warm restart known to work, so whether the
  bench or the chip is at fault is not known, and the kind is not among the sweep's cases.
- A host access to `ec0` or `ec1` made after a SAVE or START whose pass still waits is served ahead of that
  pass (the interface gives this outcome); a second SAVE during a save pass leaves state 10 early (found by
  reading, not simulated); the afe_clk side of a soft reset still enters at once.
- The bench's zero-delay runs show the soft reset's crossing only as pins moving between hclk edges; the
  pointer and reply faults that a clear inside a setup window could cause rest on the structure, which the
  crossing check and the timing of the synchronizers cover.
- No check judges the wires into the AFE's inputs for antennas, since the AFE's LEF gives no antenna areas;
  its layout must protect those gates (integration notes). A stricter copy of the kit's antenna deck found no
  marker on release 1.2's GDS (run a1, `runs/antenna-strict.rst`); it was not run on release 1.3.
- One hand mutant of ECO 1's switch counter passes the top bench and is caught only by the unit bench.
- Surviving mutants 0, 8 and 17 over all modules and 90, 95, 101 and 102 in control logic on release 1.1 (run
  records "Tests for the weak spots of run f12" and "Tests for survivors 8 and 106"); their reasons rest on
  reading and arithmetic, not on proofs. On ECO 2's level sign-off caught 27 of 30 and 16 of 20 mutants in r14.
- Setup slack is +0.131 ns on ECO 2's layout (+0.187 ns on the two earlier levels), against +0.440 ns in
  release 1.0, lost to the placement of release 1.1's changed netlist; the AFE's receive data bound had 0.348 ns
  left on ECO 1's layout, and the AFE pin report was not written again for ECO 2's.
- ECO 2's cone reuse takes an old gate by simulation: on every value of up to 22 leaves, and over nine random
  draws beyond, so a wider false match can only be caught by the equivalence checks of the finished layout.
  The ECO stage's log line "timing repair added N cells" counts the fill cells that go back too and reads
  negative.
- The flow's estimates at global route still read about 0.5 ns below the routed slack (run t4 in the timing
  record).
- The ECO script repeats the clock-root walk of the scan stitch hook and the corner timing of the hold ECO
  (`duplicates`: eco/eco.tcl against flow/hooks/scan_stitch.tcl and flow/eco_hold.tcl).

## Releases

Release 1.3 is ECO 2 on release 1.2, and release 1.2 is ECO 1 on release 1.1 (`runs/release-1.2.rst`,
`runs/eco1-build.rst`, `runs/eco1-echo-step.rst`, `runs/eco2-port-defects.rst`). From a clean checkout,

    make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record THREADS=8
    make handoff

rebuild release 1.1, lay ECO 1 and then ECO 2 into its database, sign off the three levels one after the other
with each level's own checks, and write the hand-off views from ECO 2's level. `SIGNOFF_FLAGS=--release`
applies the release bars. The verdict of each level is written to `build/signoff/verdicts.txt` and the run
ends on the worst one. In this release the levels were run in two parts (r9 for the first two, r14 for ECO 2,
one after the other and never two sign-offs at once); a single `make signoff` of all three was not run.

## Use

The test command, which CI runs, is

    make test

It runs the sign-off tool's lock, design, bench, coverage and mutants checks on release 1.1 and on
cierzo_v2's patched copy (release 1.1's sources with the three change sets of `eco/`), the unit and timing-loop
benches of both, the AFE views check, and on cierzo_v2 synthesis and the flow through placement, the
equivalence check of the placed netlist against the patched RTL, the scan shift and four-state reset
simulations, the tool's early sign-off on the placed DEF, the floorplan and AFE checks, and each own check on
its fault case. The CI dry run of commit 981738c (a clean clone, an empty home folder) passed in 33.1 minutes
on 8 threads beside run r14's sign-off (`runs/release-1.3.rst`), when CI still judged ECO 2; CI has not been
run since it moved to cierzo_v2.

`make final` continues to release 1.1's GDS, and `make v2-final` lays out cierzo_v2 from its patched copy by
the same flow in `build/cierzo_v2` (about 15 minutes on 6 threads). `make signoff` runs the whole sign-off and
own checks of release 1.1 and then of cierzo_v2 (run r9 took 2 h 51 min for release 1.1 and ECO 1 beside other
work; cierzo_v2's has not been run). A whole sign-off run holds some 13 GB, and two at once ran this 47 GB
machine out of memory in f21, so run one at a time. `make help` lists the other targets.

The project needs the installed sign-off command `signoff` (its verdict is the sign-off), the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3 with NumPy, GNU patch,
and ImageMagick for the picture above. The synthesis, layout, simulation and equivalence tools and the steps
each runs are listed in `tools/README.rst`.

## Hand-off

After `make signoff`, `make handoff` writes the hand-off views into `build/handoff` from ECO 2's routed
database and its level's sign-off output (`HANDOFF_LEVEL=cierzo_eco1` or `cierzo` points it at an earlier level), and reads each one back in the tool that takes it: the GDS with fill and seal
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
f21's ECO level and again of run r6's (15 views, each read back). The views of release 1.3 have not been
written yet: `make handoff` was not run on ECO 2's level.

### AFE views

The AFE's views are hand-off items of their own, each written by a generator in `views/afe/`:

| view | file | generator |
|---|---|---|
| abstract, 650 x 650 um, pins facing their pads, every layer blocked | `cierzo_afe.lef` | `make_lef.py` |
| timing views at the slow, typical and fast corners | `cierzo_afe_slow.lib`, `cierzo_afe_typ.lib`, `cierzo_afe_fast.lib` | `make_liberty.py` |
| behavioural model, with the line model of `tb/line_pkg.sv` | `cierzo_afe_model.sv` | written by hand |
| supply-current budget | the interface specification, section AFE interface | |

The model takes the line and far end of each pair from the line package `tb/line_pkg.sv`, and each pair has a far
end of its own. A testbench sets them before `afe_ref` runs, most simply by `set_defaults`, `load_line` and
`load_source` for each pair and then single variables: the line (`channel_tap`, `echo_tap`, `noise_rms`,
`line_gain`, `delay_ns`) and the far end (`far_role`, `far_sequence`, `pam32`, `ppm`, `carrier`, the `dur_`
lengths, `far_waits`, `far_taps`, `source_bits`). A testbench that sets nothing gets a silent far end on each
pair over the default line, a single channel tap of 1.0 with no echo, 1 unit rms of noise and four symbols of
delay.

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
| `eco/` | the layout change script, the cone finder and their make rules; ECO 1's and ECO 2's RTL and bench patches |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of the three levels, limits and the pending list |
| `doc/` | plan, interface, design review, pad list, integration notes |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script and tool notes |
