# cierzo layout flow: synth, floorplan, place, check-floorplan

CIERZO_FLOW := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
CIERZO_ROOT := $(abspath $(CIERZO_FLOW)..)
include $(CIERZO_ROOT)/tools/tools.mk

CIERZO_BUILD ?= $(CIERZO_ROOT)/build/cierzo
CIERZO_WORK := $(CIERZO_BUILD)/orfs
CIERZO_RESULTS := $(CIERZO_WORK)/results/ihp-sg13g2/cierzo/base
CIERZO_LOGS := $(CIERZO_WORK)/logs/ihp-sg13g2/cierzo/base
CIERZO_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CIERZO_SOURCES ?=
export CIERZO_BUILD

# The stock flow runs on the layout tool, with the synthesized netlist and a free scan enable.
CIERZO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CIERZO_FLOW)config.mk WORK_HOME=$(CIERZO_WORK) \
  OPENROAD_EXE=$(LAYOUT_TOOL) SYNTH_NETLIST_FILES=$(CIERZO_BUILD)/synth.v NUM_CORES=$(THREADS) \
  CIERZO_SCAN_ENABLE_FREE=1

# A stage is redone when the content of its inputs changes: each one's sum is rewritten only then.
define content_sum
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out cierzo-always,$^) $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
.PHONY: cierzo-always
cierzo-always:

CIERZO_RTL = $(if $(CIERZO_SOURCES),$(shell cat $(CIERZO_SOURCES)),$(wildcard $(CIERZO_ROOT)/rtl/*.sv))
CIERZO_SYNTH_INPUTS = $(CIERZO_RTL) $(CIERZO_ROOT)/tools/synth.tcl $(CIERZO_ROOT)/constraints/func.sdc \
  $(CIERZO_ROOT)/views/afe/cierzo_afe.lef $(wildcard $(CIERZO_ROOT)/views/afe/cierzo_afe_*.lib)
CIERZO_LAYOUT_INPUTS = $(CIERZO_FLOW)config.mk $(wildcard $(CIERZO_FLOW)hooks/*.tcl) \
  $(CIERZO_ROOT)/constraints/func.sdc $(CIERZO_ROOT)/views/afe/cierzo_afe.lef

# synthesis
.PHONY: synth
synth: $(CIERZO_BUILD)/synth.v

$(CIERZO_BUILD)/synth.sum: cierzo-always
	$(call content_sum,$(CIERZO_SYNTH_INPUTS) $(CIERZO_SOURCES))

# The pad models' analog cell has 1000 ns placeholder arcs that synthesis refuses, so it reads a copy
# without them.
$(CIERZO_BUILD)/views/sg13g2_io_slow.lib: $(CIERZO_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
	@mkdir -p $(dir $@)
	awk '/^ *cell *\(sg13g2_IOPadAnalog\)/ { analog = 1 } \
	  analog && /^ *timing *\(\)/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next } \
	  { print }' $< > $@.new
	grep -q 'cell (sg13g2_IOPadAnalog)' $@.new
	mv $@.new $@

$(CIERZO_BUILD)/synth.v: $(CIERZO_BUILD)/synth.sum $(CIERZO_BUILD)/views/sg13g2_io_slow.lib
	$(SYNTH_RUN) $(CIERZO_BUILD)/synth $(CIERZO_BUILD)/views/sg13g2_io_slow.lib $(CIERZO_SOURCES) \
	  > $(CIERZO_BUILD)/synth.log 2>&1 || (tail -20 $(CIERZO_BUILD)/synth.log; false)
	@! grep -E '$(SYNTH_FAILURE_PATTERN)' $(CIERZO_BUILD)/synth.log
	@grep -E 'FLOW-040' $(CIERZO_BUILD)/synth.log
	cp $(CIERZO_BUILD)/synth/synth.v $@
	python3 $(CIERZO_FLOW)outline.py $@ $(CIERZO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(CIERZO_BUILD)/outline.mk

# floorplan: pads, AFE, scan flops, SRAMs, regions and grid
.PHONY: floorplan
floorplan: $(CIERZO_BUILD)/floorplan.def

$(CIERZO_BUILD)/floorplan.sum: $(CIERZO_BUILD)/synth.v cierzo-always
	$(call content_sum,$(CIERZO_LAYOUT_INPUTS) $(CIERZO_FLOW)outline.mk)

$(CIERZO_BUILD)/floorplan.def: $(CIERZO_BUILD)/floorplan.sum
	rm -rf $(CIERZO_RESULTS) $(CIERZO_LOGS)
	mkdir -p $(CIERZO_RESULTS)
	cp $(CIERZO_BUILD)/synth.v $(CIERZO_RESULTS)/1_2_yosys.v
	cp $(CIERZO_ROOT)/constraints/func.sdc $(CIERZO_RESULTS)/1_2_yosys.sdc
	$(CIERZO_ORFS) do-1_synth do-floorplan
	$(CIERZO_FLOW)scan_logs.sh '$(LAYOUT_FAILURE_PATTERN)' $(CIERZO_LOGS)
	cp $(CIERZO_RESULTS)/2_floorplan.odb $(CIERZO_BUILD)/floorplan.odb
	ODB=$(CIERZO_BUILD)/floorplan.odb DEF=$@.new $(LAYOUT_RUN) $(CIERZO_FLOW)write_def.tcl
	mv $@.new $@

# placement: scan stitch after a first global placement, then global and detailed placement, then timing
# repair on the placed cells, which the clock tree stage starts from
.PHONY: place
place: $(CIERZO_BUILD)/placed.def $(CIERZO_BUILD)/placed.png

$(CIERZO_BUILD)/place.sum: $(CIERZO_BUILD)/floorplan.def cierzo-always
	$(call content_sum,$(CIERZO_LAYOUT_INPUTS))

$(CIERZO_BUILD)/placed.def: $(CIERZO_BUILD)/place.sum
	rm -f $(CIERZO_RESULTS)/3_*
	$(CIERZO_ORFS) do-place
	$(CIERZO_ORFS) do-3_6_place_repair_timing
	$(CIERZO_FLOW)scan_logs.sh '$(LAYOUT_FAILURE_PATTERN)' $(CIERZO_LOGS)
	cp $(CIERZO_RESULTS)/3_6_place_repair_timing.odb $(CIERZO_RESULTS)/3_place.odb
	cp $(CIERZO_RESULTS)/3_place.odb $(CIERZO_BUILD)/placed.odb
	cp $(CIERZO_RESULTS)/3_place.sdc $(CIERZO_BUILD)/placed.sdc
	ODB=$(CIERZO_BUILD)/placed.odb DEF=$@.new $(LAYOUT_RUN) $(CIERZO_FLOW)write_def.tcl
	mv $@.new $@

$(CIERZO_BUILD)/placed.png: $(CIERZO_BUILD)/placed.def
	LEFS="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
	  $(CIERZO_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(CIERZO_ROOT)/views/afe/cierzo_afe.lef" \
	  DEF=$< PNG=$@ $(PICTURE_RUN) $(CIERZO_FLOW)picture.tcl
	test -s $@

# floorplan and scan targets on the placed design, and once on a faulty one, which must fail
.PHONY: check-floorplan check-floorplan-fault
check-floorplan: $(CIERZO_BUILD)/placed.def
	python3 $(CIERZO_ROOT)/scripts/check_floorplan.py --def $< --config $(CIERZO_FLOW)config.mk

check-floorplan-fault:
	! python3 $(CIERZO_ROOT)/scripts/check_floorplan.py --def $(CIERZO_ROOT)/tests/cases/floorplan_fault.def \
	  --config $(CIERZO_FLOW)config.mk

include $(CIERZO_FLOW)finish.mk
