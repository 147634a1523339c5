# cierzo hand-off: views of the signed-off chip, pad list, timing and IR reports

CIERZO_HANDOFF_FLOW := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
CIERZO_ROOT ?= $(abspath $(CIERZO_HANDOFF_FLOW)..)
CIERZO_BUILD ?= $(CIERZO_ROOT)/build/cierzo
# The hand-off is the chip of record, cierzo_v2. HANDOFF_LEVEL=cierzo points every target here at release 1.1.
HANDOFF_LEVEL ?= cierzo_v2
HANDOFF_SIGNOFF ?= $(CIERZO_ROOT)/build/signoff/$(HANDOFF_LEVEL)
include $(CIERZO_ROOT)/tools/tools.mk

HANDOFF ?= $(CIERZO_ROOT)/build/handoff
HANDOFF_FINAL ?= $(CIERZO_ROOT)/build/$(HANDOFF_LEVEL)/final
HANDOFF_SCRIPTS := $(CIERZO_HANDOFF_FLOW)handoff
HANDOFF_THREADS ?= 2
HANDOFF_RUN = $(LAYOUT_TOOL) -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_READ = openroad -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# views of the kit, as sign-off reads them
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
HANDOFF_TECH_LEF := $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef
HANDOFF_CELL_LEFS := $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef $(HANDOFF_PLATFORM)/lef/sg13g2_io.lef \
  $(HANDOFF_PLATFORM)/lef/bondpad_70x70.lef $(HANDOFF_KIT)/sg13g2_sram/lef/$(HANDOFF_SRAM).lef \
  $(CIERZO_ROOT)/views/afe/cierzo_afe.lef

# corners: sign-off's name, the kit's cell, pad and SRAM views, and the AFE's own
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_CORNER_slow := slow_1p08V_125C
HANDOFF_CORNER_typ := typ_1p20V_25C
HANDOFF_CORNER_fast := fast_1p32V_m40C
HANDOFF_LIBS_slow := $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(HANDOFF_KIT)/sg13g2_sram/lib/$(HANDOFF_SRAM)_slow_1p08V_125C.lib $(CIERZO_ROOT)/views/afe/cierzo_afe_slow.lib
HANDOFF_LIBS_typ := $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(HANDOFF_KIT)/sg13g2_sram/lib/$(HANDOFF_SRAM)_typ_1p20V_25C.lib $(CIERZO_ROOT)/views/afe/cierzo_afe_typ.lib
HANDOFF_LIBS_fast := $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(HANDOFF_KIT)/sg13g2_sram/lib/$(HANDOFF_SRAM)_fast_1p32V_m55C.lib $(CIERZO_ROOT)/views/afe/cierzo_afe_fast.lib

HANDOFF_ODB := $(HANDOFF_FINAL)/cierzo.odb
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/lib/cierzo_$(mode)_$(corner).lib))
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/cierzo_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/cierzo_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF)/cierzo.gds $(HANDOFF)/cierzo.lef $(HANDOFF)/cierzo.v $(HANDOFF)/cierzo_pg.v \
  $(HANDOFF_MODELS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

.PHONY: handoff handoff-inputs handoff-readback handoff-fault

handoff: handoff-readback

# The views come from the signed-off run, so its database and sign-off's output must both be there, and the
# database and constraints must be the ones that sign-off recorded.
handoff-inputs:
	@for file in $(HANDOFF_ODB) $(HANDOFF_FINAL)/cierzo.def $(HANDOFF_FINAL)/cierzo.gds $(HANDOFF_SIGNOFF)/report.json \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_CORNER_$(corner)).spef); do \
	  test -s $$file || { echo "hand-off: $$file is missing or empty, run make signoff first"; exit 1; }; done
	python3 $(HANDOFF_SCRIPTS)/signed_off.py $(HANDOFF_SIGNOFF)/report.json \
	  build/$(HANDOFF_LEVEL)/final/cierzo.def=$(HANDOFF_FINAL)/cierzo.def \
	  build/$(HANDOFF_LEVEL)/final/cierzo.gds=$(HANDOFF_FINAL)/cierzo.gds \
	  $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc=$(CIERZO_ROOT)/constraints/$(mode).sdc)

