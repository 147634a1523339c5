# Frozen outline: written by flow/outline.py from the scan netlist of the frozen RTL (commit ca8c2db, run f9),
# for 53% starting utilization of the L. The flow still derives build/cierzo/outline.mk from each netlist for
# comparison; this file changes only when the plan's outline is restated.
# 103701 cells, 1992116 um2 of logic after scan, core side 2328.48 um
export DIE_AREA = 0 0 3039 3039
export CORE_AREA = 355.20 355.32 2683.68 2683.80
