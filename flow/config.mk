# cierzo_chip on ihp-sg13g2: one flat level with the pad ring, the AFE and six SRAMs

export DESIGN_NAME = cierzo_chip
export DESIGN_NICKNAME = cierzo
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
HOOKS := $(FLOW_DIR)hooks
PROJECT_DIR := $(abspath $(FLOW_DIR)..)
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist

# inputs
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
# Hooks read the constraints again after the netlist changes; the stock variable is unset by then.
export CIERZO_FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc
export ADDITIONAL_LEFS = $(KIT)/sg13g2_sram/lef/$(SRAM).lef $(PROJECT_DIR)/views/afe/cierzo_afe.lef
export ADDITIONAL_SLOW_LIBS = $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib \
  $(wildcard $(PROJECT_DIR)/views/afe/cierzo_afe_slow.lib)
export ADDITIONAL_FAST_LIBS = $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib \
  $(wildcard $(PROJECT_DIR)/views/afe/cierzo_afe_fast.lib)
export ADDITIONAL_TYP_LIBS = $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib \
  $(wildcard $(PROJECT_DIR)/views/afe/cierzo_afe_typ.lib)
export CORNERS = slow fast
export NUM_CORES = 8

# parasitics
# Sign-off extracts once and times the slow corner at maximum RC and the fast one at minimum RC, with every
# capacitance 1.12 and 0.88 times nominal. The estimates (wire_rc.tcl) and the final report (final.tcl) take the
# same factors.
export CIERZO_RC_SCALES = slow 1.12 fast 0.88
export LAYER_PARASITICS_FILE = $(HOOKS)/wire_rc.tcl

# floorplan
# The outline is the one frozen with the RTL (outline.mk), for 53% starting utilization of the L.
export FOOTPRINT_TCL = $(HOOKS)/pad_ring.tcl
export MAKE_TRACKS = $(HOOKS)/tracks.tcl
export FASTROUTE_TCL = $(HOOKS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(HOOKS)/scan_swap.tcl
export DONT_BUFFER_PORTS = 1
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
  sg13g2_dllrq_1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# macros and regions
export MACRO_PLACEMENT_TCL = $(HOOKS)/macros.tcl
export MACRO_PLACE_HALO = 20 20

# power grid
export PDN_TCL = $(HOOKS)/pdn.tcl
export POST_PDN_TCL = $(HOOKS)/analog_nets.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOKS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(HOOKS)/release_regions.tcl
export POST_DETAIL_PLACE_TCL = $(HOOKS)/place_checks.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
# The stock repair after the tree is skipped, so that the hook can source the SDC again once the tree stands
# and repair against propagated clocks. The SDC is passed under a name of our own because the flow has unset
# SDC_FILE by then.
export CIERZO_SDC = $(PROJECT_DIR)/constraints/func.sdc
export PRE_CTS_TCL = $(HOOKS)/cts.tcl
export POST_CTS_TCL = $(HOOKS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) $(CIERZO_CTS_OPTIONS)

# timing repair
# Hold into the SRAM inputs needs about 0.1 ns beyond the uncertainty before sign-off sees it met.
export HOLD_SLACK_MARGIN = 0.1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOKS)/antenna.tcl
# The hook repairs antennas itself, with a margin.
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# fill cells
# Plain fill cells only, because the decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1
export POST_FILLCELL_TCL = $(HOOKS)/fill.tcl

# final
# Metal fill and the seal ring are added to the GDS afterwards, and IR drop is judged by sign-off from the
# supply pads, so the flow's own fill and grid analysis stay off.
export USE_FILL = 0
export ADDITIONAL_GDS = $(KIT)/sg13g2_sram/gds/$(SRAM).gds
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export PRE_FINAL_REPORT_TCL = $(HOOKS)/extraction.tcl
export POST_FINAL_REPORT_TCL = $(HOOKS)/final.tcl

# outline, frozen with the RTL
include $(FLOW_DIR)outline.mk