# merged GDS with fill and seal ring, as make final wrote it
$(HANDOFF)/cierzo.gds: handoff-inputs
	mkdir -p $(dir $@)
	cmp -s $(HANDOFF_FINAL)/cierzo.gds $@ || cp $(HANDOFF_FINAL)/cierzo.gds $@

# abstract and netlists
$(HANDOFF)/cierzo.v: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/abstract.tcl | handoff-inputs
	mkdir -p $(HANDOFF)/logs
	ODB=$(HANDOFF_ODB) LEF=$(HANDOFF)/cierzo.lef NETLIST=$@ NETLIST_PG=$(HANDOFF)/cierzo_pg.v \
	  LEFT_OUT=$(HANDOFF)/logs/left_out.txt \
	  $(HANDOFF_RUN) $(HANDOFF_SCRIPTS)/abstract.tcl > $(HANDOFF)/logs/abstract.log 2>&1 || \
	  (tail -20 $(HANDOFF)/logs/abstract.log; false)
	! grep -E '$(LAYOUT_FAILURE_PATTERN)' $(HANDOFF)/logs/abstract.log

$(HANDOFF)/cierzo.lef $(HANDOFF)/cierzo_pg.v: $(HANDOFF)/cierzo.v

# SPEF: sign-off's own extraction at each corner, the parasitics that the chip was signed off with
define handoff_spef
$(HANDOFF)/spef/cierzo_$(1).spef: $(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_CORNER_$(1)).spef | handoff-inputs
	mkdir -p $$(dir $$@)
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(corner))))

# SDC of each mode, as signed off
$(HANDOFF)/sdc/cierzo_%.sdc: $(CIERZO_ROOT)/constraints/%.sdc | handoff-inputs
	mkdir -p $(dir $@)
	cp $< $@

# Interface timing model of each mode and corner, in a session of its own: with several corners loaded, a
# model takes the slow corner's clock-to-output.
$(HANDOFF)/model/%.sdc: $(CIERZO_ROOT)/constraints/%.sdc
	mkdir -p $(dir $@)
	sed '/^ *set_driving_cell/d' $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

define handoff_model
$(HANDOFF)/lib/cierzo_$(1)_$(2).lib: $(HANDOFF)/model/$(1).sdc $(HANDOFF)/spef/cierzo_$(2).spef $(HANDOFF_ODB) \
  $(HANDOFF_SCRIPTS)/timing_model.tcl
	mkdir -p $$(dir $$@) $(HANDOFF)/logs
	LIBS="$(HANDOFF_LIBS_$(2))" ODB=$(HANDOFF_ODB) SPEF=$(HANDOFF)/spef/cierzo_$(2).spef \
	  SDC=$(HANDOFF)/model/$(1).sdc LIBRARY=cierzo_$(1)_$(2) MODEL=$$@ \
	  $(HANDOFF_RUN) $(HANDOFF_SCRIPTS)/timing_model.tcl > $(HANDOFF)/logs/model_$(1)_$(2).log 2>&1 || \
	  (tail -20 $(HANDOFF)/logs/model_$(1)_$(2).log; false)
	! grep -E '$(LAYOUT_FAILURE_PATTERN)' $(HANDOFF)/logs/model_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_model,$(mode),$(corner)))))

