SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad

BUILD := build
PLATFORM_DIR := $(BUILD)/platform
OUT_DIR := $(BUILD)/sse
LOG_DIR := $(OUT_DIR)/logs
STAMP_DIR := $(OUT_DIR)/stamps

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# liberty stays in the kit
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
cell_libs = $(KIT_LIB)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(KIT_LIB)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(KIT_LIB)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(KIT_LIB)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
            $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
MACROS := fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_LIB)/$(macro).lib)
SYNTH_LIBS := $(call cell_libs,LVT,SS)
LIBS_SS := $(foreach vt,LVT RVT SLVT,$(call cell_libs,$(vt),SS)) $(MACRO_LIBS)
LIBS_FF := $(foreach vt,LVT RVT SLVT,$(call cell_libs,$(vt),FF)) $(MACRO_LIBS)

# seven-layer platform copy
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MIN_ROUTING_LAYER := M2
MIN_CLK_ROUTING_LAYER := M4
MAX_ROUTING_LAYER := M7

export THREADS FLOW_HOME PLATFORM_DIR OUT_DIR RTL_FILES SYNTH_LIBS MACRO_LIBS LIBS_SS LIBS_FF
export TECH_LEF CELL_LEFS MACRO_LEFS MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER

KIT_FILES := $(addprefix $(FLOW_HOME)/platforms/asap7/,lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(MACROS),lef/$(macro).lef) \
    KLayout/asap7.lyt KLayout/asap7.lyp setRC.tcl rcx_patterns.rules openRoad/make_tracks.tcl fastroute.tcl)

# a stamp is rewritten only when the hash of its inputs changes, so a stage reruns on content, not dates
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The detailed router runs at its own pinned thread count.
ROUTE_THREADS := 8

.DEFAULT_GOAL := pdn
.PHONY: platform synth floorplan pdn gpl place clean model ci FORCE

FORCE:

platform: $(PLATFORM_DIR)/platform.sha
synth: $(OUT_DIR)/1_synth.v
floorplan: $(OUT_DIR)/2_floorplan.odb
pdn: $(OUT_DIR)/3_pdn.odb
gpl: $(OUT_DIR)/4_gpl.check
place: $(OUT_DIR)/4_place.check

# platform
$(STAMP_DIR)/platform.sha: flow/platform.tcl $(KIT_FILES) FORCE
	$(call stamp,flow/platform.tcl $(KIT_FILES))

$(PLATFORM_DIR)/platform.sha: $(STAMP_DIR)/platform.sha
	@mkdir -p $(LOG_DIR)
	tclsh flow/platform.tcl $(PLATFORM_DIR) 2>&1 | tee $(LOG_DIR)/0_platform.log
	find $(PLATFORM_DIR) -type f ! -name platform.sha | sort | xargs sha256sum > $@

# synthesis
$(STAMP_DIR)/synth.sha: flow/synth.tcl $(RTL_FILES) $(SYNTH_LIBS) $(MACRO_LIBS) FORCE
	$(call stamp,flow/synth.tcl $(RTL_FILES) $(SYNTH_LIBS) $(MACRO_LIBS))

$(OUT_DIR)/1_synth.v: $(STAMP_DIR)/synth.sha
	@mkdir -p $(LOG_DIR)
	$(YOSYS) -c flow/synth.tcl 2>&1 | tee $(LOG_DIR)/1_synth.log > /dev/null
	@grep '^synth:' $(LOG_DIR)/1_synth.log

# floorplan
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/pins.tcl flow/chains.tcl constraints/func.sdc \
    $(PLATFORM_DIR)/platform.sha $(OUT_DIR)/1_synth.v $(LIBS_SS)

$(STAMP_DIR)/floorplan.sha: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(OUT_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) -exit -no_init -threads $(THREADS) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log

# power grid
PDN_INPUTS := flow/pdn.tcl $(OUT_DIR)/2_floorplan.odb

$(STAMP_DIR)/pdn.sha: $(PDN_INPUTS) FORCE
	$(call stamp,$(PDN_INPUTS))

$(OUT_DIR)/3_pdn.odb: $(STAMP_DIR)/pdn.sha
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) -exit -no_init -threads $(THREADS) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/3_pdn.log

# placement
PLACE_INPUTS := flow/place.tcl flow/chains.tcl constraints/func.sdc $(PLATFORM_DIR)/platform.sha $(OUT_DIR)/3_pdn.odb $(LIBS_SS)

