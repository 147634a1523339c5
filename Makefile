# cierzo: build, test and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

BUILD := build
CONFIG := signoff/cierzo.toml
THREADS ?= 8
PYTHON ?= python3

RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

-include tools/tools.mk
-include flow/flow.mk
-include flow/checks.mk
-include flow/handoff.mk
-include eco/patched.mk

.PHONY: help test check signoff signoff-level v2-design-check v2-placed-checks views cases lint loop unit echo-probe \
  design-check early own-faults afe-placed density-windows density-windows-fault views-check views-check-fault

help:
	@echo "make test       what CI runs: lock, design, bench and mutants of release 1.1 and cierzo_v2, unit benches of"
	@echo "                both, the loop bench, and on cierzo_v2 the flow to placement, equivalence, scan and reset"
	@echo "                simulations, early sign-off, floorplan and AFE checks"
	@echo "make final      release 1.1's flow on to the GDS with seal ring and fill"
	@echo "make v2-final   cierzo_v2: the release's sources with the three change sets, laid out by the same flow"
	@echo "make v2-own-checks  cierzo_v2's own checks on its final layout and patched sources"
	@echo "make v2-unit    unit and timing-loop benches of cierzo_v2's patched sources"
	@echo "make signoff    release 1.1 and cierzo_v2 from a clean checkout to GDS, each level's sign-off and own checks"
	@echo "make doc-picture  the README's layout picture from cierzo_v2's final layout"
	@echo "make views      regenerate the AFE Liberty views"
	@echo "make views-check  the AFE views rebuilt by their generators, unchanged, and afe_ref a digital input"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make loop       timing-loop unit bench"
	@echo "make unit       unit benches"
	@echo "make echo-probe residual echo of both receive phases in data mode, cold and warm"
	@echo "make density-windows  density windows below their minimum in the finished GDS, and the same check"
	@echo "                on two bad copies of it, where it must fail"

# generated views and cases
views:
	$(PYTHON) views/afe/make_liberty.py

cases:
	$(PYTHON) model/gen_cases.py

# AFE views rebuilt by their generators into the build folder, held to the committed ones
VIEWS_CHECK := $(BUILD)/views-check
$(VIEWS_CHECK)/cierzo_afe.lef: views/afe/make_lef.py views/afe/make_liberty.py
	rm -rf $(VIEWS_CHECK)
	mkdir -p $(VIEWS_CHECK)
	$(PYTHON) views/afe/make_liberty.py --out $(VIEWS_CHECK)
	$(PYTHON) views/afe/make_lef.py --out $@

views-check: $(VIEWS_CHECK)/cierzo_afe.lef
	$(PYTHON) scripts/check_afe_views.py --views views/afe --rebuilt $(VIEWS_CHECK)

# a copy of the views with the reference pin drawn as an analog pin, which must fail
views-check-fault: $(VIEWS_CHECK)/cierzo_afe.lef
	rm -rf $(VIEWS_CHECK)/fault
	mkdir -p $(VIEWS_CHECK)/fault
	cp views/afe/cierzo_afe* $(VIEWS_CHECK)/fault/
	sed -i '/PIN afe_ref/,/END afe_ref/s/USE CLOCK ;/USE ANALOG ;/' $(VIEWS_CHECK)/fault/cierzo_afe.lef
	! cmp -s views/afe/cierzo_afe.lef $(VIEWS_CHECK)/fault/cierzo_afe.lef
	status=0 && { $(PYTHON) scripts/check_afe_views.py --views $(VIEWS_CHECK)/fault --rebuilt $(VIEWS_CHECK) \
	  > $(VIEWS_CHECK)/fault.txt 2>&1 || status=$$?; } && cat $(VIEWS_CHECK)/fault.txt && test $$status = 1
	grep -q 'cierzo_afe.lef: differs' $(VIEWS_CHECK)/fault.txt
	grep -q 'afe_ref is INPUT ANALOG' $(VIEWS_CHECK)/fault.txt

