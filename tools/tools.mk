# Tool commands of the flow. Everything that names a tool lives here, so the flow can change tools in one file.

ifndef CIERZO_TOOLS_MK
CIERZO_TOOLS_MK := 1

TOOLS_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
THREADS ?= 8

# synthesis: SCRIPT OUTPUT_DIR IO_LIBERTY [SOURCE_LIST]
SYNTH_RUN = CIERZO_THREADS=$(THREADS) gatesyn $(TOOLS_DIR)synth.tcl

# place and route, also under the stock flow
LAYOUT_TOOL = /usr/local/bin/laypnr
LAYOUT_RUN = $(LAYOUT_TOOL) -no_init -threads $(THREADS) -exit

# The layout tool's tree builder spends skew on data paths unless a limit bounds it. 0.3 ns is the spread
# that sign-off allows the registers on port paths around their mean arrival.
LAYOUT_CTS_OPTIONS = -max_skew 0.3

# Pictures come from the open tool, which reads DEF. Its GUI mode fails here, and save_image works without it.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# log lines that mark a synthesis or layout failure the tools only warn of
SYNTH_FAILURE_PATTERN = ERROR|\[SDC-002\]
LAYOUT_FAILURE_PATTERN = \[ERROR|STA-0337|STA-0338|STA-0339|STA-0340|STA-0341|STA-0342|STA-0343|STA-0344

endif

# simulation of the project's own benches: $(UNIT_SIM) FILES --top TOP
UNIT_SIM = poppy sim -DFUNCTIONAL