$(STAMP_DIR)/place.sha: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS))

$(OUT_DIR)/4_place.odb: $(STAMP_DIR)/place.sha
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) -exit -no_init -threads $(THREADS) flow/place.tcl 2>&1 | tee $(LOG_DIR)/4_place.log

# written by the same session after the database
$(OUT_DIR)/scan_chains.txt: $(OUT_DIR)/4_place.odb ;

# CI stops the same script after global placement and scan stitching
$(OUT_DIR)/4_gpl.odb: $(STAMP_DIR)/place.sha
	@mkdir -p $(LOG_DIR)
	PLACE_STOP=global $(OPENROAD) -exit -no_init -threads $(THREADS) flow/place.tcl 2>&1 | tee $(LOG_DIR)/4_gpl.log

# unconstrained endpoints, unmatched constraints, illegal cells and floating supplies stop the flow
$(OUT_DIR)/4_place.check: $(OUT_DIR)/4_place.odb flow/check_place.tcl constraints/func.sdc
	CHECK_STAGE=place $(OPENROAD) -exit -no_init flow/check_place.tcl 2>&1 | tee $(LOG_DIR)/4_place_check.log
	grep -q '^check: 0 misses' $(LOG_DIR)/4_place_check.log
	cp $(LOG_DIR)/4_place_check.log $@

# cells are not yet legal after global placement, so only the macros are held to legal sites
$(OUT_DIR)/4_gpl.check: $(OUT_DIR)/4_gpl.odb flow/check_place.tcl constraints/func.sdc
	CHECK_STAGE=global $(OPENROAD) -exit -no_init flow/check_place.tcl 2>&1 | tee $(LOG_DIR)/4_gpl_check.log
	grep -q '^check: 0 misses' $(LOG_DIR)/4_gpl_check.log
	cp $(LOG_DIR)/4_gpl_check.log $@

# CHECK_STAGE=global points check-place-bad and check-targets at the global placement
CHECK_STAGE ?= place
CHECK_PLACED := $(OUT_DIR)/$(if $(filter global,$(CHECK_STAGE)),4_gpl.odb,4_place.odb)
CHECK_CHAINS := $(OUT_DIR)/$(if $(filter global,$(CHECK_STAGE)),4_gpl_chains.txt,scan_chains.txt)

# the same check must fail on the constraints without the PHY output delays and on a macro
# moved onto another, past the core edge, turned, onto the rows, off the M4 tracks, into the
# rows' keep-out, flipped, or mirrored so that its pins face an abutting macro
.PHONY: check-place-bad
check-place-bad: $(CHECK_PLACED)
	@mkdir -p $(BUILD)/checks
	grep -v 'set_output_delay .* $$phy_outputs' constraints/func.sdc > $(BUILD)/checks/no_phy_outputs.sdc
	! CHECK_STAGE=$(CHECK_STAGE) CHECK_SDC=$(BUILD)/checks/no_phy_outputs.sdc $(OPENROAD) -exit -no_init flow/check_place.tcl > $(LOG_DIR)/4_place_check_bad.log 2>&1
	grep -q 'check: unconstrained endpoint *phy_tx_valid' $(LOG_DIR)/4_place_check_bad.log
	! CHECK_STAGE=$(CHECK_STAGE) CHECK_MOVE_MACRO=1 $(OPENROAD) -exit -no_init flow/check_place.tcl > $(LOG_DIR)/4_place_check_macro.log 2>&1
	grep -q 'check: illegal macro' $(LOG_DIR)/4_place_check_macro.log
	! CHECK_STAGE=$(CHECK_STAGE) CHECK_MACRO_OUTSIDE=1 $(OPENROAD) -exit -no_init flow/check_place.tcl > $(LOG_DIR)/4_place_check_outside.log 2>&1 && grep -q 'check: illegal macro: .* leaves the core' $(LOG_DIR)/4_place_check_outside.log
	! CHECK_STAGE=$(CHECK_STAGE) CHECK_MACRO_TURNED=1 $(OPENROAD) -exit -no_init flow/check_place.tcl > $(LOG_DIR)/4_place_check_turned.log 2>&1 && grep -q 'check: illegal macro: .* is turned R90' $(LOG_DIR)/4_place_check_turned.log
	! CHECK_STAGE=$(CHECK_STAGE) CHECK_MACRO_ON_ROWS=1 $(OPENROAD) -exit -no_init flow/check_place.tcl > $(LOG_DIR)/4_place_check_rows.log 2>&1 && grep -q 'check: illegal macro: .* stands on row' $(LOG_DIR)/4_place_check_rows.log
	! CHECK_STAGE=$(CHECK_STAGE) CHECK_MACRO_OFF_TRACK=1 $(OPENROAD) -exit -no_init flow/check_place.tcl > $(LOG_DIR)/4_place_check_off_track.log 2>&1 && grep -q 'check: illegal macro: .* pin shapes off the tracks' $(LOG_DIR)/4_place_check_off_track.log
	! CHECK_STAGE=$(CHECK_STAGE) CHECK_MACRO_IN_KEEPOUT=1 $(OPENROAD) -exit -no_init flow/check_place.tcl > $(LOG_DIR)/4_place_check_keepout.log 2>&1 && grep -q 'check: illegal macro: row .* reaches into the 1.08 um keep-out' $(LOG_DIR)/4_place_check_keepout.log
	! CHECK_STAGE=$(CHECK_STAGE) CHECK_MACRO_FLIPPED=1 $(OPENROAD) -exit -no_init flow/check_place.tcl > $(LOG_DIR)/4_place_check_flipped.log 2>&1 && grep -q 'check: illegal macro: .* is flipped MX' $(LOG_DIR)/4_place_check_flipped.log
	! CHECK_STAGE=$(CHECK_STAGE) CHECK_MACRO_FACING=1 $(OPENROAD) -exit -no_init flow/check_place.tcl > $(LOG_DIR)/4_place_check_facing.log 2>&1 && grep -q 'check: illegal macro: .* faces .* with its pins' $(LOG_DIR)/4_place_check_facing.log