# kit models for the project's own benches
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
UNIT_RTL = $(filter-out %/cierzo_chip.sv %/cierzo_afe.sv,$(RTL))
UNIT_DIR ?= tb/unit
UNIT_LOGS ?= $(BUILD)/unit
UNIT_BENCHES = $(sort $(basename $(notdir $(wildcard $(UNIT_DIR)/*_tb.sv))))

# unit benches, each must end in BENCH PASS
unit:
	@mkdir -p $(UNIT_LOGS)
	@for bench in $(UNIT_BENCHES); do \
	  $(UNIT_SIM) $(UNIT_RTL) $(KIT_MODELS) $(UNIT_DIR)/$$bench.sv --top $$bench > $(UNIT_LOGS)/$$bench.log 2>&1 || true; \
	  if [ "$$(tail -n 1 $(UNIT_LOGS)/$$bench.log)" = "BENCH PASS" ]; then echo "PASS $$bench"; \
	  else echo "FAIL $$bench"; tail -n 5 $(UNIT_LOGS)/$$bench.log; exit 1; fi; \
	done

# residual echo of both receive phases, from a probe of the interpolator in the echo windows of three runs
# Each run must pass and report both phases of both pairs in its silent window.
ECHO_RUNS := cold_c cold_r workload
# data mode ahead of the windows, some ten time constants of phase 1 in data mode
ECHO_SETTLE_MS ?= 60
ECHO_MODELS := $(KIT_MODELS) $(KIT)/sg13g2_io/verilog/sg13g2_io.v
echo-probe:
	@mkdir -p $(BUILD)/echo
	@for run in $(ECHO_RUNS); do \
	  log=$(BUILD)/echo/$$run.log; \
	  $(UNIT_SIM) $(ECHO_MODELS) $(RTL) tb/line_pkg.sv views/afe/cierzo_afe_model.sv tb/host_bfm.sv tb/cierzo_tb.sv \
	    tb/echo_probe_tb.sv --top echo_probe_tb +test=$$run +echo_window +echo_settle_ms=$(ECHO_SETTLE_MS) > $$log 2>&1 || true; \
	  if [ "$$(tail -n 1 $$log)" != "BENCH PASS" ] || [ "$$(grep -c '^ECHO .* window 2 ' $$log)" != 4 ]; then \
	    echo "FAIL echo-probe $$run"; tail -n 5 $$log; exit 1; fi; \
	  echo "run $$run"; grep '^ECHO ' $$log; \
	done

# timing loop, at most 16 clk_core cycles from the afe_clk edge that launches the strobe
LOOP_LIMIT := 16
LOOP_BENCH ?= tb/rx_loop_tb.sv
loop:
	@mkdir -p $(UNIT_LOGS)
	$(UNIT_SIM) $(UNIT_RTL) $(KIT_MODELS) $(LOOP_BENCH) --top rx_loop_tb > $(UNIT_LOGS)/rx_loop_tb.log 2>&1
	@test "$$(tail -n 1 $(UNIT_LOGS)/rx_loop_tb.log)" = "BENCH PASS"
	@awk '/^FIGURE loop_cycles/ { found = 1; print; if ($$3 > $(LOOP_LIMIT)) bad = 1 } \
	  END { if (!found) { print "no FIGURE loop_cycles"; exit 1 } exit bad }' $(UNIT_LOGS)/rx_loop_tb.log

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY --top-module cierzo_chip \
	  -I$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog $(RTL) \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  2>&1 | tee $(BUILD)/lint.log | grep -E "^%Error" && exit 1 || true

# sign-off checks that need only the sources: the bench, its coverage and its mutants
design-check:
	mkdir -p $(BUILD)/signoff
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# the same on cierzo_v2's patched copy
v2-design-check: v2-src
	mkdir -p $(BUILD)/signoff
	signoff run signoff/cierzo_v2.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/v2-function

# constraints and taps on the placed design
early: $(CIERZO_BUILD)/placed.def
	signoff run $(CONFIG) --early $(CIERZO_BUILD)/placed.def -j $(THREADS) --out $(BUILD)/signoff/early

# what CI runs
check: design-check v2-design-check loop unit v2-unit views-check v2-placed-checks

# the flow through placement and the checks on it, with every own check's fault case, on cierzo_v2, the chip
# of record
v2-placed-checks: v2-src
	$(V2_FLOW) place equiv scan-sim reset-sim early check-floorplan afe-placed own-faults

# the AFE checks on the placed design, and on a copy with two planted faults
afe-placed: place
	$(MAKE) check-afe check-afe-fault CHECK_AFE_DEF=$(CIERZO_BUILD)/placed.def

# the project's own checks, each on its bad input, where it must fail
own-faults: check-floorplan-fault checks-faults views-check-fault

test: check

# density windows of the finished GDS, split into the AFE, its keep-out, pads, seal ring and the fillable rest
DENSITY_FINAL := $(BUILD)/cierzo/final
DENSITY_RUN = klayout -b -r scripts/density_windows.py -rd def_file=$(DENSITY_FINAL)/cierzo.def \
  -rd lef=views/afe/cierzo_afe.lef -rd afe_cell=cierzo_afe
density-windows: density-windows-fault
	$(DENSITY_RUN) -rd gds=$(DENSITY_FINAL)/cierzo.gds -rd table=$(DENSITY_FINAL)/density_windows.rst \
	  | tee $(DENSITY_FINAL)/density_windows.txt

# the same analysis on a copy without the AFE's instance and on one without Metal2, which must fail
density-windows-fault:
	mkdir -p $(BUILD)/checks
	klayout -b -r scripts/plant_density_fault.py -rd input=$(DENSITY_FINAL)/cierzo.gds -rd afe_cell=cierzo_afe \
	  -rd output=$(BUILD)/checks/density
	for fault in no_afe no_metal2; do \
	  status=0 && { $(DENSITY_RUN) -rd gds=$(BUILD)/checks/density_$$fault.gds > $(BUILD)/checks/density_$$fault.txt \
	    2>&1 || status=$$?; } && cat $(BUILD)/checks/density_$$fault.txt && test $$status = 1; \
	done
	grep -q 'no instance of cierzo_afe' $(BUILD)/checks/density_no_afe.txt
	grep -q 'no Metal2' $(BUILD)/checks/density_no_metal2.txt

# whole sign-off from a clean checkout: release 1.1 from its own sources, then cierzo_v2 from the patched copy
# Four jobs kept run f7 within the 47 GB of this machine beside other work; more were not tried.
SIGNOFF_JOBS ?= 4
# --record writes the run's figures to runs/signoff.csv, --release applies the release bars
SIGNOFF_FLAGS ?=
SIGNOFF_VERDICTS := $(BUILD)/signoff/verdicts.txt
signoff:
	mkdir -p $(BUILD)/signoff
	rm -f $(SIGNOFF_VERDICTS)
	case "$(firstword -$(MAKEFLAGS))" in *n*) echo "dry run: no level laid out or signed off"; exit 0;; esac; \
	status=0; \
	  $(MAKE) --no-print-directory signoff-level LEVEL=cierzo LEVEL_BUILD=final LEVEL_CHECKS=own-checks || status=1; \
	  $(MAKE) --no-print-directory signoff-level LEVEL=cierzo_v2 LEVEL_BUILD=v2-final LEVEL_CHECKS=v2-own-checks || \
	    status=1; \
	  echo "sign-off of every level:"; cat $(SIGNOFF_VERDICTS); \
	  worse=$$(grep -o 'SIGNOFF [A-Z]*\|layout failed\|no verdict' $(SIGNOFF_VERDICTS) | \
	    awk '{ rank = ($$0 == "SIGNOFF PASS") ? 0 : ($$0 == "SIGNOFF OPEN") ? 1 : ($$0 == "SIGNOFF FAIL") ? 3 : 2; \
	      if (rank >= best) { best = rank; text = $$0 } } END { print text }'); \
	  echo "worse verdict: $$worse"; exit $$status

# one level: its layout, the sign-off run and its own checks, each recorded and none stopping the next level
# Make runs a line that holds $(MAKE) even under -n, so a dry run stops here instead of starting the sign-off.
signoff-level:
	case "$(firstword -$(MAKEFLAGS))" in *n*) echo "dry run: $(LEVEL) not laid out or signed off"; exit 0;; esac; \
	mkdir -p $(BUILD)/signoff; \
	built=0; $(MAKE) --no-print-directory $(LEVEL_BUILD) || built=$$?; \
	verdict="layout failed"; run=1; \
	if [ $$built = 0 ]; then \
	  run=0; signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(LEVEL) \
	    2>&1 | tee $(BUILD)/signoff/$(LEVEL).log || run=$$?; \
	  verdict=$$(grep -o 'SIGNOFF [A-Z]*' $(BUILD)/signoff/$(LEVEL).log | tail -n 1 || true); \
	fi; \
	checks=0; $(MAKE) --no-print-directory $(LEVEL_CHECKS) HANDOFF_LEVEL=$(LEVEL) || checks=$$?; \
	echo "$(LEVEL): $${verdict:-no verdict}, sign-off exit $$run, own checks $$([ $$checks = 0 ] && echo pass || echo fail)" \
	  | tee -a $(SIGNOFF_VERDICTS); \
	test $$run = 0 -a $$checks = 0
