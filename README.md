# cierzo

cierzo is a two-pair SHDSL transceiver chip in IHP SG13G2. Each pair runs G.994.1 start-up, blind activation,
echo cancellation, a fractionally spaced equalizer with a 128-tap DFE, trellis-coded TC-PAM16/32 and a
Tomlinson-Harashima precoder at up to 1.43 Mbaud (5.696 Mbit/s). The digital core runs at 140 MHz beside a line
front end (AFE) macro whose views we write, with six two-port 256x32 SRAMs and a 64-pad ring, as one flat level
named `cierzo` (top module `cierzo_chip`).

![routed layout](doc/cierzo_routed.png)

The picture is the routed layout of release 2.0 on the frozen 53% outline, drawn by `make doc-picture` in run
r17's clone from the layout that run r18 rebuilt byte for byte and signed off (DEF SHA-256 f3326c03...).

## State

The design is **not signed off**. The chip of record is release 2.0, level `cierzo_v2`: the frozen RTL of
release 1.1 (`rtl/`, commit 8e42e75) with the three change sets after freeze applied in order (`eco/`: ECO 1,
the echo canceller's second phase on two steps in data mode; ECO 2, the mends of defects found at the ports;
change set 3, the payload after restarts), laid out again by the whole flow on release 1.1's floorplan and
outline. `make signoff` judges two levels: `cierzo` (release 1.1 from its own RTL, constraints and flow) and
`cierzo_v2` (`signoff/cierzo_v2.toml`). The figures below are run r18's on `cierzo_v2` (commit 03d0a91) and
run r15's on `cierzo` (commit 7cfc416; with 03d0a91's flow `make final` gives the same DEF, 1b479c41...). Run
r16 on 5e48fe2 failed electrical on one scan flop's output (316.7 fF against 300), and the flow's post-route
step now sizes up such a driver (`runs/release-2.0.rst`). `runs/signoff.csv` holds what sign-off recorded for
each level.

| level | run | verdict |
|---|---|---|
| cierzo | r15, `make signoff-level` of the level in a clean clone of 7cfc416 | SIGNOFF OPEN: 28 groups pass, drc open on the 11 density windows over the AFE; own checks pass |
| cierzo_v2 | r18, `make signoff-level` of the level in a clean clone of 03d0a91 | SIGNOFF OPEN: 27 groups pass, electrical (19 of 19), equivalence, crossings (9 of 9), clocks, gatesim (24 of 24) and LVS (25 of 25) among them; drc open on the same 11 windows, goals open on the DFE pass's 67 cycles; own checks pass |

With the release bars releases 1.1 and 1.2 failed on drc alone (runs r4 and r8); the bars were not run on
release 2.0.

