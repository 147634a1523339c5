# cierzo

cierzo is a two-pair SHDSL transceiver chip in IHP SG13G2. Each pair runs G.994.1 start-up, blind activation,
echo cancellation, a fractionally spaced equalizer with a 128-tap DFE, trellis-coded TC-PAM16/32 and a
Tomlinson-Harashima precoder at up to 1.43 Mbaud (5.696 Mbit/s). The digital core runs at 140 MHz beside a line
front end (AFE) macro whose views we write, with six two-port 256x32 SRAMs and a 64-pad ring, as one flat level
named `cierzo` (top module `cierzo_chip`).

![placed layout](doc/cierzo_placed.png)

The picture is the placed design of run p4 (see `runs/`).

## State

The design is **not signed off**. Figures below come from commit FIGURES_COMMIT unless a row names another.

| target | requirement | measured | run |
|---|---|---|---|
| clk_core | 140 MHz (7.142 ns) at slow 1.08 V 125 C with 5% OCV | placed WNS -0.57 ns, TNS -15.5 ns, ideal clocks | p4 |
| hold | slow and fast corners | -0.16 ns at placement, before the clock tree | p4 |
| starting utilization | 53% of the L (cells after scan + SRAMs over core less AFE and keep-out) | 55.5% after placement and repair (sign-off's whole-core figure 58.8%) | p4 |
| cells | about 34,000 | 91,660 at first synthesis (2.7 times the plan) | s1 |
| timing loop | at most 16 clk_core cycles, AFE strobe to phase update | 14 (loop unit bench, crossing phase swept in 0.5 ns steps) | `make loop` |
| pass length | at most 64 cycles a port a symbol | 64 (`FIGURE pass_cycles`) | bench workload |
| payload | 5696 kbit/s a pair | 0: far end to chip not decoded yet | bench workload |
| IR drop | 3% per rail, also at the AFE's interface supply pins | not run | |
| AFE checks | placement, keep-out, nothing over it, analog rails on their own pads | not run on a routed design | |
| DRC, LVS | clean | not run | |

Closed: the specification, interface and review table (doc/), the whole RTL at full size with both pairs and both
shared units, the AFE views, the reference model, the top testbench (eleven runs) and unit benches, constraints
for both modes, synthesis, and the flow through placement on the designed floorplan with scan.

Open: the receive direction against the testbench's far end (workload, isolation and both cold activations
fail), the placed timing target of -0.36 ns, routing to GDS and the whole sign-off run. The list of misses is
`signoff/pending`.

## Use

The test command, which CI runs, is

    make test

It runs the sign-off tool's lock, design, bench and mutant checks, the timing-loop bench, synthesis and the flow
through placement, the equivalence check of the placed netlist against the RTL, the tool's early sign-off on the
placed DEF and the floorplan check. `make signoff` rebuilds every stage from a clean checkout to GDS and runs the
whole sign-off. `make help` lists the other targets.

The project needs the installed sign-off command `signoff` (its verdict is the sign-off), the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator and Python 3 with NumPy. The
synthesis, layout, simulation and equivalence tools and the steps each runs are listed in `tools/README.rst`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `cierzo_chip` is the top with the pad ring and the AFE |
| `tb/` | top testbench, AFE line package, host driver, unit benches |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `views/afe/` | AFE abstract, timing views and behavioural model, with their generators |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | layout flow settings, hooks and make rules |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | plan, interface, design review |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script and tool notes |