# Each view is read back once in the tool that takes it: the GDS in KLayout, the LEF and both netlists into
# fresh databases, each model into the timer, and each corner's SPEF with the netlist and each mode's SDC.
# The READBACK_ variables point the read-back at other files, as the fault case below does.
READBACK_DIR ?= $(HANDOFF)/check
READBACK_GDS ?= $(HANDOFF)/cierzo.gds
READBACK_LEF ?= $(HANDOFF)/cierzo.lef
READBACK_NETLIST ?= $(HANDOFF)/cierzo.v
READBACK_NETLIST_PG ?= $(HANDOFF)/cierzo_pg.v
READBACK_MODELS ?= $(HANDOFF_MODELS)
READBACK_LEFT_OUT ?= $(HANDOFF)/logs/left_out.txt
READBACK_PAIRS ?= $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(corner)-$(mode)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval READBACK_SPEF_$(corner) ?= $(HANDOFF)/spef/cierzo_$(corner).spef))
$(foreach mode,$(HANDOFF_MODES),$(eval READBACK_SDC_$(mode) ?= $(HANDOFF)/sdc/cierzo_$(mode).sdc))
READBACK_ENV = TECH_LEF=$(HANDOFF_TECH_LEF) LEFS="$(HANDOFF_CELL_LEFS)"
READBACK_FAILURE = \[ERROR|Error|not found|STA-0337|STA-0338|STA-0339|STA-0340|STA-0341|STA-0342|STA-0343|STA-0344

.PHONY: handoff-readback-gds handoff-readback-lef handoff-readback-netlist handoff-readback-models \
  handoff-readback-timing

handoff-readback: $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory handoff-readback-gds handoff-readback-lef handoff-readback-netlist \
	  handoff-readback-models handoff-readback-timing
	cd $(HANDOFF) && find . -type f ! -path './check/*' ! -path './logs/*' ! -path './model/*' \
	  ! -path './fault/*' ! -name MANIFEST -printf '%P\n' | sort | xargs sha256sum > MANIFEST
	@echo "hand-off: $$(wc -l < $(HANDOFF)/MANIFEST) views in $(HANDOFF), each read back"

handoff-readback-gds:
	mkdir -p $(READBACK_DIR)
	test -s $(READBACK_GDS)
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/readback_gds.py $(READBACK_GDS) $(READBACK_LEF) | tee $(READBACK_DIR)/gds.txt

handoff-readback-lef:
	mkdir -p $(READBACK_DIR)
	test -s $(READBACK_LEF)
	status=0; $(READBACK_ENV) LEF=$(READBACK_LEF) PINS=$(READBACK_DIR)/lef_pins.txt \
	  $(HANDOFF_READ) $(HANDOFF_SCRIPTS)/readback_lef.tcl > $(READBACK_DIR)/lef.log 2>&1 || status=$$?; \
	  grep -E 'read-back|$(READBACK_FAILURE)' $(READBACK_DIR)/lef.log | head -5; test $$status = 0
	! grep -qE '$(READBACK_FAILURE)' $(READBACK_DIR)/lef.log

# The netlist's ports must be the abstract's signal pins, with their directions, and the netlist with supply
# pins must have every pin of the abstract.
handoff-readback-netlist:
	mkdir -p $(READBACK_DIR)
	for netlist in $(READBACK_NETLIST) $(READBACK_NETLIST_PG); do \
	  name=$$(basename $$netlist .v); test -s $$netlist; status=0; \
	  $(READBACK_ENV) NETLIST=$$netlist PORTS=$(READBACK_DIR)/$$name.ports $(HANDOFF_READ) $(HANDOFF_SCRIPTS)/readback_netlist.tcl \
	    > $(READBACK_DIR)/$$name.log 2>&1 || status=$$?; \
	  grep -E 'read-back|$(READBACK_FAILURE)' $(READBACK_DIR)/$$name.log | head -5; test $$status = 0; \
	  ! grep -qE '$(READBACK_FAILURE)' $(READBACK_DIR)/$$name.log; done
	test -s $(READBACK_DIR)/lef_pins.txt
	awk '$$3 != "POWER" && $$3 != "GROUND" { print $$1, $$2 }' $(READBACK_DIR)/lef_pins.txt | sort > $(READBACK_DIR)/lef_signals.txt
	awk '{ print $$1, $$2 }' $(READBACK_DIR)/$(basename $(notdir $(READBACK_NETLIST))).ports | sort > $(READBACK_DIR)/netlist_signals.txt
	diff $(READBACK_DIR)/lef_signals.txt $(READBACK_DIR)/netlist_signals.txt
	diff <(awk '{ print $$1 }' $(READBACK_DIR)/lef_pins.txt | sort) \
	  <(awk '{ print $$1 }' $(READBACK_DIR)/$(basename $(notdir $(READBACK_NETLIST_PG))).ports | sort)
	@echo "read-back: both netlists link, with the abstract's $$(wc -l < $(READBACK_DIR)/lef_pins.txt) pins"

# Each model goes into a timer of its own, because a timer that holds one cell in several libraries takes
# them for corners of one another and warns of every arc that the other mode lacks.
handoff-readback-models:
	mkdir -p $(READBACK_DIR)
	test -s $(READBACK_DIR)/lef_pins.txt
	awk '$$3 != "POWER" && $$3 != "GROUND" { print $$1, tolower($$2) }' $(READBACK_DIR)/lef_pins.txt | sort \
	  > $(READBACK_DIR)/lef_model_pins.txt
	for model in $(READBACK_MODELS); do \
	  name=$$(basename $$model .lib); \
	  test -s $$model || { echo "read-back: $$model is missing or empty"; exit 1; }; \
	  status=0; MODELS=$$model PINS=$(READBACK_DIR)/$$name.pins sta -no_init -no_splash -exit \
	    $(HANDOFF_SCRIPTS)/readback_model.tcl > $(READBACK_DIR)/$$name.log 2>&1 || status=$$?; \
	  grep -E 'read-back|$(READBACK_FAILURE)' $(READBACK_DIR)/$$name.log; test $$status = 0; \
	  ! grep -qE '$(READBACK_FAILURE)|Warning' $(READBACK_DIR)/$$name.log; \
	  diff $(READBACK_DIR)/lef_model_pins.txt <(awk '{ print $$2, $$3 }' $(READBACK_DIR)/$$name.pins | sort); \
	done

# Sign-off's SPEF still names the bond pads, corners and pad fillers that the netlist leaves out, so a SPEF
# name that the netlist lacks passes only when it is one of those.
handoff-readback-timing:
	mkdir -p $(READBACK_DIR)
	test -s $(READBACK_LEFT_OUT)
	$(foreach corner,$(HANDOFF_CORNERS),spef_$(corner)="$(READBACK_SPEF_$(corner))"; libs_$(corner)="$(HANDOFF_LIBS_$(corner))";) \
	$(foreach mode,$(HANDOFF_MODES),sdc_$(mode)="$(READBACK_SDC_$(mode))";) \
	for pair in $(READBACK_PAIRS); do \
	  corner=$${pair%-*}; mode=$${pair#*-}; eval spef=\$$spef_$$corner libs=\$$libs_$$corner sdc=\$$sdc_$$mode; \
	  test -s "$$spef"; status=0; \
	  $(READBACK_ENV) LIBS="$$libs" NETLIST=$(READBACK_NETLIST) SPEF=$$spef SDC="$$sdc" \
	    $(HANDOFF_READ) $(HANDOFF_SCRIPTS)/readback_spef.tcl > $(READBACK_DIR)/timing_$$pair.log 2>&1 || status=$$?; \
	  grep -E 'read-back|\[ERROR|Error' $(READBACK_DIR)/timing_$$pair.log; test $$status = 0; \
	  awk 'NR == FNR { left[$$1] = 1; next } \
	    /STA-16(48|50)\]/ { name = $$0; sub(/.* (instance|net) /, "", name); sub(/ not found.*/, "", name); \
	      sub(/:.*/, "", name); if (!(name in left)) { print "read-back: SPEF names " name ", not in the netlist"; bad = 1 } \
	      next } \
	    /$(READBACK_FAILURE)/ { print; bad = 1 } END { exit bad }' $(READBACK_LEFT_OUT) $(READBACK_DIR)/timing_$$pair.log || exit 1; \
	done

# The read-back on bad views: a LEF cut in half, a timing model cut in half, a SPEF cut short, a netlist that
# ends inside its module, a truncated GDS and an SDC that names a port the chip lacks. Each must fail, and
# the changed SDC must also fail the comparison with what sign-off read.
HANDOFF_FAULT := $(HANDOFF)/fault
handoff-fault: $(HANDOFF_VIEWS)
	test -s $(HANDOFF)/check/lef_pins.txt || $(MAKE) --no-print-directory handoff-readback-lef
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)
	head -c $$(( $$(stat -c %s $(HANDOFF)/cierzo.lef) / 2 )) $(HANDOFF)/cierzo.lef > $(HANDOFF_FAULT)/cierzo.lef
	head -c $$(( $$(stat -c %s $(HANDOFF)/lib/cierzo_func_slow.lib) / 2 )) $(HANDOFF)/lib/cierzo_func_slow.lib \
	  > $(HANDOFF_FAULT)/cierzo_func_slow.lib
	head -c $$(( $$(stat -c %s $(HANDOFF)/spef/cierzo_slow.spef) * 3 / 4 )) $(HANDOFF)/spef/cierzo_slow.spef \
	  > $(HANDOFF_FAULT)/cierzo_slow.spef
	head -n $$(( $$(wc -l < $(HANDOFF)/cierzo.v) - 50 )) $(HANDOFF)/cierzo.v > $(HANDOFF_FAULT)/cierzo.v
	head -c 1000000 $(HANDOFF)/cierzo.gds > $(HANDOFF_FAULT)/cierzo.gds
	sed 's/get_ports {irq led_link\[\*\]}/get_ports {irq led_link[*] afe_ref_out}/' $(HANDOFF)/sdc/cierzo_func.sdc \
	  > $(HANDOFF_FAULT)/cierzo_func.sdc
	! cmp -s $(HANDOFF)/sdc/cierzo_func.sdc $(HANDOFF_FAULT)/cierzo_func.sdc
	status=0; python3 $(HANDOFF_SCRIPTS)/signed_off.py $(HANDOFF_SIGNOFF)/report.json \
	  constraints/func.sdc=$(HANDOFF_FAULT)/cierzo_func.sdc > $(HANDOFF_FAULT)/inputs.txt 2>&1 || status=$$?; \
	  cat $(HANDOFF_FAULT)/inputs.txt; test $$status = 1
	grep -q 'is not the constraints/func.sdc that sign-off read' $(HANDOFF_FAULT)/inputs.txt
	$(call handoff_fails,gds,READBACK_GDS=$(HANDOFF_FAULT)/cierzo.gds)
	$(call handoff_fails,lef,READBACK_LEF=$(HANDOFF_FAULT)/cierzo.lef)
	$(call handoff_fails,netlist,READBACK_NETLIST=$(HANDOFF_FAULT)/cierzo.v)
	$(call handoff_fails,models,READBACK_MODELS=$(HANDOFF_FAULT)/cierzo_func_slow.lib)
	$(call handoff_fails,timing,READBACK_SPEF_slow=$(HANDOFF_FAULT)/cierzo_slow.spef READBACK_PAIRS=slow-func,spef)
	$(call handoff_fails,timing,READBACK_SDC_func=$(HANDOFF_FAULT)/cierzo_func.sdc READBACK_PAIRS=slow-func,sdc)
	@echo "hand-off fault: every bad view failed its read-back"

# $(call handoff_fails,VIEW,SETTINGS[,NAME]): the read-back of VIEW with SETTINGS, in a folder of its own, must fail
define handoff_fails
	rm -rf $(HANDOFF_FAULT)/$(or $(3),$(1))
	mkdir -p $(HANDOFF_FAULT)/$(or $(3),$(1))
	cp $(HANDOFF)/check/lef_pins.txt $(HANDOFF_FAULT)/$(or $(3),$(1))/
	status=0; $(MAKE) --no-print-directory handoff-readback-$(1) READBACK_DIR=$(HANDOFF_FAULT)/$(or $(3),$(1)) $(2) \
	  > $(HANDOFF_FAULT)/$(or $(3),$(1))/make.txt 2>&1 || status=$$?; \
	  grep -E '^read-back|^Error|LEFPARS|not found|^[<>]' $(HANDOFF_FAULT)/$(or $(3),$(1))/make.txt | head -n 3 || true; \
	  test $$status != 0 && echo "hand-off fault: the bad $(or $(3),$(1)) view fails its read-back"
endef

# pad list and pinout, from the routed database
.PHONY: pads check-pads check-pads-fault
PADS_DIR := $(CIERZO_ROOT)/build/$(HANDOFF_LEVEL)/pads
PADS_DUMP := $(PADS_DIR)/pads.tsv
PADS_TABLE = python3 $(CIERZO_ROOT)/scripts/pad_table.py $(PADS_DUMP)

$(PADS_DUMP): $(HANDOFF_ODB) $(CIERZO_ROOT)/scripts/pad_dump.tcl
	mkdir -p $(dir $@)
	ODB=$(HANDOFF_ODB) PADS=$@.new $(HANDOFF_RUN) $(CIERZO_ROOT)/scripts/pad_dump.tcl > $(PADS_DIR)/dump.log 2>&1 || \
	  (tail -20 $(PADS_DIR)/dump.log; false)
	mv $@.new $@

# RUN names the run whose database the table comes from.
pads: $(PADS_DUMP)
	$(PADS_TABLE) --write $(CIERZO_ROOT)/doc/pads.rst $(if $(RUN),--run $(RUN))

check-pads: $(PADS_DUMP)
	$(PADS_TABLE) --check $(CIERZO_ROOT)/doc/pads.rst

# The fault case gives the hclk pad an output cell in a copy of the table, which must be found.
check-pads-fault: $(PADS_DUMP)
	sed -f $(CIERZO_ROOT)/tests/cases/pads_fault.sed $(CIERZO_ROOT)/doc/pads.rst > $(PADS_DIR)/pads_fault.rst
	! cmp -s $(CIERZO_ROOT)/doc/pads.rst $(PADS_DIR)/pads_fault.rst
	status=0; $(PADS_TABLE) --check $(PADS_DIR)/pads_fault.rst > $(PADS_DIR)/pads_fault.txt 2>&1 || status=$$?; \
	  cat $(PADS_DIR)/pads_fault.txt; test $$status = 1
	grep -q "(hclk): pad cell is 'sg13g2_IOPadOut16mA' in the table" $(PADS_DIR)/pads_fault.txt

# timing and IR reports of the signed-off run, from its database, SDC and parasitics
REPORTS ?= $(CIERZO_ROOT)/build/reports
REPORTS_RUN ?=
REPORTS_AFE := u_afe

.PHONY: reports reports-timing reports-timing-fault reports-ir reports-ir-case reports-ir-missing

reports: reports-timing reports-ir

# The reports read the DEF in the open timer, as sign-off does, and so give its figures to the picosecond.
# They depend on the database, which its rule writes with the DEF, because the DEF's own rule would lay the
# chip out again.
define report_session
$(REPORTS)/timing/$(1)_$(2).rpt: $(CIERZO_ROOT)/constraints/$(1).sdc $(HANDOFF_ODB) \
  $(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_CORNER_$(2)).spef $(CIERZO_ROOT)/scripts/timing_report.tcl | handoff-inputs
	mkdir -p $$(dir $$@)
	LEFS="$(HANDOFF_TECH_LEF) $(HANDOFF_CELL_LEFS)" LIBS="$(HANDOFF_LIBS_$(2))" DEF=$(HANDOFF_FINAL)/cierzo.def \
	  SPEF=$(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_CORNER_$(2)).spef \
	  SDC=$(CIERZO_ROOT)/constraints/$(1).sdc SDC_NAME=constraints/$(1).sdc MODE=$(1) CORNER=$(HANDOFF_CORNER_$(2)) \
	  AFE=$(REPORTS_AFE) REPORT=$$@.new $(HANDOFF_READ) $(CIERZO_ROOT)/scripts/timing_report.tcl \
	  > $(REPORTS)/timing/$(1)_$(2).log 2>&1 || (tail -20 $(REPORTS)/timing/$(1)_$(2).log; false)
	! grep -E '$(LAYOUT_FAILURE_PATTERN)' $(REPORTS)/timing/$(1)_$(2).log
	grep -q '^== AFE pins' $$@.new
	mv $$@.new $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call report_session,$(mode),$(corner)))))