| target | requirement | measured | run |
|---|---|---|---|
| clk_core setup, slow 1.08 V 125 C, 5% OCV | 7.142 ns, no negative slack | +0.489 ns (func), +0.545 ns (shift) on cierzo_v2; +0.187 and +0.357 ns on cierzo | r18, r15 |
| hold, all corners | no negative slack | +0.047 ns (fast corner, func) on cierzo_v2; +0.064 ns on cierzo | r18, r15 |
| starting utilization | 53% of the L | 54.3% by the plan's definition after placement (57.5% over the whole core) on cierzo_v2; 54.2% on cierzo | `make check-floorplan` (f22, CI) |
| die area | outline at 53%, at most 9,235,521 um2 | 9,235,521 um2 (3039 x 3039 um), the frozen outline; cierzo_v2's logic after scan is 1.7% over the frozen netlist's | r18 |
| cells | about 34,000, planned size corrected to about 100,000 | 106,442 synthesized, 102,013 without buffers and ties (cierzo_v2) | r18 |
| timing loop | at most 16 clk_core cycles | 15 | `make loop`, `make v2-unit` |
| pass length | each pair's echo and DFE passes in 64 of the 98 cycles of a symbol | missed: the DFE pass of the equalizer training holds its SRAM 67 cycles from first read to last write-back (`bench_max_pass_cycles`, cold runs), the echo pass 62, the workload's passes 64; open in `signoff/pending` | r18 bench |
| payload | 5696 kbit/s a pair, bit-exact | 5714 kbit/s, bit-exact both ways (workload run) | r18 bench |
| cold activation, both roles | data mode, bit-exact | both roles on both pairs reach data mode, payload bit-exact both ways; after restarts by START, by a strobe loss and START, by soft reset and by a warm start, bit-exact in the restart run and the twenty runs of the restart sweep (60 activations, 16 of them warm restarts) | r18 bench and own checks |
| netlist simulations | every bench run on the synthesized and final netlists | 24 of 24 on each level | r18, r15 |
| static IR drop | 3% per rail, also at the AFE's 1.2 V interface pins | VDD 1.61% (19.3 mV); AFE pins within 3% | r18 |
| power | from the workload run | 249.2 mW at the typical corner, 123.1 mW of it in the pads | r18 |
| AFE ports, keep-out, analog rails | budgets in every mode, keep-out empty, rails on their own pads | every AFE pin within its budget in both modes and every corner (least setup 0.545 ns, pair 0's receive data bound, slow corner; least hold 0.446 ns), keep-out empty, 15 analog rails on their own pads alone | r18 (sign-off, AFE check), h13 (`make reports`) |
| echo probe of ECO 1 | warm STU-R phase 1 at most 30 rms; cold phase 1 no higher at 20 ms and lower at the end than release 1.1 at 60 ms; phase 0 within 1 dB | 24 of 27 met, warm STU-R 26.1 rms; three misses in cold_r's 20 ms window, each listed | r18 own checks |
| bench time | at most 32 s in sign-off with ECO 1's checks | 24.5 s on cierzo_v2 and 21.7 s on cierzo, each beside other runs; 33.6 s on cierzo_v2 in r16, beside r15 and the CI dry run at four jobs | r18, r15, r16 |
| crossings | every crossing passes CDC | 9 of 9 on cierzo_v2, the soft reset's hclk synchronizer among them; 8 of 8 on cierzo | r18, r15 |
| scan | balanced chains, AFE pins still in shift | 4 chains of 4783, 4783, 4783 and 4784 flops on cierzo_v2, shifted intact on the placed and routed netlists | r18 own checks |
| equivalence | routed netlist equal to the RTL | cierzo_v2's routed netlist equal to the patched RTL (own check, exit 0 in 72 s), and to the synthesized netlist (sign-off, 6 of 6) | r18 |
| routing | no marker, no open or short, signals on Metal1 to Metal5 | 0 markers, 0 opens, 0 shorts, 0 nets above Metal5, LVS clean (25 of 25) | r18 |
| density | kit's global and window rules | every global density met; 11 windows over the AFE below the minimum, each out of reach of fill | r18, r15 |
| coverage | 90% of lines and branches | 99.2% of lines, 99.1% of branches on cierzo_v2 | r18 |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | 27 of 30, 16 of 20 on both levels | r18, r15 |

Closed: the specification, interface and review tables (doc/), the whole RTL at full size, the AFE views, the
reference model, the top testbench (twelve runs on each level) and ten unit benches, constraints for both modes,
the flow from a clean checkout to a routed, filled and sealed GDS for both levels, the three change sets after
freeze as patches of the frozen RTL and its bench (`eco/`), each level's sign-off and own checks (equivalence of
the routed netlist, scan shift, four-state reset, IR drop at the AFE's pins, the clock report, the AFE checks, the
pad list, and on `cierzo_v2` ECO 1's echo probe targets, the restart by START and a sweep of twenty restart runs
over far-end delays, roles, codes, lines and warm restarts). The payload errors after restarts, by START, by a
strobe loss and START, by soft reset and by a warm start, and with the far end's data arriving in the exchange,
are mended in change set 3 (run record "Change set 3: payload after restarts"); the list below holds what is
still open.

