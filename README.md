# cierzo

cierzo is a two-pair SHDSL transceiver chip in IHP SG13G2. Each pair runs G.994.1 start-up, blind activation,
echo cancellation, a fractionally spaced equalizer with a 128-tap DFE, trellis-coded TC-PAM16/32 and a
Tomlinson-Harashima precoder at up to 1.43 Mbaud (5.696 Mbit/s). The digital core runs at 140 MHz beside a line
front end (AFE) macro whose views we write, with six two-port 256x32 SRAMs and a 64-pad ring, as one flat level
named `cierzo` (top module `cierzo_chip`).

![routed layout](doc/cierzo_routed.png)

The picture is the routed layout of run f2 (`runs/first-signoff.rst`); run f3 is recorded in `runs/signoff.csv`.

## State

The design is **not signed off**. Its latest whole sign-off run (f3, `runs/signoff.csv`) judged a layout routed
with no router marker, on the RTL of commit 1e8af39 and the flow of commit bb86b9d: slack, clocks, equivalence,
RTL comparison, LVS, antennas, structure, placement, grid, macros, corners and constraints pass. The RTL has moved
on since (the receive datapath of the `receive` merge, after which the workload and isolation runs pass), and that
RTL has not been laid out yet. The list of misses, each with its figure, is `signoff/pending`.

| target | requirement | measured | run |
|---|---|---|---|
| clk_core setup, slow 1.08 V 125 C, 5% OCV | 7.142 ns, no negative slack | +0.089 ns | f3 |
| hold, all corners | no negative slack | +0.076 ns | f3 |
| placed setup (trial netlist target) | no worse than -0.36 ns | +0.48 ns | f3 placement |
| starting utilization | 53% of the L | 54.4% after placement and repair | f3 |
| die area | outline at 53% | 8,696,601 um2 (2949 x 2949 um) | f3 |
| cells | about 34,000 | 93,631 synthesized (the locked limit allows 102,000) | f3 |
| timing loop | at most 16 clk_core cycles | 15 | `make loop` |
| pass length | at most 64 cycles | 64 (`FIGURE pass_cycles`) | bench |
| payload | 5696 kbit/s a pair, bit-exact | 5715 kbit/s, bit-exact both ways (workload run) | bench on the current RTL |
| cold activation, both roles | data mode, bit-exact | data mode reached, far-end payload not found | bench on the current RTL |
| routing | no marker, no open or short | 0 router markers; the check stops on the analog ports' terminals | f3 |
| density | kit's global and window rules | GatPoly 10.6% (15%), Activ windows over the AFE under 25% | f3 |
| IR drop, power | 3% per rail | not judged: the netlist simulations fail (see `signoff/pending`) | f3 |

Closed: the specification, interface and review table (doc/), the whole RTL at full size, the AFE views, the
reference model, the top testbench (nine of eleven runs pass) and ten unit benches, constraints for both modes,
and the flow to a routed, filled and sealed GDS with scan, clock trees and shift-mode hold repair.

Open: the cold activations, coverage and mutants (they need every bench run to pass), the netlist simulations
(the sign-off's analog pad model), the analog nets' extraction and the analog port terminals, GatPoly and
window density (the fill script since meets GatPoly and Metal2 globally, not yet judged by sign-off), a layout
of the current RTL, and RTL freeze.

## Use

The test command, which CI runs, is

    make test

It runs the sign-off tool's lock, design and bench checks, the unit and timing-loop benches, synthesis and the
flow through placement, the equivalence check of the placed netlist against the RTL, the scan shift and
four-state reset simulations, the tool's early sign-off on the placed DEF, the floorplan and AFE checks, and each
own check on its fault case. It takes about ten minutes here. `make final` continues to the GDS (`make final
CIERZO_DIRTY=1` lets an overflowing route through, as run f2 did), and `make signoff` runs the whole sign-off.
`make help` lists the other targets.

The project needs the installed sign-off command `signoff` (its verdict is the sign-off), the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator and Python 3 with NumPy. The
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
