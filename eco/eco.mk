# ECOs on a routed database: patched sources, synthesis of the copy, the layout change on the start level's
# database. The settings below give ECO 1 on release 1.1; ECO 2 runs the same stages on ECO 1's database.

ECO_NAME ?= cierzo_eco1
ECO_DIR ?= eco/echo_step
ECO_PREFIX ?= eco1
ECO_BUILD := $(BUILD)/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES ?= $(ECO_DIR)/rtl.patch $(ECO_DIR)/bench.patch
# the bench runs, one a line, in place of the release's
ECO_RUNS ?=
# the level that the ECO starts from: its synthesized netlist and its final database
ECO_START_SYNTH ?= $(CIERZO_BUILD)/synth.v
ECO_START_FINAL ?= $(CIERZO_FINAL)
ECO_SOURCES := $(wildcard rtl/*.sv) $(shell find tb -type f | sort) design.json $(ECO_RUNS)

.PHONY: eco-src
eco-src: $(ECO_BUILD)/design.json

# sources copied and patched
# The copy is redone when the content of the release's sources or of a patch changes.
$(ECO_BUILD)/src.sum: cierzo-always
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCHES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/design.json: $(ECO_BUILD)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	$(PYTHON) -c "import json, sys; \
	  design = json.load(open(sys.argv[1] + '/design.json')); \
	  patched = lambda path: sys.argv[1] + '/' + path if path.startswith(('rtl/', 'tb/')) else path; \
	  design['files'] = [patched(path) for path in design['files']]; \
	  design['bench']['files'] = [patched(path) for path in design['bench']['files']]; \
	  runs = [line.strip() for path in sys.argv[3:] for line in open(path) if line.strip()]; \
	  design['bench']['plusargs'] = runs or design['bench']['plusargs']; \
	  json.dump(design, open(sys.argv[2], 'w'), indent=2)" $(ECO_SRC) $@.new $(ECO_RUNS)
	mv $@.new $@

# synthesis of the patched copy, with the release's script and settings
# Synthesis is redone when the content of the patched RTL or of its settings changes, not when a bench patch
# copies the sources again.
$(ECO_BUILD)/synth.sum: $(ECO_BUILD)/design.json
	@sha256sum $(ECO_SRC)/rtl/*.sv tools/synth.tcl constraints/func.sdc views/afe/cierzo_afe.lef \
	  $(wildcard views/afe/cierzo_afe_*.lib) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sum $(CIERZO_BUILD)/views/sg13g2_io_slow.lib
	$(PYTHON) -c "import json, sys; \
	  files = json.load(open(sys.argv[1]))['files']; \
	  print('\n'.join([path for path in files if path.endswith('cierzo_pkg.sv')] + \
	    sorted(path for path in files if not path.endswith('cierzo_pkg.sv'))))" $(ECO_BUILD)/design.json \
	  > $(ECO_BUILD)/sources.txt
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
ECO_RTL = $(addprefix $(CURDIR)/,$(shell $(PYTHON) -c "import json; \
  print(' '.join(json.load(open('$(ECO_BUILD)/design.json'))['files']))" 2> /dev/null))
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

.PHONY: eco-own-checks eco-restart
eco-own-checks: $(ECO_FINAL)/cierzo.def
	$(ECO_CHECKS) equiv-final scan-sim-final reset-sim ir-afe check-afe $(ECO_PAD_CHECK) \
	  CLOCK_DEF=$(ECO_FINAL)/cierzo.def CLOCK_SPEF=$(ECO_FINAL)/cierzo.spef clock-report
	$(MAKE) --no-print-directory -j 6 eco-echo-probe $(ECO_EXTRA_CHECKS)

# The committed pad list is that of the chip of record, ECO 2's level, which alone holds the layout to it.
ECO_PAD_CHECK ?=

# restart by START after a strobe loss, on the patched bench, as a run of its own outside the sign-off bench
# It passes on BENCH PASS, and stands open while signoff/pending lists it with its failing payload check.
ECO_EXTRA_CHECKS ?=
ECO_RESTART := $(ECO_BUILD)/restart
ECO_RESTART_ROW := $(ECO_PREFIX)_restart
eco-restart: $(ECO_BUILD)/design.json
	@mkdir -p $(ECO_RESTART)
	$(UNIT_SIM) $(ECHO_MODELS) $(addprefix $(ECO_SRC)/,$(RTL)) $(ECO_SRC)/tb/line_pkg.sv views/afe/cierzo_afe_model.sv \
	  $(ECO_SRC)/tb/host_bfm.sv $(ECO_SRC)/tb/cierzo_tb.sv --top cierzo_tb +test=restart +noise_seed=1 \
	  > $(ECO_RESTART)/restart.log 2>&1 || true
	@if [ "$$(tail -n 1 $(ECO_RESTART)/restart.log)" = "BENCH PASS" ]; then \
	  if grep -q '^$(ECO_RESTART_ROW) ' signoff/pending; then echo "FAIL restart passes: remove its pending row"; exit 1; fi; \
	  echo "PASS restart by START, payload bit-exact"; \
	elif grep -q '^$(ECO_RESTART_ROW) ' signoff/pending && [ "$$(grep -c '^BENCH FAIL' $(ECO_RESTART)/restart.log)" = 2 ] && \
	  grep -q '^BENCH FAIL after the restart far end to host bit-exact' $(ECO_RESTART)/restart.log; then \
	  echo "OPEN restart by START: $$(grep '^BENCH FAIL after' $(ECO_RESTART)/restart.log | cut -c 18-), listed in signoff/pending"; \
	else echo "FAIL restart by START"; tail -n 4 $(ECO_RESTART)/restart.log; exit 1; fi

# restarts over far-end delays, roles, codes and lines, one run of the patched bench for each line of the
# ECO's restart_sweep.txt, six at a time; each run checks the payload both ways after every activation
ECO_SWEEP := $(ECO_BUILD)/restart_sweep
ECO_SWEEP_CASES := $(ECO_DIR)/restart_sweep.txt
ECO_SWEEP_RUN = $(UNIT_SIM) $(ECHO_MODELS) $(addprefix $(ECO_SRC)/,$(RTL)) $(ECO_SRC)/tb/line_pkg.sv \
  views/afe/cierzo_afe_model.sv $(ECO_SRC)/tb/host_bfm.sv $(ECO_SRC)/tb/cierzo_tb.sv --top cierzo_tb

.PHONY: eco-restart-sweep
eco-restart-sweep: $(ECO_BUILD)/design.json
	@rm -rf $(ECO_SWEEP) && mkdir -p $(ECO_SWEEP)
	@test -s $(ECO_SWEEP_CASES) || { echo "FAIL restart sweep: no cases in $(ECO_SWEEP_CASES)"; exit 1; }
	@grep -v '^#' $(ECO_SWEEP_CASES) | grep . | xargs -P 6 -L 1 sh -c \
	  '$(ECO_SWEEP_RUN) +test=restart_sweep "$$@" > $(ECO_SWEEP)/$$0.log 2>&1 || true'
	@failed=0; runs=0; for name in $$(grep -v '^#' $(ECO_SWEEP_CASES) | awk 'NF {print $$1}'); do \
	  runs=$$((runs + 1)); \
	  if [ "$$(tail -n 1 $(ECO_SWEEP)/$$name.log)" != "BENCH PASS" ]; then failed=$$((failed + 1)); \
	    echo "  $$name: $$(grep -m 1 '^BENCH FAIL' $(ECO_SWEEP)/$$name.log || tail -n 1 $(ECO_SWEEP)/$$name.log)"; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "PASS restart sweep: $$runs runs, payload bit-exact after every activation"; \
	else echo "FAIL restart sweep: $$failed of $$runs runs"; exit 1; fi

# ECO 1's echo probe and its targets; ECO 2 runs the same probe against release 1.1's logs of ECO 1's level
ECO_PROBE_MK ?= $(ECO_DIR)/probe.mk
-include $(ECO_PROBE_MK)

# ECO 2 on ECO 1's database: ECO 1's patches and then its own, the same stages in a make of their own
ECO2_DIR := eco/port_defects
ECO2 = $(MAKE) --no-print-directory ECO_NAME=cierzo_eco2 ECO_DIR=$(ECO2_DIR) ECO_PREFIX=eco2 \
  ECO_PATCHES="eco/echo_step/rtl.patch eco/echo_step/bench.patch $(ECO2_DIR)/rtl.patch $(ECO2_DIR)/bench.patch" \
  ECO_RUNS=$(ECO2_DIR)/runs.txt ECO_START_SYNTH=$(abspath $(ECO_BUILD))/synth.v ECO_START_FINAL=$(ECO_FINAL) \
  ECO_PROBE_MK=$(ECO_DIR)/probe.mk ECO_PROBE_RELEASE=$(abspath $(ECO_BUILD))/echo/release \
  ECO_EXTRA_CHECKS="eco-restart eco-restart-sweep" ECO_PAD_CHECK=check-pads ECO_CONE_FLAGS="--reuse $(ECO_FINAL)/cierzo.v"

.PHONY: eco2 eco2-src eco2-final eco2-own-checks eco-unit eco2-unit eco2-restart-sweep
eco2-src:
	$(ECO2) eco-src

# unit benches of a patched copy, on its RTL
eco-unit: $(ECO_BUILD)/design.json
	$(MAKE) --no-print-directory unit RTL="$(ECO_RTL)" UNIT_DIR=$(ECO_SRC)/tb/unit UNIT_LOGS=$(ECO_BUILD)/unit

eco2-unit:
	$(ECO2) eco-unit

eco2-restart-sweep:
	$(ECO2) eco-restart-sweep

eco2 eco2-final: $(ECO_FINAL)/cierzo.gds
	$(ECO2) eco-final

eco2-own-checks: eco2-final $(filter $(ECO_PROBE)/release/%,$(ECO_PROBE_LOGS))
	$(ECO2) eco-own-checks
