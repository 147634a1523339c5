# Echo probe of ECO 1 against release 1.1, both on the patched bench, and the check of its targets

# probe points, in ms of settling
# 20 and 60 are the points at which release 1.1 was measured. 103 puts the silent window 123.6 ms into a cold
# data mode, five time constants of 2^-15 after the switch at 8.6 ms, because each millisecond of settling
# takes 1.19 ms with the tap reads.
ECO_PROBE := $(ECO_BUILD)/echo
ECO_PROBE_POINTS := 20 60 103
ECO_PROBE_RUNS := cold_c cold_r workload
ECO_PROBE_NAMES := $(foreach run,$(ECO_PROBE_RUNS),$(foreach point,$(ECO_PROBE_POINTS),$(run)-$(point)))
# ECO 2 takes the release's logs from ECO 1's level, since its own bench no longer activates release 1.1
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