# synthesis at NUM_TAGS 16, kept for its cell count only
TAGS16_DIR := $(BUILD)/sse_tags16
.PHONY: synth-tags16

synth-tags16: $(TAGS16_DIR)/cells.txt

$(TAGS16_DIR)/stamps/synth.sha: flow/synth.tcl $(RTL_FILES) $(SYNTH_LIBS) $(MACRO_LIBS) FORCE
	$(call stamp,flow/synth.tcl $(RTL_FILES) $(SYNTH_LIBS) $(MACRO_LIBS))

$(TAGS16_DIR)/cells.txt: $(TAGS16_DIR)/stamps/synth.sha
	@mkdir -p $(TAGS16_DIR)/logs
	OUT_DIR=$(TAGS16_DIR) RTL_FILES="-G NUM_TAGS=16 $(RTL_FILES)" $(YOSYS) -c flow/synth.tcl 2>&1 | tee $(TAGS16_DIR)/logs/1_synth.log > /dev/null
	rm -f $(TAGS16_DIR)/1_synth.v
	grep '^synth:' $(TAGS16_DIR)/logs/1_synth.log | tee $@

# floorplan and scan targets
PYTHON_EXE ?= python3
.PHONY: check-targets check-targets-bad picture picture-routed picture-floorplan picture-floorplan-bad

check-targets:
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) -python -no_splash -exit scripts/check_targets.py --placed $(CHECK_PLACED) --chains $(CHECK_CHAINS) 2>&1 | tee $(LOG_DIR)/check_targets.log

# the bad input must fail, and on the pin that it moved
check-targets-bad:
	@mkdir -p $(LOG_DIR)
	! $(OPENROAD) -python -no_splash -exit scripts/check_targets.py --def tests/cases/pin_wrong_edge.def > $(LOG_DIR)/check_targets_bad.log 2>&1
	grep -q 'MISS  pins: phy_rx_valid is on the north edge, south expected' $(LOG_DIR)/check_targets_bad.log

picture:
	$(PYTHON_EXE) scripts/picture.py --odb $(OUT_DIR)/4_place.odb --out runs/layout.png

picture-routed:
	$(PYTHON_EXE) scripts/picture_gds.py $(OUT_DIR)/6_final.gds $(PLATFORM_DIR)/KLayout/asap7.lyp runs/routed.png

# floorplan of the final block: cells shaded by unit, macros, pins by interface, M6 and M7 straps
PICTURE_ODB ?= $(OUT_DIR)/6_final.odb
picture-floorplan:
	$(OPENROAD) -python -no_splash -exit scripts/floorplan_picture.py --odb $(PICTURE_ODB) --out runs/floorplan.png

