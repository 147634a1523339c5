# ECO 1 on release 1.1: patched sources, synthesis of the copy, the layout change on the release's database

ECO_NAME := cierzo_eco1
ECO_DIR := eco/echo_step
ECO_BUILD := $(BUILD)/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/bench.patch
ECO_SOURCES := $(wildcard rtl/*.sv) $(shell find tb -type f | sort) design.json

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
	  json.dump(design, open(sys.argv[2], 'w'), indent=2)" $(ECO_SRC) $@.new
	mv $@.new $@
-include $(ECO_DIR)/probe.mk
