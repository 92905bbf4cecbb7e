# release 1.1: the fail log clear and the ring reset fix, as a functional ECO on the routed block
ECO1_SRC := $(BUILD)/eco1
ECO1_DIR := $(BUILD)/sse_eco1
ECO1_STAMPS := $(ECO1_DIR)/stamps
ECO1_LOGS := $(ECO1_DIR)/logs
ECO1_PATCHES ?= eco/rtl.patch eco/model.patch eco/tb.patch
ECO1_BASE := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv))
ECO1_RTL_FILES := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

.PHONY: eco1-src eco1-synth

eco1-src: $(ECO1_SRC)/patched.sha
eco1-synth: $(ECO1_DIR)/1_synth.v

# patched copy of the frozen RTL, reference model and testbench; a patch that does not apply exactly stops here
$(ECO1_STAMPS)/src.sha: $(ECO1_PATCHES) $(ECO1_BASE) FORCE
	$(call stamp,$(ECO1_PATCHES) $(ECO1_BASE))

$(ECO1_SRC)/patched.sha: $(ECO1_STAMPS)/src.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_SRC) -p1 -F0 -N -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO1_SRC) && find rtl tb -type f | sort | xargs sha256sum > $(abspath $@)

$(ECO1_RTL_FILES): $(ECO1_SRC)/patched.sha ;

# reference netlist: the patched RTL through the frozen synthesis script
$(ECO1_STAMPS)/synth.sha: flow/synth.tcl $(ECO1_SRC)/patched.sha $(SYNTH_LIBS) $(MACRO_LIBS) FORCE
	$(call stamp,flow/synth.tcl $(ECO1_RTL_FILES) $(SYNTH_LIBS) $(MACRO_LIBS))

$(ECO1_DIR)/1_synth.v: $(ECO1_STAMPS)/synth.sha
	@mkdir -p $(ECO1_LOGS)
	OUT_DIR=$(ECO1_DIR) RTL_FILES="$(ECO1_RTL_FILES)" $(YOSYS) -c flow/synth.tcl 2>&1 | tee $(ECO1_LOGS)/1_synth.log > /dev/null
	@grep '^synth:' $(ECO1_LOGS)/1_synth.log
