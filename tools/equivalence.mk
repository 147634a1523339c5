# Equivalence of a netlist with the RTL: reference, job file and run

ifndef CIERZO_EQCHECK_MK
CIERZO_EQCHECK_MK := 1
EQUIV_TOOLS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

EQUIV_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBERTY := $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_PADS := $(EQUIV_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
EQUIV_BUDGET_S ?= 1800
EQUIV_THREADS ?= $(THREADS)

# exit code of a proven difference (2 and above mean no answer or a refused setup)
EQUIV_DIFFERENCE_EXIT := 1

# $(call equivalence_inputs,FOLDER,RTL): reference, box views and pad library in FOLDER
#
# The analog pads and the AFE's line and supply pins share one inout net, which the reference refuses as a net
# with several drivers. Both become boxes whose analog pins are inputs, since no logic passes through them, and
# the analog pad leaves the pad library. That library also loses its pad_cell marks, because the checker
# keeps marked pads as boxes, and the constants on test_mode and scan_en would then stop at the pads.
define equivalence_inputs
	mkdir -p $(1)
	awk '/^ *cell *\(sg13g2_IOPadAnalog\)/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next } \
	  /pad_cell *: *true/ { next } { print }' $(EQUIV_PADS) > $(1)/pads.lib
	grep -q 'cell (sg13g2_IOPadIn)' $(1)/pads.lib
	{ sed -e 's/^\( *\)inout \( *wire *afe_clk\)/\1output\2/' -e 's/^\( *\)inout /\1input /' \
	    $(filter %/cierzo_afe.sv,$(2)); \
	  printf '(* blackbox *)\nmodule sg13g2_IOPadAnalog (input wire pad, input wire padres);\nendmodule\n'; \
	} > $(1)/boxes.sv
	gatesyn ref --top cierzo_chip --threads 4 $(addprefix --lib ,$(EQUIV_LIBERTY) $(1)/pads.lib) \
	  --findings $(1)/ref.findings -o $(1)/ref.v $(1)/boxes.sv $(filter-out %/cierzo_afe.sv,$(2)) \
	  > $(1)/ref.log 2>&1 || (grep -v SV-265 $(1)/ref.log | tail -5; false)
	test -s $(1)/ref.v -a -s $(1)/ref.v.boxes
endef

# $(call equivalence_job,FOLDER,NETLIST,HINTS): job file in FOLDER for FOLDER/in/NETLIST
#
# The AFE makes afe_clk from the afe_ref input, which the checker can't follow through the box, and it takes
# only top inputs for clocks, so afe_ref stands for that clock. With three clocks the pulse rule is off, and
# glitches and crossings are left to the crossing check of sign-off. The reference holds x where a read of the
# echo window can pass its end (ec_top), and such an x may take any value. The scan chains leave on ho_data
# through muxes that test_mode selects, so with test_mode and scan_en held low the outputs are compared as they
# are, and no port comes off the reference.
define equivalence_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/$(2)', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'cierzo_chip'" \
	  "verilog_design2_top: 'cierzo_chip'" \
	  "liberty_files: [$(subst $() ,$(EQUIV_COMMA) ,$(foreach lib,$(EQUIV_LIBERTY),'$(lib)')), 'in/pads.lib']" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [clk_core, hclk, afe_ref]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "threads: $(EQUIV_THREADS)" \
	  "report_json: 'report.json'" \
	  "log_file: 'detail.log'" \
	  $(if $(3),"hints: ['in/$(3)']") > $(1)/job.yaml
endef

EQUIV_COMMA := ,

# run from the job's own folder, which must be a real path with the inputs one folder below
EQUIV_RUN = eqcheck --config job.yaml

# lines of the run that tell the verdict, and the line that names the first output that differs
EQUIV_VERDICT_PATTERN = Verdict:|Found difference for|diagnosis: (suspect|points)
EQUIV_DIFFERENCE_AT = Found difference for PO:

# the points of a points job's report, one a line
EQUIV_POINTS = python3 $(EQUIV_TOOLS)equivalence_points.py

# gate-level and four-state simulation of the project's own checks: $(CHECK_SIM) FILES --top TOP
CHECK_SIM = poppy sim -DFUNCTIONAL --threads 4
CHECK_GATE_SIM = $(CHECK_SIM) -nospecify
CHECK_SIM_ERROR = ^ERROR

endif

# $(call equivalence_points_job,FOLDER): job file in FOLDER that compares in/golden.v with in/candidate.v register
# by register and lists every compare point that differs or stays open, for the cones of an ECO
define equivalence_points_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/golden.v', 'in/ref.v.boxes']" \
	  "  - ['in/candidate.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'cierzo_chip'" \
	  "verilog_design2_top: 'cierzo_chip'" \
	  "liberty_files: [$(subst $() ,$(EQUIV_COMMA) ,$(foreach lib,$(EQUIV_LIBERTY),'$(lib)')), 'in/pads.lib']" \
	  "registers: paired" \
	  "search: points" \
	  "clock: [clk_core, hclk, afe_ref]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "threads: $(EQUIV_THREADS)" \
	  "report_json: 'report.json'" \
	  "log_file: 'detail.log'" > $(1)/job.yaml
endef