Open, each in `signoff/pending` or below:

- The 11 density windows over the AFE on both levels, which no fill can bring to the kit's minimum while the
  AFE has no layout (`runs/density.rst`).
- The DFE pass holds its SRAM for 67 cycles from its first read to its last write-back, against the
  requirements' 64 of the 98 cycles a symbol takes.
- Three of ECO 1's 27 echo probe targets, all in cold_r's window at 20 ms of data mode: pair 0's phase 1 (36.2
  against 33.3 rms), pair 1's phase 1 (28.5 against 27.8 rms) and pair 1's phase 0 (1.2 dB worse against 1.0);
  every target at 60 and 103 ms is met. The same windows were missed on ECO 1's or ECO 2's level; they were not
  examined further.

Listed weaknesses:

- The two other cases of change set 3, the far end's data adapted on in the exchange and wrong bits in mid data
  mode after a restart by START, were not reproduced at the chip's ports on release 1.3 in 300 activations of
  the restart sweep; their mends rest on the unit tests and on the cases as described.
- `signoff/chip.toml` names release 1.1's line package (`tb/line_pkg.sv`) as part of the AFE model for both
  levels, while cierzo_v2's bench compiles ECO 2's patched copy of it; a level's configuration cannot replace
  an included macro entry.
- A host access to `ec0` or `ec1` made after a SAVE or START whose pass still waits is served ahead of that
  pass (the interface gives this outcome); a second SAVE during a save pass leaves state 10 early (found by
  reading, not simulated); the afe_clk side of a soft reset still enters at once.
- The bench's zero-delay runs show the soft reset's crossing only as pins moving between hclk edges; the
  pointer and reply faults that a clear inside a setup window could cause rest on the structure, which the
  crossing check and the timing of the synchronizers cover.
- No check judges the wires into the AFE's inputs for antennas, since the AFE's LEF gives no antenna areas;
  its layout must protect those gates (integration notes). A stricter copy of the kit's antenna deck found no
  marker on release 1.2's GDS (run a1, `runs/antenna-strict.rst`); it was not run on release 2.0.
- One hand mutant of ECO 1's switch counter passes the top bench and is caught only by the unit bench.
- Surviving mutants 0, 8 and 17 over all modules and 90, 95, 101 and 102 in control logic on release 1.1 (run
  records "Tests for the weak spots of run f12" and "Tests for survivors 8 and 106"); their reasons rest on
  reading and arithmetic, not on proofs. On cierzo_v2 sign-off caught 27 of 30 and 16 of 20 mutants in r18.
- Sign-off's bench figure follows the load beside it: cierzo_v2's read 24.5 s in r18 and 33.6 s in r16 (four
  jobs, beside r15 and the CI dry run), against 32 s.
- The flow's estimates at global route still read about 0.5 ns below the routed slack (run t4 in the timing
  record).

## Releases

Release 2.0 is the chip laid out again from release 1.1's RTL with the three change sets (`runs/release-2.0.rst`).
Releases 1.2 and 1.3 were ECO 1 and ECO 2 laid as metal changes into release 1.1's routed database; that flow
(`eco/eco.mk`, `eco/eco.tcl`, `eco/cones.py`, `eco/frozen_except.py`, `signoff/cierzo_eco1.toml` and
`cierzo_eco2.toml`) stays in the tree, outside the build and CI, and runs at commit 21ca0c4 (`runs/release-1.2.rst`,
`runs/release-1.3.rst`). From a clean checkout,

    make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record THREADS=8
    make handoff

