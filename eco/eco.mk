# ECOs on a routed database: synthesis of a patched copy, the layout change on the start level's database.
# patched.mk makes the copy, with ECO 1 on release 1.1 as its default, and ECO 2 runs the same stages on ECO 1's
# database. The Makefile leaves this file out since cierzo_v2 is laid out again by the whole flow.

# the level that the ECO starts from: its synthesized netlist and its final database
ECO_START_SYNTH ?= $(CIERZO_BUILD)/synth.v
ECO_START_FINAL ?= $(CIERZO_FINAL)
# synthesis of the patched copy, with the release's script and settings
# Synthesis is redone when the content of the patched RTL or of its settings changes, not when a bench patch
# copies the sources again.
$(ECO_BUILD)/synth.sum: $(ECO_BUILD)/design.json
	@sha256sum $(ECO_SRC)/rtl/*.sv tools/synth.tcl constraints/func.sdc views/afe/cierzo_afe.lef \
	  $(wildcard views/afe/cierzo_afe_*.lib) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sum $(ECO_BUILD)/sources.txt $(CIERZO_BUILD)/views/sg13g2_io_slow.lib
	$(SYNTH_RUN) $(abspath $(ECO_BUILD))/synth $(CIERZO_BUILD)/views/sg13g2_io_slow.lib $(abspath $(ECO_BUILD))/sources.txt \
	  > $(ECO_BUILD)/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/synth.log; false)
	@! grep -E '$(SYNTH_FAILURE_PATTERN)' $(ECO_BUILD)/synth.log
	cp $(ECO_BUILD)/synth/synth.v $@

# edits: the cones of changed and new registers, from the release's netlist and the patched copy's
ECO_FINAL := $(abspath $(ECO_BUILD))/final
ECO_LEFS := $(CIERZO_PLATFORM)/lef/sg13g2_stdcell.lef $(CIERZO_PLATFORM)/lef/sg13g2_io.lef \
  $(CIERZO_PLATFORM)/lef/bondpad_70x70.lef \
  $(CIERZO_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef views/afe/cierzo_afe.lef

# The checker compares the release's netlist, with a stub for each new register, with the patched copy's, and
# lists the pins whose cones changed. It refuses a path through a symbolic link, so it runs in the real folder.
ECO_CONES = $(shell realpath -m $(ECO_BUILD))/cones
ECO_CONE_ARGS = --old $(ECO_START_SYNTH) --new $(ECO_BUILD)/synth.v $(addprefix --lef ,$(ECO_LEFS))
# ECO 2 takes each new cone's nets from the start database's gates of the same function where it can; ECO 1
# copied whole cones.
ECO_CONE_FLAGS ?=

$(ECO_BUILD)/cones/reference/ref.v: $(ECO_BUILD)/synth.sum
	rm -rf $(ECO_CONES)/reference
	$(call equivalence_inputs,$(ECO_CONES)/reference,$(ECO_RTL))

$(ECO_BUILD)/cones/points.txt: $(ECO_BUILD)/synth.v $(ECO_START_SYNTH) $(ECO_BUILD)/cones/reference/ref.v \
  eco/cones.py tools/equivalence.mk tools/equivalence_points.py
	rm -rf $(ECO_CONES)/points
	mkdir -p $(ECO_CONES)/points/in
	$(PYTHON) eco/cones.py $(ECO_CONE_ARGS) --golden $(ECO_CONES)/points/in/golden.v \
	  --candidate $(ECO_CONES)/points/in/candidate.v
	cp $(ECO_CONES)/reference/ref.v.boxes $(ECO_CONES)/reference/pads.lib $(ECO_CONES)/points/in/
	$(call equivalence_points_job,$(ECO_CONES)/points)
	cd $(ECO_CONES)/points && status=0 && { $(EQUIV_RUN) > run.log 2>&1 || status=$$?; } && echo $$status > exit
	grep -E '$(EQUIV_VERDICT_PATTERN)' $(ECO_CONES)/points/run.log | cut -c 1-300
	$(EQUIV_POINTS) $(ECO_CONES)/points/report.json > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/edits.tcl: $(ECO_BUILD)/cones/points.txt $(ECO_START_FINAL)/cierzo.def eco/cones.py
	$(PYTHON) eco/cones.py $(ECO_CONE_ARGS) --points $< --def $(ECO_START_FINAL)/cierzo.def \
	  --liberty $(CIERZO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --prefix $(ECO_PREFIX) --edits $@.new --report $(ECO_BUILD)/cones.txt $(ECO_CONE_FLAGS)
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The ECO stage runs in a flow variant of its own, on a copy of the start level's final database.
ECO_RESULTS := $(CIERZO_WORK)/results/ihp-sg13g2/cierzo/$(ECO_PREFIX)
ECO_LOGS := $(CIERZO_WORK)/logs/ihp-sg13g2/cierzo/$(ECO_PREFIX)
ECO_REPORTS := $(CIERZO_WORK)/reports/ihp-sg13g2/cierzo/$(ECO_PREFIX)
ECO_ORFS = $(CIERZO_FINISH_ORFS) FLOW_VARIANT=$(ECO_PREFIX)

.PHONY: eco eco-final
eco eco-final: $(ECO_FINAL)/cierzo.gds

$(ECO_FINAL)/cierzo.def: $(ECO_BUILD)/edits.tcl eco/eco.tcl $(ECO_START_FINAL)/cierzo.def
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_FINAL)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_FINAL)
	cp $(ECO_START_FINAL)/cierzo.odb $(ECO_RESULTS)/6_final.odb
	cp $(ECO_START_FINAL)/cierzo.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=7_eco \
	  ECO_EDITS=$(abspath $(ECO_BUILD))/edits.tcl ECO_PREFIX=$(ECO_PREFIX) ECO_REPORT_DIR=$(ECO_FINAL)
	grep -q '^eco: done' $(ECO_LOGS)/7_eco.log
	grep '^eco' $(ECO_LOGS)/7_eco.log | tee $(ECO_FINAL)/eco.txt
	$(CIERZO_FLOW)scan_logs.sh '$(LAYOUT_FAILURE_PATTERN)' $(ECO_LOGS)
	$(ECO_ORFS) do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)/cierzo.odb
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/cierzo.v
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_FINAL)/cierzo.sdc
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/cierzo.spef
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/cierzo_merged.gds
	cp $(ECO_REPORTS)/eco_*.rpt $(ECO_FINAL)/
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO_FINAL)/cierzo.gds: $(ECO_FINAL)/cierzo.def scripts/finish_gds.py
	$(call finish_gds,$(ECO_FINAL))

# own checks of the ECO level: the release's checks, pointed at the ECO's database, its sign-off run and
# the patched RTL, and never allowed to lay out the release again
ECO_CHECKS = $(MAKE) --no-print-directory -o $(ECO_FINAL)/cierzo.def -o $(ECO_FINAL)/cierzo.odb \
  CIERZO_FINAL=$(ECO_FINAL) CIERZO_CHECKS=$(abspath $(ECO_BUILD))/checks CHECKS_RTL="$(ECO_RTL)" \
  CIERZO_SIGNOFF=$(CURDIR)/$(BUILD)/signoff/$(ECO_NAME) HANDOFF_LEVEL=$(ECO_NAME) \
  PADS_DIR=$(abspath $(ECO_BUILD))/pads PADS_DUMP=$(abspath $(ECO_BUILD))/pads/pads.tsv

.PHONY: eco-own-checks
eco-own-checks: $(ECO_FINAL)/cierzo.def
	$(ECO_CHECKS) equiv-final scan-sim-final reset-sim ir-afe check-afe $(ECO_PAD_CHECK) \
	  CLOCK_DEF=$(ECO_FINAL)/cierzo.def CLOCK_SPEF=$(ECO_FINAL)/cierzo.spef clock-report
	$(MAKE) --no-print-directory -j 6 eco-echo-probe $(ECO_EXTRA_CHECKS)

# The committed pad list is that of the chip of record, ECO 2's level, which alone holds the layout to it.
ECO_PAD_CHECK ?=

# further checks of ECO 2
ECO_EXTRA_CHECKS ?=
# ECO 2 on ECO 1's database: ECO 1's patches and then its own, the same stages in a make of their own
ECO2_DIR := eco/port_defects
ECO2 = $(MAKE) --no-print-directory ECO_NAME=cierzo_eco2 ECO_DIR=$(ECO2_DIR) ECO_PREFIX=eco2 \
  ECO_PATCHES="eco/echo_step/rtl.patch eco/echo_step/bench.patch $(ECO2_DIR)/rtl.patch $(ECO2_DIR)/bench.patch" \
  ECO_RUNS=$(ECO2_DIR)/runs.txt ECO_START_SYNTH=$(abspath $(ECO_BUILD))/synth.v ECO_START_FINAL=$(ECO_FINAL) \
  ECO_PROBE_RELEASE=$(abspath $(ECO_BUILD))/echo/release \
  ECO_EXTRA_CHECKS="eco-restart eco-restart-sweep" ECO_PAD_CHECK=check-pads ECO_CONE_FLAGS="--reuse $(ECO_FINAL)/cierzo.v"

.PHONY: eco2 eco2-src eco2-final eco2-own-checks eco2-unit eco2-restart-sweep
eco2-src:
	$(ECO2) eco-src

eco2-unit:
	$(ECO2) eco-unit

eco2-restart-sweep:
	$(ECO2) eco-restart-sweep

eco2 eco2-final: $(ECO_FINAL)/cierzo.gds
	$(ECO2) eco-final

eco2-own-checks: eco2-final $(filter $(ECO_PROBE)/release/%,$(ECO_PROBE_LOGS))
	$(ECO2) eco-own-checks