# the same script must stop with status 2 on a file that is not a database
picture-floorplan-bad:
	@mkdir -p $(BUILD)/checks $(LOG_DIR)
	rm -f $(BUILD)/checks/unreadable.png
	echo "not a layout" > $(BUILD)/checks/unreadable.odb
	$(OPENROAD) -python -no_splash -exit scripts/floorplan_picture.py --odb $(BUILD)/checks/unreadable.odb \
	    --out $(BUILD)/checks/unreadable.png > $(LOG_DIR)/picture_floorplan_bad.log 2>&1; test $$? -eq 2
	grep -q 'is not an OpenDB database' $(LOG_DIR)/picture_floorplan_bad.log
	test ! -e $(BUILD)/checks/unreadable.png

# models, outside ci
model:
	$(MAKE) -C model

# continuous integration
ci:
	bash scripts/ci.sh

include scripts/checks.mk

clean:
	rm -rf $(PLATFORM_DIR) $(OUT_DIR)

# clock tree and timing repair
.PHONY: cts grt route eco final gds signoff

cts: $(OUT_DIR)/5_cts.odb
grt: $(OUT_DIR)/5_grt.odb
route: $(OUT_DIR)/6_route.odb
eco: $(OUT_DIR)/6_eco.odb
final: $(OUT_DIR)/6_final.odb
gds: $(OUT_DIR)/6_final.gds

CTS_INPUTS := flow/cts.tcl flow/chains.tcl constraints/func.sdc $(OUT_DIR)/4_place.odb $(LIBS_SS) $(LIBS_FF)

$(STAMP_DIR)/cts.sha: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS))

$(OUT_DIR)/5_cts.odb: $(STAMP_DIR)/cts.sha
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) -exit -no_init -threads $(THREADS) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/5_cts.log

# routing: global route, repair, antennas and fill, then detailed route from that database
GRT_INPUTS := flow/grt.tcl flow/chains.tcl constraints/func.sdc $(OUT_DIR)/5_cts.odb $(LIBS_SS) $(LIBS_FF)

$(STAMP_DIR)/grt.sha: $(GRT_INPUTS) FORCE
	$(call stamp,$(GRT_INPUTS))

$(OUT_DIR)/5_grt.odb: $(STAMP_DIR)/grt.sha
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) -exit -no_init -threads $(THREADS) flow/grt.tcl 2>&1 | tee $(LOG_DIR)/5_grt.log

ROUTE_INPUTS := flow/route.tcl $(OUT_DIR)/5_grt.odb

$(STAMP_DIR)/route.sha: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(OUT_DIR)/6_route.odb: $(STAMP_DIR)/route.sha
	@mkdir -p $(LOG_DIR)
	THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) flow/route.tcl 2>&1 | tee $(LOG_DIR)/6_route.log

# Repair of the last violations on the routed database, to the margins of flow/eco.tcl, and
# the drivers of long output port wires moved to their pins. The final views read its database.
ECO_EXTRACT_INPUTS := flow/eco_extract.tcl $(OUT_DIR)/6_route.odb

$(STAMP_DIR)/eco_extract.sha: $(ECO_EXTRACT_INPUTS) FORCE
	$(call stamp,$(ECO_EXTRACT_INPUTS))

$(OUT_DIR)/6_eco_start.spef: $(STAMP_DIR)/eco_extract.sha
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) -exit -no_init -threads $(THREADS) flow/eco_extract.tcl 2>&1 | tee $(LOG_DIR)/6_eco_extract.log

ECO_INPUTS := flow/eco.tcl flow/eco_gate.tcl constraints/func.sdc $(OUT_DIR)/6_route.odb $(OUT_DIR)/6_eco_start.spef $(LIBS_SS) $(LIBS_FF)

$(STAMP_DIR)/eco.sha: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS))

# A round whose end gate fails leaves 6_eco_failed.odb and its extraction, which the next
# round repairs, up to three rounds. Any other failure stops the stage.
$(OUT_DIR)/6_eco.odb: $(STAMP_DIR)/eco.sha
	@mkdir -p $(LOG_DIR)
	rm -f $(OUT_DIR)/6_eco_failed.odb $(OUT_DIR)/6_eco_round*.odb $(OUT_DIR)/6_eco_round*.spef $(LOG_DIR)/6_eco_round*.log
	for round in 1 2 3; do \
	    log=$(LOG_DIR)/6_eco$$(test $$round -eq 1 || echo _round$$round).log; \
	    ECO_ROUND=$$round ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/eco.tcl 2>&1 | tee $$log && exit 0; \
	    test $$round -lt 3 && test -e $(OUT_DIR)/6_eco_failed.odb || exit 1; \
	    mv $(OUT_DIR)/6_eco_failed.odb $(OUT_DIR)/6_eco_round$$round.odb; \
	    mv $(OUT_DIR)/6_eco_end.spef $(OUT_DIR)/6_eco_round$$round.spef; \
	done