REPORTS_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(REPORTS)/timing/$(mode)_$(corner).rpt))

reports-timing: $(REPORTS_TIMING)
	for file in $(REPORTS_TIMING); do test "$$(grep -c '^summary' $$file)" = 1; done
	{ echo "Timing report of cierzo_chip$(if $(REPORTS_RUN), from run $(REPORTS_RUN)), each mode and corner"; echo; \
	  grep -h '^summary' $(REPORTS_TIMING); echo; \
	  for file in $(REPORTS_TIMING); do echo; echo "######## $$(basename $$file .rpt)"; cat $$file; done; } \
	  > $(REPORTS)/timing.rpt.new
	mv $(REPORTS)/timing.rpt.new $(REPORTS)/timing.rpt
	sed -n '1,/^$$/d; /^$$/q; p' $(REPORTS)/timing.rpt

# The fault case times the chip with the constraints less their clocks, which leaves no constrained path, and
# the report must refuse to stand in figures for it.
reports-timing-fault: | handoff-inputs
	mkdir -p $(REPORTS)/fault
	grep -v '^create_clock' $(CIERZO_ROOT)/constraints/func.sdc > $(REPORTS)/fault/func_no_clocks.sdc
	status=0; LEFS="$(HANDOFF_TECH_LEF) $(HANDOFF_CELL_LEFS)" LIBS="$(HANDOFF_LIBS_slow)" \
	  DEF=$(HANDOFF_FINAL)/cierzo.def SPEF=$(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_CORNER_slow).spef \
	  SDC=$(REPORTS)/fault/func_no_clocks.sdc SDC_NAME=func_no_clocks.sdc MODE=func CORNER=$(HANDOFF_CORNER_slow) \
	  AFE=$(REPORTS_AFE) REPORT=$(REPORTS)/fault/func_slow.rpt $(HANDOFF_READ) $(CIERZO_ROOT)/scripts/timing_report.tcl \
	  > $(REPORTS)/fault/func_slow.log 2>&1 || status=$$?; test $$status != 0
	grep 'timing report: func slow_1p08V_125C has no constrained path' $(REPORTS)/fault/func_slow.log
	! grep -q '^summary' $(REPORTS)/fault/func_slow.rpt

