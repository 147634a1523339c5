# cierzo

cierzo is a two-pair SHDSL transceiver chip in IHP SG13G2. Each pair runs G.994.1 start-up, blind activation,
echo cancellation, a fractionally spaced equalizer with a 128-tap DFE, trellis-coded TC-PAM16/32 and a
Tomlinson-Harashima precoder at up to 1.43 Mbaud (5.696 Mbit/s). The digital core runs at 140 MHz beside a line
front end (AFE) macro whose views we write, with six two-port 256x32 SRAMs and a 64-pad ring, as one flat level
named `cierzo` (top module `cierzo_chip`).

![routed layout](doc/cierzo_routed.png)

The picture is the routed layout of run f11 (`runs/third-signoff.rst`), on the frozen 53% outline.

## State

The design is **not signed off**. The RTL was frozen at commit ca8c2db; the plan's RTL freeze section lists the
changes since, each with the failing run it mended (the AGC clamp of ff37a70, and the cold start fix of d693e94:
scrambled exchange frames, the equalizer's guard in the exchange, working step defaults and the AGC interval).
The outline is a die of 3039 x 3039 um (9,235,521 um2), committed in `flow/outline.mk`. Run f11 laid out
commit d693e94 on it. Run f12 is the whole sign-off of that layout with the final bench, from commit 9932996
(the RTL and flow are d693e94's; bench, documents and pending list have changed since): SIGNOFF OPEN, 24
groups pass, and every open item (gatesim, power, ir, drc, routing) is on the pending list,
`signoff/pending`, with its figure. The figures below come from run f12 unless the row says otherwise, and
`runs/signoff.csv` holds them (written by f11 and again, unchanged, by f12).

| target | requirement | measured | run |
|---|---|---|---|
| clk_core setup, slow 1.08 V 125 C, 5% OCV | 7.142 ns, no negative slack | +0.060 ns (func), +0.465 ns (shift) | f12 |
| hold, all corners | no negative slack | +0.053 ns (fast corner) | f12 |
| starting utilization | 53% of the L | 53.4% by the plan's definition after placement (56.6% over the whole core; 57.7% at sign-off, after repair) | CI dry run of the final commit, f11 |
| die area | outline at 53% | 9,235,521 um2 (3039 x 3039 um) | f9 outline, f11 |
| cells | about 34,000 | 104,037 synthesized, 99,727 without buffers and ties (the locked limit allows 102,000) | f11 |
| timing loop | at most 16 clk_core cycles | 15 | `make loop` |
| pass length | at most 64 cycles | 64 (`FIGURE pass_cycles`) | f12 bench |
| payload | 5696 kbit/s a pair, bit-exact | 5714 kbit/s, bit-exact both ways (workload run) | f12 bench |
| cold activation, both roles | data mode, bit-exact | both roles reach data mode, payload bit-exact both ways, on both pairs | f12 bench (both pairs) |
| scan | four balanced chains, AFE pins still in shift | 4 x 4704 flops, shifted intact on the placed and routed netlists | own checks on f11 |
| routing | no marker, no open or short | 0 router markers, LVS clean; 37 ports on their TopMetal2 bond pads | f11 |
| density | kit's global and window rules | every global density met; 13 window markers over the AFE black box | f11 |
| coverage | 90% of lines and branches | 99.2% of lines, 99.1% of branches | f12 |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | 27 of 30, 16 of 20 (26 of 30 in runs m5 to m7, where one survivor's proof did not finish) | f12 |
| IR drop, power | 3% per rail | not judged: the netlist simulations fail on the sign-off's analog pad model | f11, f12 |

Closed: the specification, interface and review table (doc/), the whole RTL at full size, the AFE views, the
reference model, the top testbench (twelve runs, all pass, about 35 s together) and ten unit benches,
constraints for both modes, and the flow from a clean checkout to a routed, filled and sealed GDS with scan,
clock trees, antenna and shift-mode hold repair. Bench, coverage, slack, clocks, crossings, equivalence, RTL
comparison, LVS, antennas, parasitics, electrical limits, structure, placement, grid, macros, corners,
constraints, goals and mutants pass at sign-off (24 groups in run f12).

Open: the netlist simulations, power and IR drop, which the sign-off's model of the analog pad stops (a tool
fault, see `signoff/pending`; the equivalence check of the placed netlist against the RTL stands in for the netlist
simulations, and the project's IR check at the AFE's supply pins fails because it reads the voltage files that
sign-off writes only when its ir group runs); the density windows over the AFE, which has no layout; and the locked
top layer, which the bond pads exceed. Listed weaknesses (`runs/tests-closure.rst`): the surviving mutants, of which
by reading the RTL seven change no output and one only the time of a DPSK report at the tone floor, and a margin
of none to two on the mutant bars. The echo canceller's second phase trains with the far end talking and settles
over some 20 ms of data mode after a cold start, longer than the bench's data mode, so only the echo probe
(`make echo-probe`, 60 ms of data mode a run) shows it settled (run record "Echo phase 1 with the far end
talking").

## Use

The test command, which CI runs, is

    make test

It runs the sign-off tool's lock, design, bench and mutants checks, the unit and timing-loop benches, synthesis and the
flow through placement, the equivalence check of the placed netlist against the RTL, the scan shift and
four-state reset simulations, the tool's early sign-off on the placed DEF, the floorplan and AFE checks, and each
own check on its fault case. It took 14.5 minutes on 8 threads here, of which sign-off's mutants check took
9.5. `make final` continues to the GDS (6 minutes from an empty build folder in run f11, synthesis included),
and `make signoff` runs the whole sign-off (103 minutes at four jobs in run f11) and then the own checks
on the final layout: equivalence, scan shift on the placed and routed netlists, reset, the IR drop at the AFE's
supply pins, the clock report and the AFE checks. `make help` lists the other targets.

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
ports against their budgets and the AFE pins, each mode and corner) and the IR report into `build/reports`. The
IR report fails until sign-off's ir group has run. The integration notes in `doc/` say how the chip goes on a
board, and `runs/handoff.rst` records the views and reports made from run f11 and sign-off run f12.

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