# final views and timing
FINAL_INPUTS := flow/final.tcl flow/chains.tcl constraints/func.sdc $(PLATFORM_DIR)/platform.sha $(OUT_DIR)/6_eco.odb $(LIBS_SS) $(LIBS_FF)

$(STAMP_DIR)/final.sha: $(FINAL_INPUTS) FORCE
	$(call stamp,$(FINAL_INPUTS))

$(OUT_DIR)/6_final.odb: $(STAMP_DIR)/final.sha
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) -exit -no_init -threads $(THREADS) flow/final.tcl 2>&1 | tee $(LOG_DIR)/6_final.log

# written by the same session after the database
$(OUT_DIR)/6_final.def $(OUT_DIR)/6_final.v $(OUT_DIR)/6_final.spef: $(OUT_DIR)/6_final.odb ;

# layout stream, with the kit's cell layouts read in place
KIT_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_INPUTS := flow/gds.py $(OUT_DIR)/6_final.def $(PLATFORM_DIR)/platform.sha $(KIT_GDS)

$(STAMP_DIR)/gds.sha: $(OUT_DIR)/6_final.odb FORCE
	$(call stamp,$(GDS_INPUTS))

$(OUT_DIR)/6_final.gds: $(STAMP_DIR)/gds.sha
	@mkdir -p $(LOG_DIR)
	$(PYTHON_EXE) flow/gds.py --def $(OUT_DIR)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(KIT_GDS) --top sse_top --out $@ 2>&1 | tee $(LOG_DIR)/6_gds.log
	$(PYTHON_EXE) scripts/gds_layers.py $@

# hand-off views: the abstract and a late and an early timing model per mode and corner, each mode and
# corner in a session of its own
.PHONY: views check-views

VIEWS_DIR := $(OUT_DIR)/views
VIEWS_BLOCK := $(OUT_DIR)/6_final.odb $(OUT_DIR)/6_final.spef
VIEWS_LIBS := $(foreach mode,func shift,$(foreach corner,ss ff,$(VIEWS_DIR)/sse_top_$(mode)_$(corner).lib \
    $(VIEWS_DIR)/sse_top_$(mode)_$(corner)_early.lib))

views: $(VIEWS_DIR)/sse_top.lef $(VIEWS_LIBS)

# stamp and session of one mode and corner
define views_session
VIEWS_INPUTS_$(1)_$(2) := flow/views.tcl flow/chains.tcl constraints/$(1).sdc /opt/signoff/sdc.tcl $(VIEWS_BLOCK) $(3)

$(STAMP_DIR)/views_$(1)_$(2).sha: $$(VIEWS_INPUTS_$(1)_$(2)) FORCE
	$$(call stamp,$$(VIEWS_INPUTS_$(1)_$(2)))

$(4) $(VIEWS_DIR)/sse_top_$(1)_$(2).lib $(VIEWS_DIR)/sse_top_$(1)_$(2)_early.lib &: $(STAMP_DIR)/views_$(1)_$(2).sha
	@mkdir -p $(LOG_DIR)
	VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/views.tcl 2>&1 | tee $(LOG_DIR)/7_views_$(1)_$(2).log
endef

$(eval $(call views_session,func,ss,$(LIBS_SS),$(VIEWS_DIR)/sse_top.lef))
$(eval $(call views_session,func,ff,$(LIBS_FF)))
$(eval $(call views_session,shift,ss,$(LIBS_SS)))
$(eval $(call views_session,shift,ff,$(LIBS_FF)))

# The abstract and the timing models are committed under views/, each naming its generator;
# the sign-off compares the committed copies with the ones rebuilt from the routed block.
COMMITTED_VIEWS_DIR := views
.PHONY: update-views
update-views: views
	@mkdir -p $(COMMITTED_VIEWS_DIR)
	cp $(VIEWS_DIR)/sse_top.lef $(VIEWS_LIBS) $(COMMITTED_VIEWS_DIR)/