# IR drop of each rail and at the AFE's 1.2 V interface pins, from sign-off's ir output. Without that output
# the report fails; it never stands in a zero.
REPORTS_IR = python3 $(CIERZO_ROOT)/scripts/ir_report.py --rail VDD=1.2 --rail VSS=0 --limit-pct 3 \
  $(if $(REPORTS_RUN),--run '$(REPORTS_RUN)')

# $(call ir_report,IR_FOLDER,DEF,REPORT,SIGN-OFF REPORT): the rails, then the AFE pins, whose check may find
# a pin over the limit but must not fail to read its input
define ir_report
	mkdir -p $(dir $(3))
	$(REPORTS_IR) --ir $(1) $(if $(4),--report $(4)) > $(3).new
	echo >> $(3).new
	status=0; $(CHECKS_IR_DROP) --ir $(1) --def $(2) >> $(3).new 2>&1 || status=$$?; \
	  test $$status = 0 || grep -q '^AFE IR drop: FAIL' $(3).new || { tail -n 2 $(3).new; false; }
	mv $(3).new $(3)
	cat $(3)
endef

reports-ir: | handoff-inputs
	$(call ir_report,$(HANDOFF_SIGNOFF)/ir,$(HANDOFF_FINAL)/cierzo.def,$(REPORTS)/ir.rpt,$(HANDOFF_SIGNOFF)/report.json)
	$(call ir_map,VDD,1.2)
	$(call ir_map,VSS,0)

