# cierzo

cierzo is a two-pair SHDSL transceiver chip in IHP SG13G2. Each pair runs G.994.1 start-up, blind activation,
echo cancellation, a fractionally spaced equalizer with a 128-tap DFE, trellis-coded TC-PAM16/32 and a
Tomlinson-Harashima precoder at up to 1.43 Mbaud (5.696 Mbit/s). The digital core runs at 140 MHz beside a line
front end (AFE) macro whose views we write, with six two-port 256x32 SRAMs and a 64-pad ring, as one flat level
named `cierzo` (top module `cierzo_chip`).

![routed layout](doc/cierzo_routed.png)

The picture is the routed layout of run f10 (`runs/second-signoff.rst`), the frozen RTL on its 53% outline.

## State

The design is **not signed off**. The RTL is frozen at commit ca8c2db (see the plan's RTL freeze section, which
lists the one change since, the AGC clamp of ff37a70). The outline that gives 53% starting utilization on the
frozen scan netlist is a die of 3039 x 3039 um (9,235,521 um2), committed in `flow/outline.mk`. Run f10 laid out
commit 744d2c5 on it and took it through the whole sign-off; the figures below come from that run, and
`runs/signoff.csv` holds them. Its verdict was SIGNOFF FAIL on one item alone, a stale pending row for the record
group, removed since (commit 2efbaae); every other miss is on the pending list, `signoff/pending`, with its
figure.

| target | requirement | measured | run |
|---|---|---|---|
| clk_core setup, slow 1.08 V 125 C, 5% OCV | 7.142 ns, no negative slack | +0.535 ns (both modes) | f10 |
| hold, all corners | no negative slack | +0.061 ns (fast corner) | f10 |
| starting utilization | 53% of the L | 53.1% after placement (56.4% over the whole core) | f10 |
| die area | outline at 53% | 9,235,521 um2 (3039 x 3039 um) | f9 outline, f10 |
| cells | about 34,000 | 103,468 synthesized, 99,228 without buffers and ties (the locked limit allows 102,000) | f10 |
| timing loop | at most 16 clk_core cycles | 15 | `make loop` |
| pass length | at most 64 cycles | 64 (`FIGURE pass_cycles`) | f10 bench |
| payload | 5696 kbit/s a pair, bit-exact | 5714 kbit/s, bit-exact both ways (workload run) | f10 bench |
| cold activation, both roles | data mode, bit-exact | data mode reached, chip to far end bit-exact, far end to chip not | f10 bench |
| scan | four balanced chains, AFE pins still in shift | 4 x 4704 flops, shifted intact on the routed netlist, AFE pins still | f10, `make scan-sim-final` |
| routing | no marker, no open or short | 0 router markers, LVS clean; 37 ports on their TopMetal2 bond pads | f10 |
| density | kit's global and window rules | every global density met; 13 window markers over the AFE black box | f10 |
| IR drop, power | 3% per rail | not judged: the netlist simulations fail on the sign-off's analog pad model | f10 |
| coverage | 90% of lines and branches | not measured by sign-off while the cold runs fail; 91.5% of lines and 92.1% of branches on eight passing runs (the simulator's own count) | bench |

Closed: the specification, interface and review table (doc/), the whole RTL at full size, frozen, the AFE
views, the reference model, the top testbench (eleven runs, nine pass, 24 s together) and ten unit benches, constraints for
both modes, and the flow from a clean checkout to a routed, filled and sealed GDS with scan, clock trees,
antenna and shift-mode hold repair. Slack, clocks, crossings, equivalence, RTL comparison, LVS, antennas,
parasitics, electrical limits, structure, placement, grid, macros, corners, constraints and goals pass at
sign-off (21 groups in run f10).

Open: the cold activations' receive direction (equalizer convergence and, for STU-R, the echo canceller's second
phase), and with them sign-off's coverage and mutants, which need every run to pass; the netlist simulations,
power and IR drop, which the sign-off's model of the analog pad stops (a tool fault, see `signoff/pending`); the
density windows over the AFE, which has no layout; and the locked top layer, which the bond pads exceed.

## Use

The test command, which CI runs, is

    make test

It runs the sign-off tool's lock, design and bench checks, the unit and timing-loop benches, synthesis and the
flow through placement, the equivalence check of the placed netlist against the RTL, the scan shift and
four-state reset simulations, the tool's early sign-off on the placed DEF, the floorplan and AFE checks, and each
own check on its fault case. It took six minutes on 8 threads here. `make final` continues to the GDS in about
eleven minutes, and `make signoff` runs the whole sign-off (about an hour at four jobs) and then the own checks
on the final layout: equivalence, scan shift on the placed and routed netlists, reset, the IR drop at the AFE's
supply pins, the clock report and the AFE checks. `make help` lists the other targets.

The project needs the installed sign-off command `signoff` (its verdict is the sign-off), the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3 with NumPy, and ImageMagick for
the picture above. The
synthesis, layout, simulation and equivalence tools and the steps each runs are listed in `tools/README.rst`.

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
| `doc/` | plan, interface, design review |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script and tool notes |
