# Patched copies of the release's sources, the checks that run on such a copy, and the level cierzo_v2, which
# the whole flow lays out from the copy with every change set applied

ECO_NAME ?= cierzo_eco1
ECO_DIR ?= eco/echo_step
ECO_PREFIX ?= eco1
ECO_BUILD := $(BUILD)/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES ?= $(ECO_DIR)/rtl.patch $(ECO_DIR)/bench.patch
# the bench runs, one a line, in place of the release's
ECO_RUNS ?=
ECO_SOURCES := $(wildcard rtl/*.sv) $(shell find tb -type f | sort) design.json $(ECO_RUNS)

.PHONY: eco-src
eco-src: $(ECO_BUILD)/design.json $(ECO_BUILD)/sources.txt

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

# the patched RTL for synthesis, one file a line, the package first
$(ECO_BUILD)/sources.txt: $(ECO_BUILD)/design.json
	$(PYTHON) -c "import json, sys; \
	  files = json.load(open(sys.argv[1]))['files']; \
	  print('\n'.join([path for path in files if path.endswith('cierzo_pkg.sv')] + \
	    sorted(path for path in files if not path.endswith('cierzo_pkg.sv'))))" $< > $@.new
	mv $@.new $@

# the copy's RTL, from its design.json
ECO_RTL = $(addprefix $(CURDIR)/,$(shell $(PYTHON) -c "import json; \
  print(' '.join(json.load(open('$(ECO_BUILD)/design.json'))['files']))" 2> /dev/null))

# unit benches and the timing-loop bench of a patched copy, on its RTL
.PHONY: eco-unit eco-restart
eco-unit: $(ECO_BUILD)/design.json
	$(MAKE) --no-print-directory unit loop RTL="$(ECO_RTL)" UNIT_DIR=$(ECO_SRC)/tb/unit UNIT_LOGS=$(ECO_BUILD)/unit \
	  LOOP_BENCH=$(ECO_SRC)/tb/rx_loop_tb.sv

# restart by START after a strobe loss, on the patched bench, as a run of its own outside the sign-off bench
# It passes on BENCH PASS, and stands open while signoff/pending lists it with its failing payload check.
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

# ECO 1's echo probe against release 1.1, both on the patched bench, and the check of its targets

# probe points, in ms of settling
# 20 and 60 are the points at which release 1.1 was measured. 103 puts the silent window 123.6 ms into a cold
# data mode, five time constants of 2^-15 after the switch at 8.6 ms, because each millisecond of settling
# takes 1.19 ms with the tap reads.
ECO_PROBE := $(ECO_BUILD)/echo
ECO_PROBE_POINTS := 20 60 103
ECO_PROBE_RUNS := cold_c cold_r workload
ECO_PROBE_NAMES := $(foreach run,$(ECO_PROBE_RUNS),$(foreach point,$(ECO_PROBE_POINTS),$(run)-$(point)))
# Later change sets take the release's logs from ECO 1's copy, since their bench no longer activates release 1.1.
ECO_PROBE_RELEASE ?= $(ECO_PROBE)/release
ECO_PROBE_LOGS := $(addprefix $(ECO_PROBE_RELEASE)/,$(addsuffix .log,$(ECO_PROBE_NAMES))) \
  $(addprefix $(ECO_PROBE)/eco/,$(addsuffix .log,$(ECO_PROBE_NAMES)))
ECO_PROBE_BENCH := $(ECO_SRC)/tb/line_pkg.sv views/afe/cierzo_afe_model.sv $(ECO_SRC)/tb/host_bfm.sv \
  $(ECO_SRC)/tb/cierzo_tb.sv $(ECO_SRC)/tb/echo_probe_tb.sv
ECO_TARGETS = $(PYTHON) scripts/echo_targets.py --early 20 --late 60 --end 103 --pending signoff/pending \
  --row $(ECO_PREFIX)_echo_target
ECO_TARGETS_CASE := tests/cases/echo_targets

.PHONY: eco-echo-probe eco-echo-targets eco-echo-targets-fault eco-echo-targets-case

# one run at one point, RUN-POINT.log
# A failing run leaves its log, and the target check reads its last line.
probe_run = +test=$(word 1,$(subst -, ,$(1))) +echo_window +echo_settle_ms=$(word 2,$(subst -, ,$(1)))

$(ECO_PROBE)/release/%.log: $(ECO_BUILD)/design.json
	@mkdir -p $(dir $@)
	$(UNIT_SIM) $(ECHO_MODELS) $(RTL) $(ECO_PROBE_BENCH) --top echo_probe_tb $(call probe_run,$*) > $@.new 2>&1 || true
	mv $@.new $@

$(ECO_PROBE)/eco/%.log: $(ECO_BUILD)/design.json
	@mkdir -p $(dir $@)
	$(UNIT_SIM) $(ECHO_MODELS) $(addprefix $(ECO_SRC)/,$(RTL)) $(ECO_PROBE_BENCH) --top echo_probe_tb \
	  $(call probe_run,$*) > $@.new 2>&1 || true
	mv $@.new $@

eco-echo-probe: $(ECO_PROBE_LOGS)
	$(ECO_TARGETS) --release $(ECO_PROBE_RELEASE) --eco $(ECO_PROBE)/eco

eco-echo-targets:
	$(ECO_TARGETS) --release $(ECO_PROBE_RELEASE) --eco $(ECO_PROBE)/eco

# The committed case is the silent-window lines of run e3's logs with the warm STU-R's phase 1 at the end of
# the window raised over 30 rms. It must fail on that figure, and again with a phase line cut out.
eco-echo-targets-fault:
	rm -rf $(ECO_PROBE)/fault
	mkdir -p $(ECO_PROBE)/fault
	status=0 && { $(ECO_TARGETS) --release $(ECO_TARGETS_CASE)/release --eco $(ECO_TARGETS_CASE)/eco \
	  > $(ECO_PROBE)/fault/over.txt 2>&1 || status=$$?; } && cat $(ECO_PROBE)/fault/over.txt && test $$status = 1
	grep -q '^FAIL warm STU-R phase 1 at 103 ms at most 30 rms: 31.5' $(ECO_PROBE)/fault/over.txt
	cp -r $(ECO_TARGETS_CASE) $(ECO_PROBE)/fault/cut
	sed -i '/pair 1 STU-C window 2 phase 1/d' $(ECO_PROBE)/fault/cut/eco/cold_r-20.log
	status=0 && { $(ECO_TARGETS) --release $(ECO_PROBE)/fault/cut/release --eco $(ECO_PROBE)/fault/cut/eco \
	  > $(ECO_PROBE)/fault/cut.txt 2>&1 || status=$$?; } && cat $(ECO_PROBE)/fault/cut.txt && test $$status = 1
	grep -q 'cold_r-20.log: no silent-window line for pair 1 phase 1' $(ECO_PROBE)/fault/cut.txt

# the committed case, from the probe's logs
eco-echo-targets-case: $(ECO_PROBE_LOGS)
	rm -rf $(ECO_TARGETS_CASE)
	for log in $(ECO_PROBE_LOGS); do \
	  case=$(ECO_TARGETS_CASE)/$$(basename $$(dirname $$log))/$$(basename $$log); \
	  mkdir -p $$(dirname $$case); \
	  { echo "silent-window lines of $$log, written by make eco-echo-targets-case"; \
	    grep -E '^ECHO .* window 2 |^BENCH PASS$$' $$log; } > $$case; \
	done
	sed -i -E 's/^(ECHO pair 1 STU-R window 2 phase 1: .* residual )[0-9.]+ rms/\131.5 rms/' \
	  $(ECO_TARGETS_CASE)/eco/workload-103.log
	sed -i '1s/$$/, with the residual of pair 1 phase 1 raised to 31.5 rms/' $(ECO_TARGETS_CASE)/eco/workload-103.log

# cierzo_v2: the release's sources with ECO 1, ECO 2 and the restart's payload applied in that order, laid out
# by the whole flow in a build folder of its own
V2_DIR := eco/restart_payload
V2_BUILD := $(CURDIR)/$(BUILD)/cierzo_v2
V2 = $(MAKE) --no-print-directory ECO_NAME=cierzo_v2 ECO_DIR=$(V2_DIR) ECO_PREFIX=v2 \
  ECO_PATCHES="eco/echo_step/rtl.patch eco/echo_step/bench.patch eco/port_defects/rtl.patch \
  eco/port_defects/bench.patch $(V2_DIR)/rtl.patch $(V2_DIR)/bench.patch" ECO_RUNS=$(V2_DIR)/runs.txt \
  ECO_PROBE_RELEASE=$(abspath $(ECO_BUILD))/echo/release

# The flow and the checks read the patched copy, so they start once v2-src has written it.
V2_FLOW = $(V2) CIERZO_BUILD=$(V2_BUILD) CIERZO_SOURCES=$(V2_BUILD)/sources.txt CHECKS_SOURCES=$(V2_BUILD)/src \
  CIERZO_SIGNOFF=$(CURDIR)/$(BUILD)/signoff/cierzo_v2 HANDOFF_LEVEL=cierzo_v2 CONFIG=signoff/cierzo_v2.toml

.PHONY: v2-src v2-final v2-own-checks v2-unit v2-restart-sweep doc-picture
v2-src:
	$(V2) eco-src

# synthesis of the patched RTL, floorplan, placement, clock tree, routing, and the GDS with seal ring and fill
v2-final: v2-src
	$(V2_FLOW) final

# own checks on the final layout and the patched copy, with the fault cases that CI doesn't run
# The probe compares with release 1.1's logs on ECO 1's copy.
v2-own-checks: v2-final $(filter $(ECO_PROBE)/release/%,$(ECO_PROBE_LOGS))
	$(V2_FLOW) equiv-final scan-sim-final reset-sim ir-afe check-afe check-pads check-pads-fault clock-report
	$(V2) -j 6 eco-echo-probe eco-echo-targets-fault eco-restart eco-restart-sweep

v2-unit: v2-src
	$(V2) eco-unit

v2-restart-sweep: v2-src
	$(V2) eco-restart-sweep

# the README's picture, a small copy of cierzo_v2's final layout
doc-picture: v2-src
	$(V2_FLOW) $(V2_BUILD)/final/cierzo.png
	magick $(V2_BUILD)/final/cierzo.png -resize 600x600 -colors 64 doc/cierzo_routed.png