# $(call ir_map,NET,VOLTS): the rail's drop map, worst drop of each 10 um tile, with its scale written under it
define ir_map
	python3 $(CIERZO_ROOT)/scripts/ir_map.py $(HANDOFF_SIGNOFF)/ir/$(1).voltage.csv --supply $(2) --die \
	  $$(awk '/^DIEAREA/ { print $$7 / 1000.0; exit }' $(HANDOFF_FINAL)/cierzo.def) --out $(REPORTS)/ir_$(1).ppm \
	  | tee $(REPORTS)/ir_$(1).txt
	magick $(REPORTS)/ir_$(1).ppm -filter point -resize 608x608 -gravity south -background white -splice 0x24 \
	  -font DejaVu-Sans -pointsize 14 -annotate +0+4 \
	  "$(1) drop, blue 0 to red $$(sed -n 's/.*worst drop \([0-9.]*\) mV.*/\1/p' $(REPORTS)/ir_$(1).txt) mV$(if $(REPORTS_RUN), (run $(REPORTS_RUN)))" \
	  $(REPORTS)/ir_$(1).png
endef

# the README's drop map, a copy of the VDD map of the signed-off run
.PHONY: doc-ir-picture
doc-ir-picture:
	test -s $(REPORTS)/ir_VDD.png
	magick $(REPORTS)/ir_VDD.png -colors 64 $(CIERZO_ROOT)/doc/cierzo_ir_vdd.png

# the IR report on the small made-up case, and on a sign-off folder without ir output, which must fail
reports-ir-case:
	$(call ir_report,$(CHECKS_CASES)/ir_afe,$(CHECKS_CASES)/ir_afe/cierzo.def,$(REPORTS)/ir_case.rpt,)

reports-ir-missing:
	mkdir -p $(REPORTS)/ir_missing
	status=0; $(REPORTS_IR) --ir $(REPORTS)/ir_missing/ir > $(REPORTS)/ir_missing/report.txt 2>&1 || status=$$?; \
	  cat $(REPORTS)/ir_missing/report.txt; test $$status = 2
	grep -q 'the ir output of sign-off is missing' $(REPORTS)/ir_missing/report.txt
	! grep -q '^VDD' $(REPORTS)/ir_missing/report.txt