# Every port is timed again on the routed block, one session per mode and corner.
VIEWS_CHECK_THREADS ?= 3
check-views:
	python3 scripts/views_check.py --threads $(VIEWS_CHECK_THREADS) $(OUT_DIR)/6_final.odb $(OUT_DIR)/6_final.spef $(VIEWS_DIR)/sse_top.lef \
	    $(foreach lib,$(VIEWS_LIBS),$(patsubst sse_top_%.lib,%,$(notdir $(lib)))=$(lib))

# sign-off beside the checks that sign-off does not make, the hand-off and the clock table; every step runs,
# and any failure fails the target. The two read the built block and write separate folders.
OWN_CHECKS := check-xprop check-scan check-latency check-vt check-grid check-gds check-pins check-util check-views check-abstract \
    check-idle handoff clock-ports

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIG ?= signoff/sse.toml
signoff: gds views
	@mkdir -p $(LOG_DIR)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) > $(LOG_DIR)/signoff.log 2>&1 & run=$$!; \
	$(MAKE) -k $(OWN_CHECKS) 2>&1 | tee $(LOG_DIR)/own_checks.log || status=1; \
	wait $$run || status=1; \
	cat $(LOG_DIR)/signoff.log; \
	exit $$status

# hand-off to chip integration
.PHONY: handoff check-abstract clock-ports

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(OUT_DIR)/handoff
LIBS_TT := $(foreach vt,LVT RVT SLVT,$(call cell_libs,$(vt),TT)) $(MACRO_LIBS)
export LIBS_TT

HANDOFF_VIEWS := $(VIEWS_DIR)/sse_top.lef $(VIEWS_LIBS)
HANDOFF_BLOCK := $(OUT_DIR)/6_final.odb $(OUT_DIR)/6_final.spef
HANDOFF_SDC_INPUTS := flow/handoff.tcl flow/handoff_timing.tcl flow/chains.tcl /opt/signoff/sdc.tcl \
    constraints/func.sdc constraints/shift.sdc $(HANDOFF_BLOCK) $(LIBS_SS) $(LIBS_TT) $(LIBS_FF)

handoff: $(HANDOFF_DIR)/sse_top_manifest.txt

$(STAMP_DIR)/handoff_sdc.sha: $(HANDOFF_SDC_INPUTS) FORCE
	$(call stamp,$(HANDOFF_SDC_INPUTS))

# constraints of each mode with every figure expanded, and the timing that they give on the routed block
$(HANDOFF_WORK)/sse_top_func.sdc $(HANDOFF_WORK)/sse_top_pins.txt &: $(STAMP_DIR)/handoff_sdc.sha
	@mkdir -p $(LOG_DIR)
	HANDOFF_MODE=func HANDOFF_WORK=$(HANDOFF_WORK) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/handoff.tcl 2>&1 | tee $(LOG_DIR)/8_handoff_func.log

$(HANDOFF_WORK)/sse_top_shift.sdc: $(STAMP_DIR)/handoff_sdc.sha
	@mkdir -p $(LOG_DIR)
	HANDOFF_MODE=shift HANDOFF_WORK=$(HANDOFF_WORK) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/handoff.tcl 2>&1 | tee $(LOG_DIR)/8_handoff_shift.log

HANDOFF_INPUTS := $(OUT_DIR)/6_final.gds $(OUT_DIR)/6_final.def $(OUT_DIR)/6_final.v $(OUT_DIR)/6_final.spef $(HANDOFF_VIEWS) \
    $(OUT_DIR)/scan_chains.txt \
    $(HANDOFF_WORK)/sse_top_func.sdc $(HANDOFF_WORK)/sse_top_shift.sdc $(HANDOFF_WORK)/sse_top_pins.txt \
    flow/platform.tcl flow/handoff_readback.tcl flow/handoff_timing.tcl scripts/sdc_readback.py scripts/handoff_manifest.py

$(STAMP_DIR)/handoff.sha: $(HANDOFF_INPUTS) FORCE
	$(call stamp,$(HANDOFF_INPUTS))

