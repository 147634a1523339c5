include = ["signoff/cierzo_eco1.limits.toml", "signoff/chip.toml", "signoff/crossings.toml"]
design = "build/cierzo_eco1/design.json"
patience = 4

# The ECO's netlist is compared with the patched RTL synthesized again with the release's settings.
[files]
synth = "build/cierzo_eco1/synth.v"
def = "build/cierzo_eco1/final/cierzo.def"
gds = "build/cierzo_eco1/final/cierzo.gds"

# The ECO starts from the release's final layout and may only add the new cones, remove the gates that they
# leave dead, and fill around the new cells. Sign-off counts no fill cell among the changes, so fill needs no
# entry here.
[frozen]
start = "build/cierzo/final/cierzo.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
  # the new flops of ECO 1, the data-mode symbol count and the phase-1 step flag of each pair, on the clock
  # tree's existing leaves
  "u_core.u_pair*.u_act.u_fsm.data_symbols*", "u_core.u_pair*.u_act.u_fsm.phase1_fine*",
  # gates and repair buffers of the old cones (the phase-1 step and PAIR_STATUS read data), which drive
  # nothing once the new cones are in; the ECO's swept.txt lists them
  "max_cap6307", "rebuffer30519", "rebuffer33956", "rebuffer33958", "u_core.u_pair0._043342_",
  "u_core.u_pair0._043343_", "u_core.u_pair0._043345_", "u_core.u_pair0._043346_", "u_core.u_pair0._043347_",
  "u_core.u_pair0._043348_", "u_core.u_pair0._043349_", "u_core.u_pair0._043350_", "u_core.u_pair0._043351_",
  "u_core.u_pair0._043354_", "u_core.u_pair0._043355_", "u_core.u_pair0._043356_", "u_core.u_pair0._043357_",
  "u_core.u_pair0._043358_", "u_core.u_pair0._043359_", "u_core.u_pair0._043360_", "u_core.u_pair0._043361_",
  "u_core.u_pair0._043362_", "u_core.u_pair0._067618_", "u_core.u_pair0._067619_", "u_core.u_pair0._067620_",
  "u_core.u_pair0._067621_", "u_core.u_pair0._067622_", "u_core.u_pair0._067623_", "u_core.u_pair0._067624_",
  "u_core.u_pair0._067625_", "u_core.u_pair0._067626_", "u_core.u_pair0._067627_", "u_core.u_pair0._067628_",
  "u_core.u_pair0._067629_", "u_core.u_pair0._067630_", "u_core.u_pair0._067631_", "u_core.u_pair1._043342_",
  "u_core.u_pair1._043343_", "u_core.u_pair1._043345_", "u_core.u_pair1._043346_", "u_core.u_pair1._043347_",
  "u_core.u_pair1._043348_", "u_core.u_pair1._043349_", "u_core.u_pair1._043350_", "u_core.u_pair1._043351_",
  "u_core.u_pair1._043354_", "u_core.u_pair1._043355_", "u_core.u_pair1._043356_", "u_core.u_pair1._043357_",
  "u_core.u_pair1._043358_", "u_core.u_pair1._043359_", "u_core.u_pair1._043360_", "u_core.u_pair1._043361_",
  "u_core.u_pair1._043362_", "u_core.u_pair1._067618_", "u_core.u_pair1._067619_", "u_core.u_pair1._067620_",
  "u_core.u_pair1._067621_", "u_core.u_pair1._067622_", "u_core.u_pair1._067623_", "u_core.u_pair1._067624_",
  "u_core.u_pair1._067625_", "u_core.u_pair1._067626_", "u_core.u_pair1._067627_", "u_core.u_pair1._067628_",
  "u_core.u_pair1._067629_", "u_core.u_pair1._067630_", "u_core.u_pair1._067631_"
]
reason = "ECO 1 adds the phase-1 step switch of each pair's sequencer and removes the gates of the cones that it replaces"

# the ECO's own bounds
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000