rebuild release 1.1 and release 2.0, sign off both levels one after the other with each level's own checks, and
write the hand-off views from `cierzo_v2`. `SIGNOFF_FLAGS=--release` applies the release bars. The verdict of
each level is written to `build/signoff/verdicts.txt` and the run ends on the worse one. In this release each
level ran in a clean clone of its own (r15 for cierzo, r18 for cierzo_v2, `make signoff-level` each); a single
`make signoff` of both was not run.

## Use

The test command, which CI runs, is

    make test

It runs the sign-off tool's lock, design, bench, coverage and mutants checks on release 1.1 and on
cierzo_v2's patched copy (release 1.1's sources with the three change sets of `eco/`), the unit and timing-loop
benches of both, the AFE views check, and on cierzo_v2 synthesis and the flow through placement, the
equivalence check of the placed netlist against the patched RTL, the scan shift and four-state reset
simulations, the tool's early sign-off on the placed DEF, the floorplan and AFE checks, and each own check on
its fault case. The CI dry run of commit 03d0a91 (a clean clone, an empty home folder) passed in 28.0
minutes on 8 threads beside run r18's sign-off (`runs/release-2.0.rst`). Later commits change documents, the
pending list and the figures that sign-off recorded.

`make final` continues to release 1.1's GDS, and `make v2-final` lays out cierzo_v2 from its patched copy by
the same flow in `build/cierzo_v2` (about 10 minutes on 6 to 8 threads). `make signoff` runs the whole sign-off
and own checks of release 1.1 and then of cierzo_v2; with its layout and own checks each level took r15 88
minutes at four jobs and r18 79 minutes at ten, beside other runs. Runs r15 and r16 ran side by side at four
jobs each with memory to spare, where two whole runs at once had run the machine out of memory in f21. `make
help` lists the other targets.

The project needs the installed sign-off command `signoff` (its verdict is the sign-off), the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3 with NumPy, GNU patch,
and ImageMagick for the picture above. The synthesis, layout, simulation and equivalence tools and the steps
each runs are listed in `tools/README.rst`.

## Hand-off

After `make signoff`, `make handoff` writes the hand-off views into `build/handoff` from cierzo_v2's routed
database and its level's sign-off output (`HANDOFF_LEVEL=cierzo` points it at release 1.1), and reads each one
back in the tool that takes it: the GDS with fill and seal ring, a LEF abstract of the chip, the netlist with
and without supply pins, a timing model of the chip for each mode (func, shift) and corner (slow, typical,
fast), sign-off's own SPEF of each corner, and the SDC of each mode as signed off. `make handoff-fault` shows
the read-back failing on six bad views and the input check on an SDC that sign-off did not read. The pad list
and pinout (pin 1 at the top of the west side, counter-clockwise) is generated into `doc/pads.rst` by `make pads`
and held to the routed database by `make check-pads`. `make reports` writes the timing report (paths, clock
latency and skew, ports against their budgets and the AFE pins, each mode and corner), the IR report (each
rail's worst drop and where, and the drop at the AFE's interface supply pins) and each rail's drop map into
`build/reports`; the VDD map of run f19 is `doc/cierzo_ir_vdd.png`. The integration notes
(`doc/integration.rst`) say how the chip goes on a board and what the AFE's layout must bring.
Run h13 wrote the 15 views from run r18's level in its clone and read each one back (the timing models give
setup +0.489 ns in func and +0.545 ns in shift at the slow corner, as sign-off did), and `make handoff-fault`
passed there, each of the six bad views failing its read-back; the views are not committed. `runs/handoff.rst`,
`runs/release-1.1.rst` and `runs/release-1.2.rst` record the views of the earlier releases.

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
| `eco/` | the RTL and bench patches of the three change sets after freeze, the make rules of the patched copy (`patched.mk`), and the metal ECO flow of releases 1.2 and 1.3, outside the build |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of cierzo and cierzo_v2 (and of the two ECO levels, outside the build), limits and the pending list |
| `doc/` | plan, interface, design review, pad list, integration notes |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script and tool notes |
