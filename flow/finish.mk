# cierzo layout flow after placement: cts, route, final, clock-report

# The stages after placement run in a flow variant of their own, so that a new floorplan, which clears the
# base results, can't remove a database that one of them is still reading.
CIERZO_FINISH_RESULTS := $(CIERZO_WORK)/results/ihp-sg13g2/cierzo/finish
CIERZO_FINISH_LOGS := $(CIERZO_WORK)/logs/ihp-sg13g2/cierzo/finish
CIERZO_FINISH_REPORTS := $(CIERZO_WORK)/reports/ihp-sg13g2/cierzo/finish
CIERZO_FINAL := $(CIERZO_BUILD)/final
CIERZO_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

# The platform sets GDS_ALLOW_EMPTY for the SRAMs' empty cells, so the AFE, which has no GDS, is added on the
# command line.
CIERZO_FINISH_ORFS = $(CIERZO_ORFS) FLOW_VARIANT=finish CIERZO_CTS_OPTIONS='$(LAYOUT_CTS_OPTIONS)' \
  GDS_ALLOW_EMPTY='cierzo_afe|RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'

# A pass that is allowed to be dirty: global routing may overflow, without repair at global route, detailed
# routing stops after a fixed number of rounds, and markers and a missing extraction no longer stop the flow.
# It gives a complete layout for sign-off to judge while the floorplan does not route yet.
ifneq ($(CIERZO_DIRTY),)
CIERZO_FINISH_ORFS += GLOBAL_ROUTE_ARGS='-allow_congestion -congestion_iterations 30 -verbose' \
  SKIP_INCREMENTAL_REPAIR=1 DETAILED_ROUTE_END_ITERATION=8 GENERATE_ARTIFACTS_ON_FAILURE=1
CIERZO_MARKER_LIMIT = 1000000000
else
CIERZO_MARKER_LIMIT = 0
endif

