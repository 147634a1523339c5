# cierzo

cierzo is a two-pair SHDSL transceiver chip in IHP SG13G2. Each pair runs G.994.1 start-up, blind activation,
echo cancellation, a fractionally spaced equalizer with a 128-tap DFE, trellis-coded TC-PAM16/32 and a
Tomlinson-Harashima precoder at up to 1.43 Mbaud (5.696 Mbit/s). The digital core runs at 140 MHz beside a line
front end (AFE) macro whose views we write, with six two-port 256x32 SRAMs and a 64-pad ring, as one flat level
named `cierzo` (top module `cierzo_chip`).

![routed layout](doc/cierzo_routed.png)

The picture is the routed layout of run f2 (`runs/first-signoff.rst`).

## State

The design is **not signed off**. Its first whole sign-off run (f2) judged a layout routed in a pass that was
allowed to stay dirty, on the RTL of commit 9b138fc, and the failures it found are the next work. The list of
misses, each with its figure, is `signoff/pending`. The README's figures come from the runs named in the table;
the commit of each run is in `runs/README.rst`.

| target | requirement | measured | run |
|---|---|---|---|
| clk_core setup, slow 1.08 V 125 C, 5% OCV | 7.142 ns, no negative slack | -8.44 ns (host write data to an SRAM across the die), 1011 endpoints | f2 |
| hold, slow and fast | no negative slack | -0.84 ns slow, -0.67 ns fast (SRAM inputs) | f2 |
| placed setup (trial netlist target) | no worse than -0.36 ns | -0.57 ns (run p4); -1.25 ns at commit 942fa97 (SRAM read data) | p4, ci |
| starting utilization | 53% of the L (cells after scan and SRAMs over core less AFE and keep-out) | 54.9% after placement and repair (sign-off's whole-core figure 58.3%) | ci |
| cells | about 34,000 | 93,728 synthesized (2.8 times the plan; the locked limit allows 102,000) | f2 |
| timing loop, AFE strobe to phase update | at most 16 clk_core cycles | 15 | `make loop` |
| pass length | at most 64 cycles a port a symbol | 64 (`FIGURE pass_cycles`) | bench |
| payload | 5696 kbit/s a pair, bit-exact | 5714 kbit/s, transmit bit-exact, receive with 1135 of 8077 bits wrong | b3 |
| IR drop | 3% per rail, also at the AFE's supply pins | not measured: the workload fails on the netlist | f2 |
| AFE in place, keep-out empty, grid off the AFE, analog rails on their pads alone | own check | pass on the routed DEF | f2 |
| analog rails routed to their pads | LVS | 16 analog nets left unrouted | f2 |
| routing | no router marker, no short or open | 10,159 shorts, 16 opens | f2 |
| clock slew at registers | at most 150 ps | 1375 ps | f2 |
| equivalence, placed netlist and RTL | proved | proved (eqcheck, 34 s) | ci |
| scan | four chains from `hi_data` to `ho_data` | 4 x 4339 flops, shifted intact, AFE pins constant | ci |

Closed: the specification, interface and review table (doc/), the whole RTL at full size with both pairs and both
shared units, the AFE views with their generators, the reference model, the top testbench (eleven runs, seven
pass) and ten unit benches, constraints for both modes (the early sign-off passes), synthesis, and the flow
through placement with scan, the clock tree, routing, fill, seal ring and metal fill.

Open: the receive direction against the testbench's far end and both cold activations; the netlist
simulations, which stay in the clear phase; routing congestion where the host band meets the pairs; hold at the
SRAM inputs; the clock tree's slew; the analog rails' routing; RTL freeze and the outline for it.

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