# Each mode's constraints are read back in a fresh session inside the folder, on the hand-off's netlist and
# parasitics, and must give the same slack at every port and worst endpoint. The platform script is run from
# its copy and must write the same files as the flow's platform.
$(HANDOFF_DIR)/sse_top_manifest.txt: $(STAMP_DIR)/handoff.sha
	@mkdir -p $(LOG_DIR)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)/platform
	mkdir -p $(HANDOFF_DIR)
	cp $(OUT_DIR)/6_final.gds $(HANDOFF_DIR)/sse_top.gds
	cp $(OUT_DIR)/6_final.def $(HANDOFF_DIR)/sse_top.def
	cp $(OUT_DIR)/6_final.v $(HANDOFF_DIR)/sse_top.v
	cp $(OUT_DIR)/6_final.spef $(HANDOFF_DIR)/sse_top.spef
	cp $(HANDOFF_VIEWS) $(HANDOFF_DIR)/
	cp $(HANDOFF_WORK)/sse_top_func.sdc $(HANDOFF_WORK)/sse_top_shift.sdc $(HANDOFF_WORK)/sse_top_pins.txt $(HANDOFF_DIR)/
	cp $(OUT_DIR)/scan_chains.txt $(HANDOFF_DIR)/sse_top_scan_chains.txt
	cp flow/platform.tcl $(HANDOFF_DIR)/platform.tcl
	for mode in func shift; do \
	    python3 scripts/sdc_readback.py $$mode --handoff $(HANDOFF_DIR) --reference $(HANDOFF_WORK)/$${mode}_reference.txt \
	        --result $(HANDOFF_WORK)/$${mode}_readback.txt --threads $(THREADS) || exit 1; \
	done 2>&1 | tee $(LOG_DIR)/8_handoff_readback.log
	cd $(HANDOFF_DIR) && FLOW_HOME=$(FLOW_HOME) tclsh platform.tcl $(abspath $(HANDOFF_WORK))/platform > $(abspath $(LOG_DIR))/8_handoff_platform.log
	diff <(cd $(PLATFORM_DIR) && find . -type f ! -name platform.sha | sort | xargs sha256sum) \
	    <(cd $(HANDOFF_WORK)/platform && find . -type f | sort | xargs sha256sum)
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) $@

# hold from one block output into a flop of the top level, read through the hand-off folder's models
# (early and late), the late model alone and the flat netlist with its parasitics
EXAMPLE_PORT ?= phy_rx_ready
.PHONY: top-hold-example
top-hold-example: $(HANDOFF_DIR)/sse_top_manifest.txt
	@mkdir -p $(LOG_DIR)
	for reading in models late flat; do \
	    HANDOFF_DIR=$(HANDOFF_DIR) EXAMPLE_WORK=$(OUT_DIR)/example EXAMPLE_READING=$$reading EXAMPLE_CORNER=ff \
	    EXAMPLE_PORT=$(EXAMPLE_PORT) CELL_LIBS="$(LIBS_FF)" sta -no_splash -exit scripts/top_hold_example.tcl || exit 1; \
	done 2>&1 | tee $(LOG_DIR)/9_top_hold_example.log
	grep '^example: ' $(LOG_DIR)/9_top_hold_example.log
	python3 scripts/top_hold_compare.py $(LOG_DIR)/9_top_hold_example.log

check-abstract:
	python3 scripts/abstract_check.py $(VIEWS_DIR)/sse_top.lef $(OUT_DIR)/6_final.def

# insertion delay and skew of each clock at the port registers and the macros, one session per corner
CLOCK_CORNERS := ss tt ff
CLOCK_INPUTS := scripts/clock_ports.tcl flow/chains.tcl constraints/func.sdc /opt/signoff/sdc.tcl $(HANDOFF_BLOCK)

clock-ports: $(OUT_DIR)/reports/clock_ports.txt

$(STAMP_DIR)/clock_ports.sha: $(CLOCK_INPUTS) $(LIBS_SS) $(LIBS_TT) $(LIBS_FF) FORCE
	$(call stamp,$(CLOCK_INPUTS) $(LIBS_SS) $(LIBS_TT) $(LIBS_FF))

$(OUT_DIR)/reports/clock_ports_%.txt: $(STAMP_DIR)/clock_ports.sha
	@mkdir -p $(LOG_DIR) $(@D)
	CLOCK_CORNER=$* CLOCK_TABLE=$@ $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/clock_ports.tcl 2>&1 | tee $(LOG_DIR)/8_clock_ports_$*.log

$(OUT_DIR)/reports/clock_ports.txt: $(foreach corner,$(CLOCK_CORNERS),$(OUT_DIR)/reports/clock_ports_$(corner).txt)
	head -n 1 $< > $@
	for table in $^; do tail -n +2 $$table; done >> $@
	cat $@
