# cierzo

cierzo is a two-pair SHDSL transceiver chip in IHP SG13G2. Each pair runs G.994.1 start-up, blind activation,
echo cancellation, a fractionally spaced equalizer with a 128-tap DFE, trellis-coded TC-PAM16/32 and a
Tomlinson-Harashima precoder at up to 1.43 Mbaud (5.696 Mbit/s). The digital core runs at 140 MHz beside a line
front end (AFE) macro whose views we write, with six two-port 256x32 SRAMs and a 64-pad ring, as one flat level
named `cierzo` (top module `cierzo_chip`).

![routed layout](doc/cierzo_routed.png)

The picture is the routed layout of run f19 (`runs/release-1.1.rst`), on the frozen 53% outline.

## State

The design is **not signed off**. Release 1.1 is commit 8e42e75, and the figures below come from its runs f19
and r3 (`runs/release-1.1.rst`). Its release run r3 (`make signoff` with the release bars, from a clean
checkout) gives SIGNOFF FAIL with drc as the only failing group, on 11 density windows over the AFE black box,
which no fill can bring to the kit's minimum while the AFE has no layout (`signoff/pending`). Without the
release bars that item is open rather than failed: run f20, `make signoff` on the same checkout after r3, gives
SIGNOFF OPEN with 28 groups passing, and every own check of both runs passes. `runs/signoff.csv` holds the
figures that sign-off records (written by run f19, compared by r3). The RTL was frozen at commit ca8c2db; the
plan's RTL freeze section lists each change since with the failing run or review finding that it mended, the
last being the tone detector's reversal level (commit 834a73d). The outline is a die of 3039 x 3039 um
(9,235,521 um2), committed in `flow/outline.mk` and held by a locked goal.

| target | requirement | measured | run |
|---|---|---|---|
| clk_core setup, slow 1.08 V 125 C, 5% OCV | 7.142 ns, no negative slack | +0.187 ns (func), +0.357 ns (shift) | f19, r3 |
| hold, all corners | no negative slack | +0.064 ns (fast corner, both modes) | f19, r3 |
| starting utilization | 53% of the L | 54.2% by the plan's definition after placement (57.4% over the whole core) | `make check-floorplan` on f19's layout |
| die area | outline at 53%, at most 9,235,521 um2 | 9,235,521 um2 (3039 x 3039 um) | f19, r3 |
| cells | about 34,000, planned size corrected to about 100,000 | 105,489 synthesized, 101,140 without buffers and ties | f19, r3 |
| timing loop | at most 16 clk_core cycles | 15 | `make loop` |
| pass length | at most 64 cycles | 64 (`FIGURE pass_cycles`) | f19, r3 bench |
| payload | 5696 kbit/s a pair, bit-exact | 5714 kbit/s, bit-exact both ways (workload run) | f19, r3 bench |
| cold activation, both roles | data mode, bit-exact | both roles on both pairs reach data mode, payload bit-exact both ways | f19, r3 bench |
| netlist simulations | every bench run on the synthesized and final netlists | 24 of 24 | f19, r3 |
| static IR drop | 3% per rail, also at the AFE's 1.2 V interface pins | VDD 1.58% (19.0 mV), VSS 0.98% (11.8 mV); AFE pins VDD 1.53%, VSS 0.82% | f19, r3 |
| power | from the workload run | 249.3 mW at the typical corner, 123.1 mW of it in the pads | f19, r3 |
| AFE ports, keep-out, analog rails | budgets in every mode, keep-out empty, rails on their own pads | every AFE pin within its budget in both modes (timing report, least 0.357 ns), keep-out empty, 15 analog rails on their own pads alone | f19 |
| crossings | every crossing passes CDC | 8 of 8 | f19, r3 |
| scan | four balanced chains, AFE pins still in shift | 4 chains of 4776 and 4777 flops, shifted intact on the placed and routed netlists | f19, r3 own checks |
| routing | no marker, no open or short, signals on Metal1 to Metal5 | 0 markers, 0 opens, 0 shorts, 0 nets above Metal5, LVS clean | f19, r3 |
| density | kit's global and window rules | every global density met; 11 windows over the AFE below the minimum, each out of reach of fill | f19, r3 |
| coverage | 90% of lines and branches | 99.4% of lines, 99.3% of branches | f19, r3 |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | 27 of 30 (2 more proved equivalent), 16 of 20 | f19, r3 |

Closed: the specification, interface and review tables (doc/), the whole RTL at full size, the AFE views, the
reference model, the top testbench (twelve runs, all pass, 34 to 40 s together in sign-off) and ten unit benches,
constraints for both modes, and the flow from a clean checkout to a routed, filled and sealed GDS with scan,
clock trees, antenna repair, shift-mode hold repair and a hold repair on the routed layout. Every sign-off group
but drc passes in run r3, under the release bars, the netlist simulations, power and IR drop among them, and so
do the project's own checks (equivalence, scan shift, four-state reset, IR drop at the AFE's pins, the clock
report, both AFE checks and the pad list). The hand-off views are built by `make handoff` (below).

Open: the 11 density windows over the AFE. For each one, `runs/release-1.1.rst` gives the density that the
window's fillable rest would need against the most that fill can reach there, and the AFE's own layout must reach
Activ 18.9%, Metal1 12.0%, Metal2 20.5%, Metal3 9.2%, Metal4 3.5% and Metal5 6.8% of its area for the worst window
to pass. Listed weaknesses:

- Surviving mutants 0, 8 and 17 over all modules and 90, 95, 101 and 102 in control logic, with one over the
  bar over all modules where sign-off's proof of mutant 20 finishes and none where it does not (run records
  "Tests for the weak spots of run f12" and "Tests for survivors 8 and 106"). The reasons for 0, 17, 90, 95,
  101 and 102 come from reading the RTL, and that for 8, whose change stays inside the tone detector's margin
  above the hold floor, from arithmetic on it. Neither is a proof.
- The tone detector's first reversal near the hold floor came one block (62.5 us) early in release 1.0. Release
  1.1 forms the reversal level at full precision, and the handshake run now tests it at 18 units.
- Setup slack is +0.187 ns in release 1.1 against +0.440 ns in release 1.0, lost to the placement of the
  changed netlist on an echo step path, and the AFE's receive data bound has 0.357 ns left against 0.535 ns.
- The bench's twelve runs took 39.5 s together in run f19 (33.8 s in f20), close to the 40 s that sign-off asks
  for, because the handshake run now holds the reversal test.
- The echo canceller's second phase settles over some 20 ms of data mode after a cold start, longer than the
  bench's data mode, so only the echo probe (`make echo-probe`) shows it settled, and a warm STU-R's phase 1
  tracks at about 50 rms against 20 before.
- The flow's estimates at global route still read about 0.5 ns below the routed slack (run t4 in the timing
  record).

## Release 1.1

Release 1.1 is commit 8e42e75, judged by run r3 (`runs/release-1.1.rst`), and built from a clean checkout with

    make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release THREADS=8
    make own-checks
    make handoff

where the first command ends on sign-off's verdict (SIGNOFF FAIL, drc alone) and the second then runs the own
checks. With `SIGNOFF_FLAGS=--record` in place of `--release`, the same checkout gives SIGNOFF OPEN (run f20).
Release 1.0 (commit fa10abc, `runs/release.rst`) had the tone detector's rounding and the layout of run f16.

| item | state in run r3 |
|---|---|
| function: design, bench, coverage, mutants, netlist simulations, equivalence, RTL against netlist | pass |
| timing: slack, corners, clocks, constraints, exceptions, electrical, parasitics | pass, setup +0.187 ns, hold +0.064 ns |
| layout: structure, placement, grid, routing, antenna, LVS, macros, crossings | pass |
| power and IR drop | pass, 249.3 mW, 1.58% on VDD |
| drc | fails on 11 density windows over the AFE only, open until the AFE's layout is merged |
| own checks | pass |

The hand-off views are the GDS with fill and seal ring, the chip's LEF abstract, the netlist with and without
supply pins, a timing model for each mode and corner, sign-off's SPEF of each corner and the SDC of each mode
(`build/handoff`, listed under Hand-off), with the AFE views, the pad list (`doc/pads.rst`), the timing and IR
reports (`make reports`) and the integration notes (`doc/integration.rst`).

## Use

The test command, which CI runs, is

    make test

It runs the sign-off tool's lock, design, bench and mutants checks, the unit and timing-loop benches, the AFE
views check, synthesis and the flow through placement, the equivalence check of the placed netlist against the
RTL, the scan shift and four-state reset simulations, the tool's early sign-off on the placed DEF, the floorplan
and AFE checks, and each own check on its fault case. The CI dry run of commit 755171c took 18.3 minutes on 8
threads, beside a whole sign-off run on the machine, of which sign-off's mutants check took 12.1. `make final` continues to
the GDS (8.5 minutes from an empty build folder in run f15, synthesis and the hold repair on the routed layout
included), and `make signoff` runs the whole sign-off (61 minutes at eight jobs in run f15, `SIGNOFF_JOBS=8`;
`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) and then the own checks on the final layout: equivalence,
scan shift on the placed and routed netlists, reset, the IR drop at the AFE's supply pins, the clock report, the
AFE checks and the pad list. A whole sign-off run holds some 13 GB, so two at once exhaust a 47 GB machine
(`runs/release.rst`). `make help` lists the other targets.

The project needs the installed sign-off command `signoff` (its verdict is the sign-off), the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3 with NumPy, and ImageMagick for
the picture above. The
synthesis, layout, simulation and equivalence tools and the steps each runs are listed in `tools/README.rst`.

## Hand-off

After `make signoff`, `make handoff` writes the hand-off views into `build/handoff` from the final routed
database and sign-off's output, and reads each one back in the tool that takes it: the GDS with fill and seal
ring, a LEF abstract of the chip, the netlist with and without supply pins, a timing model of the chip for each
mode (func, shift) and corner (slow, typical, fast), sign-off's own SPEF of each corner, and the SDC of each mode
as signed off. `make handoff-fault` shows the read-back failing on six bad views. The pad list and pinout (pin 1
at the top of the west side, counter-clockwise) is generated into `doc/pads.rst` by `make pads` and held to the
routed database by `make check-pads`. `make reports` writes the timing report (paths, clock latency and skew,
ports against their budgets and the AFE pins, each mode and corner), the IR report (each rail's worst drop and
where, and the drop at the AFE's interface supply pins) and each rail's drop map into `build/reports`; the VDD
map of run f19 is `doc/cierzo_ir_vdd.png`. The integration notes (`doc/integration.rst`) say how the chip goes
on a board and what the AFE's layout must bring. `runs/handoff.rst` records the views made from run f17, whose
layout is release 1.0's, and `runs/release-1.1.rst` those of run r3.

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
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | plan, interface, design review, pad list, integration notes |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script and tool notes |