CIERZO_PICTURE_LEFS = $(CIERZO_PLATFORM)/lef/sg13g2_tech.lef $(CIERZO_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(CIERZO_PLATFORM)/lef/sg13g2_io.lef $(CIERZO_PLATFORM)/lef/bondpad_70x70.lef \
  $(CIERZO_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(CIERZO_ROOT)/views/afe/cierzo_afe.lef

# Same scheme as the content sums of the earlier stages, with the always-run prerequisite left out of the
# files that are summed.
define stage_sum
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out cierzo-always,$^) $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# database of a stage: its .odb and .sdc from the flow, and a DEF for the open tools
define keep_stage
	cp $(CIERZO_FINISH_RESULTS)/$(1).odb $(CIERZO_BUILD)/$(2).odb
	cp $(CIERZO_FINISH_RESULTS)/$(1).sdc $(CIERZO_BUILD)/$(2).sdc
	ODB=$(CIERZO_BUILD)/$(2).odb DEF=$(CIERZO_BUILD)/$(2).def.new $(LAYOUT_RUN) $(CIERZO_FLOW)write_def.tcl
	mv $(CIERZO_BUILD)/$(2).def.new $(CIERZO_BUILD)/$(2).def
endef

CIERZO_TIMING_INPUTS = $(CIERZO_FLOW)config.mk $(CIERZO_ROOT)/constraints/func.sdc $(CIERZO_ROOT)/tools/tools.mk

# clock tree, with timing repair on the built tree
.PHONY: cts
cts: $(CIERZO_BUILD)/cts.def

$(CIERZO_BUILD)/cts.sum: $(CIERZO_BUILD)/placed.def cierzo-always
	$(call stage_sum,$(CIERZO_TIMING_INPUTS) $(CIERZO_FLOW)hooks/cts.tcl $(CIERZO_FLOW)hooks/post_cts.tcl \
	  $(CIERZO_FLOW)shift_hold.tcl $(CIERZO_ROOT)/constraints/shift.sdc)

$(CIERZO_BUILD)/cts.def: $(CIERZO_BUILD)/cts.sum
	rm -rf $(CIERZO_FINISH_RESULTS) $(CIERZO_FINISH_LOGS) $(CIERZO_FINISH_REPORTS)
	mkdir -p $(CIERZO_FINISH_RESULTS)
	cp $(CIERZO_BUILD)/placed.odb $(CIERZO_FINISH_RESULTS)/3_place.odb
	cp $(CIERZO_BUILD)/placed.sdc $(CIERZO_FINISH_RESULTS)/3_place.sdc
	$(CIERZO_FINISH_ORFS) do-cts
	cp $(CIERZO_ROOT)/constraints/shift.sdc $(CIERZO_FINISH_RESULTS)/4_cts_shift.sdc
	$(CIERZO_FINISH_ORFS) run RUN_SCRIPT=$(CIERZO_FLOW)shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	grep -q '^shift hold: done' $(CIERZO_FINISH_LOGS)/4_2_shift_hold.log
	$(CIERZO_FLOW)scan_logs.sh '$(LAYOUT_FAILURE_PATTERN)' $(CIERZO_FINISH_LOGS)
	$(call keep_stage,4_cts,cts)

# Global route, with antenna repair. Detailed routing never starts on an overflowing global route. The flow
# then stops, and its congestion report is kept beside the stage's results.
.PHONY: grt
grt: $(CIERZO_BUILD)/grt.def

$(CIERZO_BUILD)/grt.sum: $(CIERZO_BUILD)/cts.def cierzo-always
	$(call stage_sum,$(CIERZO_TIMING_INPUTS) $(CIERZO_FLOW)hooks/fastroute.tcl \
	  $(CIERZO_FLOW)hooks/global_route.tcl $(CIERZO_FLOW)hooks/antenna.tcl)

$(CIERZO_BUILD)/grt.def: $(CIERZO_BUILD)/grt.sum
	rm -f $(CIERZO_FINISH_RESULTS)/[56]_* $(CIERZO_FINISH_LOGS)/[56]_*
	cp $(CIERZO_BUILD)/cts.odb $(CIERZO_FINISH_RESULTS)/4_cts.odb
	cp $(CIERZO_BUILD)/cts.sdc $(CIERZO_FINISH_RESULTS)/4_cts.sdc
	$(CIERZO_FINISH_ORFS) do-5_1_grt || \
	  (cp $(CIERZO_FINISH_REPORTS)/congestion.rpt $(CIERZO_BUILD)/grt_congestion.rpt 2> /dev/null; false)
	$(CIERZO_FLOW)scan_logs.sh '$(LAYOUT_FAILURE_PATTERN)' $(CIERZO_FINISH_LOGS)
	$(call keep_stage,5_1_grt,grt)

# Detailed route and fill cells, then hold repair on the routed layout where its extraction asks for it. The
# stage fails while the router leaves markers, and the flow's database stays in its results for a look.
.PHONY: route
route: $(CIERZO_BUILD)/routed.def

$(CIERZO_BUILD)/route.sum: $(CIERZO_BUILD)/grt.def cierzo-always
	$(call stage_sum,$(CIERZO_TIMING_INPUTS) $(CIERZO_FLOW)hooks/fill.tcl $(CIERZO_FLOW)hooks/decap.tcl \
	  $(CIERZO_FLOW)eco_hold.tcl $(CIERZO_FLOW)hooks/fastroute.tcl)

$(CIERZO_BUILD)/routed.def: $(CIERZO_BUILD)/route.sum
	rm -f $(CIERZO_FINISH_RESULTS)/5_[234]_* $(CIERZO_FINISH_RESULTS)/5_route* $(CIERZO_FINISH_RESULTS)/6_* \
	  $(CIERZO_FINISH_LOGS)/5_[234]_* $(CIERZO_FINISH_LOGS)/6_*
	cp $(CIERZO_BUILD)/grt.odb $(CIERZO_FINISH_RESULTS)/5_1_grt.odb
	cp $(CIERZO_BUILD)/grt.sdc $(CIERZO_FINISH_RESULTS)/5_1_grt.sdc
	$(CIERZO_FINISH_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(CIERZO_FINISH_ORFS) run RUN_SCRIPT=$(CIERZO_FLOW)eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold
	grep -q '^eco hold: done' $(CIERZO_FINISH_LOGS)/5_4_eco_hold.log
	grep '^eco hold' $(CIERZO_FINISH_LOGS)/5_4_eco_hold.log
	$(CIERZO_FLOW)scan_logs.sh '$(LAYOUT_FAILURE_PATTERN)' $(CIERZO_FINISH_LOGS)
	markers=$$(grep -c '^violation type' $(CIERZO_FINISH_REPORTS)/5_route_drc.rpt || true); \
	  echo "router markers: $$markers, see $(CIERZO_FINISH_REPORTS)/5_route_drc.rpt"; \
	  test "$$markers" -le $(CIERZO_MARKER_LIMIT)
	$(call keep_stage,5_route,routed)

# Final database, extraction, netlist and the merged GDS, then the seal ring and metal fill on the GDS.
.PHONY: final
final: $(CIERZO_FINAL)/cierzo.gds $(CIERZO_FINAL)/cierzo.png

$(CIERZO_BUILD)/final.sum: $(CIERZO_BUILD)/routed.def cierzo-always
	$(call stage_sum,$(CIERZO_TIMING_INPUTS) $(CIERZO_FLOW)hooks/final.tcl $(CIERZO_FLOW)hooks/extraction.tcl \
	  $(CIERZO_FLOW)port_opens.sh $(CIERZO_FLOW)scan_logs.sh)

$(CIERZO_FINAL)/cierzo.def: $(CIERZO_BUILD)/final.sum
	rm -f $(CIERZO_FINISH_RESULTS)/6_* $(CIERZO_FINISH_LOGS)/6_*
	cp $(CIERZO_BUILD)/routed.odb $(CIERZO_FINISH_RESULTS)/5_route.odb
	cp $(CIERZO_BUILD)/routed.sdc $(CIERZO_FINISH_RESULTS)/5_route.sdc
	$(CIERZO_FINISH_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(CIERZO_FINISH_ORFS) do-6_report || test -n "$(CIERZO_DIRTY)"
	$(CIERZO_FLOW)port_opens.sh $(CIERZO_FINISH_LOGS)/6_report.log $(CIERZO_FINISH_RESULTS)/6_final.def || \
	  test -n "$(CIERZO_DIRTY)"
	$(CIERZO_FINISH_ORFS) do-gds
	$(CIERZO_FLOW)scan_logs.sh '$(LAYOUT_FAILURE_PATTERN)' $(CIERZO_FINISH_LOGS) 'RCX-0577\] [0-9]+ faults' || \
	  test -n "$(CIERZO_DIRTY)"
	mkdir -p $(CIERZO_FINAL)
	cp $(CIERZO_FINISH_RESULTS)/6_final.odb $(CIERZO_FINAL)/cierzo.odb
	cp $(CIERZO_FINISH_RESULTS)/6_final.v $(CIERZO_FINAL)/cierzo.v
	cp $(CIERZO_FINISH_RESULTS)/6_final.sdc $(CIERZO_FINAL)/cierzo.sdc
	cp $(CIERZO_FINISH_RESULTS)/6_final.spef $(CIERZO_FINAL)/cierzo.spef || test -n "$(CIERZO_DIRTY)"
	cp $(CIERZO_FINISH_RESULTS)/6_final.gds $(CIERZO_FINAL)/cierzo_merged.gds
	cp $(CIERZO_FINISH_REPORTS)/6_corners.rpt $(CIERZO_FINISH_REPORTS)/6_limits.rpt $(CIERZO_FINISH_REPORTS)/6_paths.rpt \
	  $(CIERZO_FINAL)/ || test -n "$(CIERZO_DIRTY)"
	cp $(CIERZO_FINISH_RESULTS)/6_final.def $@

# The kit's seal ring script runs under KLayout with the kit's technology and PCell library. Fill keeps out
# of the AFE, which has no GDS, by its outline in the DEF.
CIERZO_KLAYOUT = PDK_ROOT=$(PDK_ROOT) PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
  klayout -n sg13g2 -zz

# $(call finish_gds,FOLDER): seal ring and fill on FOLDER/cierzo_merged.gds, by the layout in FOLDER/cierzo.def
define finish_gds
	size=$$(awk '/^DIEAREA/ { print $$7 / 1000.0, $$8 / 1000.0; exit }' $(1)/cierzo.def) && \
	$(CIERZO_KLAYOUT) -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
	  -rd width=$${size% *} -rd height=$${size#* } -rd output=$(1)/sealring.gds
	$(CIERZO_KLAYOUT) -r $(CIERZO_ROOT)/scripts/finish_gds.py -rd input=$(1)/cierzo_merged.gds \
	  -rd seal=$(1)/sealring.gds -rd def_file=$(1)/cierzo.def \
	  -rd black_box=cierzo_afe:$(CIERZO_ROOT)/views/afe/cierzo_afe.lef -rd output=$(1)/cierzo.gds.new \
	  > $(1)/finish_gds.log 2>&1 || (tail -20 $(1)/finish_gds.log; false)
	mv $(1)/cierzo.gds.new $(1)/cierzo.gds
endef

$(CIERZO_FINAL)/cierzo.gds: $(CIERZO_FINAL)/cierzo.def $(CIERZO_ROOT)/scripts/finish_gds.py
	$(call finish_gds,$(CIERZO_FINAL))

$(CIERZO_FINAL)/cierzo.png: $(CIERZO_FINAL)/cierzo.def
	LEFS="$(CIERZO_PICTURE_LEFS)" DEF=$< PNG=$@ $(PICTURE_RUN) $(CIERZO_FLOW)picture.tcl
	test -s $@

# Skew and insertion delay of each clock on the routed design, one corner a session. CLOCK_DEF and CLOCK_SPEF
# point it at another stage, which then goes by estimated wires if it has no SPEF.
CIERZO_SLOW_LIBS = $(CIERZO_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CIERZO_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(CIERZO_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(CIERZO_ROOT)/views/afe/cierzo_afe_slow.lib
CIERZO_FAST_LIBS = $(CIERZO_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(CIERZO_PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(CIERZO_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(CIERZO_ROOT)/views/afe/cierzo_afe_fast.lib
# The AFE's reference clock reaches no register, only the AFE's own pin.
CLOCK_ENDS_AT := afe_ref u_afe/afe_ref
CLOCK_DEF ?= $(CIERZO_FINAL)/cierzo.def
CLOCK_SPEF ?= $(CIERZO_FINAL)/cierzo.spef

.PHONY: clock-report
clock-report: $(CLOCK_DEF)
	LEFS="$(CIERZO_PICTURE_LEFS)" LIBS="$(CIERZO_SLOW_LIBS)" DEF=$(CLOCK_DEF) SPEF=$(CLOCK_SPEF) \
	  SDC=$(CIERZO_ROOT)/constraints/func.sdc PLATFORM_DIR=$(CIERZO_PLATFORM) CORNER=slow CLOCK_ENDS_AT='$(CLOCK_ENDS_AT)' \
	  REPORT=$(dir $(CLOCK_DEF))clocks_slow.rpt openroad -no_init -exit $(CIERZO_ROOT)/scripts/clock_report.tcl
	LEFS="$(CIERZO_PICTURE_LEFS)" LIBS="$(CIERZO_FAST_LIBS)" DEF=$(CLOCK_DEF) SPEF=$(CLOCK_SPEF) \
	  SDC=$(CIERZO_ROOT)/constraints/func.sdc PLATFORM_DIR=$(CIERZO_PLATFORM) CORNER=fast CLOCK_ENDS_AT='$(CLOCK_ENDS_AT)' \
	  REPORT=$(dir $(CLOCK_DEF))clocks_fast.rpt openroad -no_init -exit $(CIERZO_ROOT)/scripts/clock_report.tcl
