# cierzo checks beyond sign-off: equivalence, scan shift, reset and IR drop at the AFE

CIERZO_CHECKS_FLOW := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
CIERZO_ROOT ?= $(abspath $(CIERZO_CHECKS_FLOW)..)
CIERZO_BUILD ?= $(CIERZO_ROOT)/build/cierzo
include $(CIERZO_ROOT)/tools/tools.mk
include $(CIERZO_ROOT)/tools/equivalence.mk

CIERZO_CHECKS ?= $(CIERZO_BUILD)/checks
CHECKS_REAL = $(shell realpath -m $(CIERZO_CHECKS))
CHECKS_CASES := $(CIERZO_ROOT)/tests/cases
# design.json, rtl/ and tb/ of the level, the release's or a patched copy's
CHECKS_SOURCES ?= $(CIERZO_ROOT)
CHECKS_RTL := $(addprefix $(CHECKS_SOURCES)/,$(shell python3 -c \
  "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(CHECKS_SOURCES)/design.json))
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: own-checks equiv equiv-final equiv-fault equiv-synth scan-sim scan-sim-final scan-sim-fault reset-sim reset-sim-fault \
  ir-afe ir-afe-case ir-afe-fault checks-faults

own-checks: equiv scan-sim scan-sim-final reset-sim ir-afe clock-report check-afe

checks-faults: equiv-fault scan-sim-fault reset-sim-fault ir-afe-case ir-afe-fault

# placed netlist
# Bond pads, corners and pad fillers have no logic and no library view, so the copy leaves them out.
$(CIERZO_CHECKS)/netlist/placed.v: $(CIERZO_BUILD)/placed.def
	mkdir -p $(dir $@)
	ODB=$(CIERZO_BUILD)/placed.odb NETLIST=$@.raw $(LAYOUT_RUN) $(CIERZO_ROOT)/scripts/write_netlist.tcl \
	  > $(dir $@)write.log 2>&1 || (tail -5 $(dir $@)write.log; false)
	awk 'skip { if (/;/) skip = 0; next } \
	  /^ (bondpad_70x70|sg13g2_Filler[0-9]+|sg13g2_Corner) / { if (!/;/) skip = 1; next } { print }' $@.raw > $@.new
	grep -q '^module cierzo_chip' $@.new
	mv $@.new $@

# routed netlist, with the clock trees, the shift-mode hold buffers and the filler cells of the final layout
$(CIERZO_CHECKS)/netlist/final.v: $(CIERZO_FINAL)/cierzo.def
	mkdir -p $(dir $@)
	ODB=$(CIERZO_FINAL)/cierzo.odb NETLIST=$@.raw $(LAYOUT_RUN) $(CIERZO_ROOT)/scripts/write_netlist.tcl \
	  > $(dir $@)write-final.log 2>&1 || (tail -5 $(dir $@)write-final.log; false)
	awk 'skip { if (/;/) skip = 0; next } \
	  /^ (bondpad_70x70|sg13g2_Filler[0-9]+|sg13g2_Corner) / { if (!/;/) skip = 1; next } { print }' $@.raw > $@.new
	grep -q '^module cierzo_chip' $@.new
	mv $@.new $@

# reference
$(CIERZO_CHECKS)/reference/ref.v: $(CHECKS_RTL) $(CHECKS_SOURCES)/design.json $(CIERZO_ROOT)/tools/equivalence.mk
	rm -rf $(dir $@)
	$(call equivalence_inputs,$(CIERZO_CHECKS)/reference,$(CHECKS_RTL))

# $(call check_proof,NAME,NETLIST,HINTS): a fresh job folder NAME with the netlist and the hints folder in
# NAME/in, and the run's exit code in NAME/exit
define check_proof
	rm -rf $(CHECKS_REAL)/$(1)
	mkdir -p $(CHECKS_REAL)/$(1)/in
	cp $(CIERZO_CHECKS)/reference/ref.v $(CIERZO_CHECKS)/reference/ref.v.boxes $(CIERZO_CHECKS)/reference/pads.lib \
	  $(2) $(CHECKS_REAL)/$(1)/in/
	$(if $(3),cp -r $(3) $(CHECKS_REAL)/$(1)/in/hints)
	$(call equivalence_job,$(CHECKS_REAL)/$(1),$(notdir $(2)),$(if $(3),hints))
	cd $(CHECKS_REAL)/$(1) && start=$$(date +%s) && status=0 && { $(EQUIV_RUN) > run.log 2>&1 || status=$$?; } && \
	  echo $$status > exit && \
	  echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s" > summary.txt
	grep -E '$(EQUIV_VERDICT_PATTERN)' $(CHECKS_REAL)/$(1)/run.log | cut -c 1-400 \
	  >> $(CHECKS_REAL)/$(1)/summary.txt || true
	cat $(CHECKS_REAL)/$(1)/summary.txt
endef

# placed netlist against the RTL
equiv: $(CIERZO_CHECKS)/netlist/placed.v $(CIERZO_CHECKS)/reference/ref.v
	$(call check_proof,equiv-placed,$<)
	test "$$(cat $(CHECKS_REAL)/equiv-placed/exit)" = 0

# routed netlist against the RTL
equiv-final: $(CIERZO_CHECKS)/netlist/final.v $(CIERZO_CHECKS)/reference/ref.v
	$(call check_proof,equiv-final,$<)
	test "$$(cat $(CHECKS_REAL)/equiv-final/exit)" = 0

# The fault case sends ho_valid and ho_start out on each other's pads, which must be found as a difference.
$(CIERZO_CHECKS)/netlist/fault/placed.v: $(CIERZO_CHECKS)/netlist/placed.v $(CHECKS_CASES)/equiv_fault.sed
	mkdir -p $(dir $@)
	sed -f $(CHECKS_CASES)/equiv_fault.sed $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

equiv-fault: $(CIERZO_CHECKS)/netlist/fault/placed.v $(CIERZO_CHECKS)/reference/ref.v
	$(call check_proof,equiv-fault,$<)
	test "$$(cat $(CHECKS_REAL)/equiv-fault/exit)" = $(EQUIV_DIFFERENCE_EXIT)
	grep -q '$(EQUIV_DIFFERENCE_AT).*ho_\(valid\|start\)' $(CHECKS_REAL)/equiv-fault/run.log

# synthesized netlist, with the stages of synthesis as hints where it wrote them
equiv-synth: $(CIERZO_BUILD)/synth.v $(CIERZO_CHECKS)/reference/ref.v
	$(call check_proof,equiv-synth,$<,$(if $(wildcard $(CIERZO_BUILD)/synth/stages/*),$(CIERZO_BUILD)/synth/stages))
	test "$$(cat $(CHECKS_REAL)/equiv-synth/exit)" = 0

# scan shift on the placed netlist, with the chains as the netlist has them
CHECKS_CELL_LIBERTY := $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHECKS_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
CHECKS_CELL_MODELS := $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(CHECKS_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CHECKS_AFE_MODEL := $(CHECKS_SOURCES)/tb/line_pkg.sv $(CIERZO_ROOT)/views/afe/cierzo_afe_model.sv

# $(call check_shift,FOLDER,NETLIST): chains found in NETLIST, then the shift bench, with its log in FOLDER/sim.log
define check_shift
	rm -rf $(1)
	mkdir -p $(1)
	python3 $(CIERZO_ROOT)/scripts/scan_chains.py $(2) $(addprefix --liberty ,$(CHECKS_CELL_LIBERTY)) \
	  --header $(1)/scan_chains.svh --report $(1)/chains.txt
	start=$$(date +%s) && status=0 && \
	  { $(CHECK_GATE_SIM) +incdir+$(1) $(CHECKS_CELL_MODELS) $(CHECKS_AFE_MODEL) $(2) \
	    $(CHECKS_SOURCES)/tb/scan/scan_shift_tb.sv --top scan_shift_tb > $(1)/sim.log 2>&1 || status=$$?; } && \
	  echo $$status > $(1)/exit && echo "shift: exit $$status after $$(( $$(date +%s) - start )) s"
	grep -E '^chain [0-9]:|^AFE pins|$(CHECK_SIM_ERROR)|BENCH' $(1)/sim.log | cut -c 1-200 | head -20
endef

scan-sim: $(CIERZO_CHECKS)/netlist/placed.v
	$(call check_shift,$(CIERZO_CHECKS)/scan,$<)
	test "$$(cat $(CIERZO_CHECKS)/scan/exit)" = 0
	test "$$(tail -n 1 $(CIERZO_CHECKS)/scan/sim.log)" = "BENCH PASS"

scan-sim-final: $(CIERZO_CHECKS)/netlist/final.v
	$(call check_shift,$(CIERZO_CHECKS)/scan-final,$<)
	test "$$(cat $(CIERZO_CHECKS)/scan-final/exit)" = 0
	test "$$(tail -n 1 $(CIERZO_CHECKS)/scan-final/sim.log)" = "BENCH PASS"

# The fault case swaps the scan inputs of chains 1 and 2 and drives afe_en_p0 from a scan input: both chains and
# the AFE pin must be reported.
$(CIERZO_CHECKS)/netlist/scan_fault/placed.v: $(CIERZO_CHECKS)/netlist/placed.v $(CHECKS_CASES)/scan_fault.sed
	mkdir -p $(dir $@)
	sed -f $(CHECKS_CASES)/scan_fault.sed $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

scan-sim-fault: $(CIERZO_CHECKS)/netlist/scan_fault/placed.v
	$(call check_shift,$(CIERZO_CHECKS)/scan-fault,$<)
	test "$$(cat $(CIERZO_CHECKS)/scan-fault/exit)" != 0
	test "$$(tail -n 1 $(CIERZO_CHECKS)/scan-fault/sim.log)" = "BENCH FAIL"
	grep -q 'chain 1: bit' $(CIERZO_CHECKS)/scan-fault/sim.log
	grep -q 'chain 2: bit' $(CIERZO_CHECKS)/scan-fault/sim.log
	grep -q 'AFE pins changed' $(CIERZO_CHECKS)/scan-fault/sim.log

# four-state reset of the RTL with the AFE model
CHECKS_RESET_RTL := $(filter-out %/cierzo_afe.sv,$(CHECKS_RTL))

# $(call check_reset,FOLDER,RTL): the reset bench on RTL, with its log in FOLDER/sim.log
define check_reset
	mkdir -p $(1)
	start=$$(date +%s) && status=0 && \
	  { $(CHECK_SIM) $(CHECKS_CELL_MODELS) $(CHECKS_AFE_MODEL) $(2) $(CHECKS_SOURCES)/tb/reset/reset_tb.sv \
	    --top reset_tb > $(1)/sim.log 2>&1 || status=$$?; } && \
	  echo $$status > $(1)/exit && echo "reset: exit $$status after $$(( $$(date +%s) - start )) s"
	grep -E '$(CHECK_SIM_ERROR)|samples after reset|BENCH' $(1)/sim.log | cut -c 1-200 | head -12
endef

reset-sim:
	rm -rf $(CIERZO_CHECKS)/reset
	$(call check_reset,$(CIERZO_CHECKS)/reset,$(CHECKS_RESET_RTL))
	test "$$(cat $(CIERZO_CHECKS)/reset/exit)" = 0
	test "$$(tail -n 1 $(CIERZO_CHECKS)/reset/sim.log)" = "BENCH PASS"

# The fault case loses the reset of the AFE transmit word, which must show as unknown AFE pins.
CHECKS_AFE_PORT := $(filter %/rtl/afe_port.sv,$(CHECKS_RESET_RTL))
CHECKS_RESET_FAULT_RTL = $(patsubst %/rtl/afe_port.sv,$(CIERZO_CHECKS)/reset-fault/afe_port.sv,$(CHECKS_RESET_RTL))

reset-sim-fault:
	rm -rf $(CIERZO_CHECKS)/reset-fault
	mkdir -p $(CIERZO_CHECKS)/reset-fault
	sed -f $(CHECKS_CASES)/reset_fault.sed $(CHECKS_AFE_PORT) > $(CIERZO_CHECKS)/reset-fault/afe_port.sv
	! cmp -s $(CHECKS_AFE_PORT) $(CIERZO_CHECKS)/reset-fault/afe_port.sv
	$(call check_reset,$(CIERZO_CHECKS)/reset-fault,$(CHECKS_RESET_FAULT_RTL))
	test "$$(cat $(CIERZO_CHECKS)/reset-fault/exit)" != 0
	test "$$(tail -n 1 $(CIERZO_CHECKS)/reset-fault/sim.log)" = "BENCH FAIL"
	grep -q 'unknown output.*AFE [01]*x' $(CIERZO_CHECKS)/reset-fault/sim.log

# IR drop at the AFE's interface supply pins, from the whole sign-off run's voltage files
CIERZO_SIGNOFF ?= $(CIERZO_ROOT)/build/signoff/cierzo
CHECKS_AFE_LEF := $(CIERZO_ROOT)/views/afe/cierzo_afe.lef
CHECKS_IR_DROP = python3 $(CIERZO_ROOT)/scripts/afe_ir_drop.py --lef $(CHECKS_AFE_LEF) --supply 1.2 --limit-pct 3

ir-afe:
	$(CHECKS_IR_DROP) --ir $(CIERZO_SIGNOFF)/ir --def $(CIERZO_FINAL)/cierzo.def

# a small made-up case that passes, and the same with one point of VDD 41 mV down, which must fail
ir-afe-case:
	$(CHECKS_IR_DROP) --ir $(CHECKS_CASES)/ir_afe --def $(CHECKS_CASES)/ir_afe/cierzo.def

ir-afe-fault:
	mkdir -p $(CIERZO_CHECKS)
	status=0 && { $(CHECKS_IR_DROP) --ir $(CHECKS_CASES)/ir_afe_fault --def $(CHECKS_CASES)/ir_afe/cierzo.def \
	  > $(CIERZO_CHECKS)/ir-afe-fault.txt 2>&1 || status=$$?; } && cat $(CIERZO_CHECKS)/ir-afe-fault.txt && \
	  test $$status = 1
	grep -q 'over the limit' $(CIERZO_CHECKS)/ir-afe-fault.txt

# AFE placement, keep-out, nothing drawn over it, and its analog rails on their own pads alone
CHECKS_AFE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
  $(CHECKS_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(CHECKS_AFE_LEF)
CHECKS_AFE_RUN = openroad -no_init -python -exit $(CIERZO_ROOT)/scripts/check_afe.py -- \
  $(foreach lef,$(CHECKS_AFE_LEFS),--lef $(lef))
CHECK_AFE_DEF ?= $(CIERZO_BUILD)/final/cierzo.def

.PHONY: check-afe check-afe-fault
check-afe: $(CHECK_AFE_DEF)
	$(CHECKS_AFE_RUN) --def $(CHECK_AFE_DEF)

# the same design with one standard cell moved into the keep-out and one analog rail joined to a core cell,
# which must fail
check-afe-fault: $(CHECK_AFE_DEF)
	mkdir -p $(CIERZO_CHECKS)
	python3 $(CIERZO_ROOT)/scripts/plant_afe_fault.py $(CHECK_AFE_DEF) $(CIERZO_CHECKS)/afe_fault.def
	status=0 && { $(CHECKS_AFE_RUN) --def $(CIERZO_CHECKS)/afe_fault.def > $(CIERZO_CHECKS)/afe_fault.txt 2>&1 || \
	  status=$$?; } && tail -n 4 $(CIERZO_CHECKS)/afe_fault.txt && test $$status = 1
	grep -q 'in the AFE or its keep-out' $(CIERZO_CHECKS)/afe_fault.txt
	grep -q 'also reaches' $(CIERZO_CHECKS)/afe_fault.txt
