OUT_DIR ?= build/sse
PYTHON_EXE ?= python3
CHECK_ODB ?= $(OUT_DIR)/6_final.odb
FLOORPLAN_ODB ?= $(OUT_DIR)/2_floorplan.odb
CHECK_GDS ?= $(OUT_DIR)/6_final.gds
XPROP_NETLISTS ?= $(OUT_DIR)/1_synth.v $(OUT_DIR)/6_final.v
SCAN_NETLIST ?= $(OUT_DIR)/6_final.v
SCAN_CHAINS ?= $(OUT_DIR)/scan_chains.txt
LATENCY_NETLISTS ?= $(OUT_DIR)/1_synth.v $(OUT_DIR)/6_final.v
BAD_DIR := build/checks/bad
VIEWS_DIR ?= $(OUT_DIR)/views
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= $(OUT_DIR)/handoff
CHECK_DEF ?= $(OUT_DIR)/6_final.def
CHECK_SPEF ?= $(OUT_DIR)/6_final.spef
VIEWS_ARGUMENTS = --threads 3 $(CHECK_ODB) $(CHECK_SPEF) $(VIEWS_DIR)/sse_top.lef
ECO_GATE_DIR := build/checks/eco_gate
ECO_BAD_DIR := build/checks/eco_bad
ECO_BAD_PORT ?= phy_tx_valid
ECO_HOLD_DIR := build/checks/eco_hold
ECO_HOLD_PS ?= 30
ECO_CLOCK_DIR := build/checks/eco_clock
# the log of the ECO stage's last round and the extraction that round started from
ECO_LAST_ROUND = $(lastword 1 $(sort $(patsubst $(OUT_DIR)/logs/6_eco_round%.log,%,$(wildcard $(OUT_DIR)/logs/6_eco_round*.log))))
ECO_GATE_START_SPEF ?= $(if $(filter 1,$(ECO_LAST_ROUND)),$(OUT_DIR)/6_eco_start.spef,$(OUT_DIR)/6_eco_round$(word $(ECO_LAST_ROUND),0 1 2).spef)
ECO_GATE_LOG ?= $(if $(filter 1,$(ECO_LAST_ROUND)),$(OUT_DIR)/logs/6_eco.log,$(OUT_DIR)/logs/6_eco_round$(ECO_LAST_ROUND).log)
# idle bound: a quarter of the 148.12 mW that the release 1.1 block drew under the idle
# testbench, less the fixed macro figures (run record "Idle power of release 1.1")
IDLE_BOUND_MW ?= 37.03
IDLE_BAD_BOUND_MW ?= 0.001

.PHONY: check-xprop check-scan check-latency check-vt check-grid check-gds check-pins check-util check-eco-gate check-eco-bad \
    check-eco-hold-bad check-eco-clock-bad check-own-bad check-idle check-idle-bad

check-xprop:
	status=0; \
	scripts/xcheck.sh || status=1; \
	for netlist in $(XPROP_NETLISTS); do scripts/xcheck.sh --netlist $$netlist || status=1; done; \
	exit $$status

check-scan:
	scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS)

check-latency:
	status=0; \
	scripts/latency_check.sh || status=1; \
	for netlist in $(LATENCY_NETLISTS); do scripts/latency_check.sh $$netlist || status=1; done; \
	exit $$status

check-idle:
	scripts/idle_power.sh $(OUT_DIR)/6_final.v $(OUT_DIR)/6_final.spef $(IDLE_BOUND_MW)

check-vt:
	python3 scripts/vt_mix.py $(CHECK_ODB)

check-grid:
	python3 scripts/grid_share.py $(CHECK_ODB)

check-gds:
	$(PYTHON_EXE) scripts/gds_layers.py $(CHECK_GDS)

check-pins:
	python3 scripts/pin_order.py $(CHECK_ODB)

check-util:
	python3 scripts/utilization.py $(FLOORPLAN_ODB) $(CHECK_ODB)

# The end gate of the ECO stage, run alone on a copy of the stage's database, must pass and
# print the same figures as the stage did.
check-eco-gate:
	rm -rf $(ECO_GATE_DIR)
	mkdir -p $(ECO_GATE_DIR)/reports
	cp $(OUT_DIR)/6_eco.odb $(ECO_GATE_DIR)/
	cp $(ECO_GATE_START_SPEF) $(ECO_GATE_DIR)/6_eco_start.spef
	if [ -e $(OUT_DIR)/reports/6_eco_drc.rpt ]; then cp $(OUT_DIR)/reports/6_eco_drc.rpt $(ECO_GATE_DIR)/reports/; fi
	ECO_GATE_DIR=$(ECO_GATE_DIR) $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/eco_gate.tcl 2>&1 | tee $(ECO_GATE_DIR)/eco_gate.log
	grep '^eco: PASS' $(ECO_GATE_DIR)/eco_gate.log
	grep '^eco: end setup' $(ECO_GATE_LOG) > $(ECO_GATE_DIR)/stage_figures.txt
	grep '^eco: end setup' $(ECO_GATE_DIR)/eco_gate.log | diff $(ECO_GATE_DIR)/stage_figures.txt -

# The same gate must fail on a copy whose output wire is redrawn as a long detour over other
# nets, and name the markers, the timing or slew and the port wire.
check-eco-bad:
	rm -rf $(ECO_BAD_DIR)
	mkdir -p $(ECO_BAD_DIR)/reports
	cp $(OUT_DIR)/6_eco.odb $(ECO_BAD_DIR)/
	cp $(ECO_GATE_START_SPEF) $(ECO_BAD_DIR)/6_eco_start.spef
	ECO_GATE_DIR=$(ECO_BAD_DIR) ECO_GATE_DAMAGE=$(ECO_BAD_PORT) $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/eco_gate.tcl \
	    > $(ECO_BAD_DIR)/eco_gate.log 2>&1; test $$? -eq 1
	grep '^eco: fails on [0-9]* router markers in 6_eco_drc.rpt' $(ECO_BAD_DIR)/eco_gate.log
	grep '^eco: fails on \(setup -\|[0-9]* slew violations\|[0-9]* capacitance violations\)' $(ECO_BAD_DIR)/eco_gate.log
	grep '^eco: fails on output port wire $(ECO_BAD_PORT) ' $(ECO_BAD_DIR)/eco_gate.log
	grep '^eco: FAIL, database kept as 6_eco_failed.odb' $(ECO_BAD_DIR)/eco_gate.log
	test -e $(ECO_BAD_DIR)/6_eco_failed.odb

# The same gate must fail on hold alone when the hold checks of a copy carry ECO_HOLD_PS of
# extra uncertainty, which leaves setup, slew, capacitance, markers and port wires as they were.
check-eco-hold-bad:
	rm -rf $(ECO_HOLD_DIR)
	mkdir -p $(ECO_HOLD_DIR)/reports
	cp $(OUT_DIR)/6_eco.odb $(ECO_HOLD_DIR)/
	cp $(ECO_GATE_START_SPEF) $(ECO_HOLD_DIR)/6_eco_start.spef
	if [ -e $(OUT_DIR)/reports/6_eco_drc.rpt ]; then cp $(OUT_DIR)/reports/6_eco_drc.rpt $(ECO_HOLD_DIR)/reports/; fi
	ECO_GATE_DIR=$(ECO_HOLD_DIR) ECO_GATE_HOLD_PS=$(ECO_HOLD_PS) $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/eco_gate.tcl \
	    > $(ECO_HOLD_DIR)/eco_gate.log 2>&1; test $$? -eq 1
	grep '^eco: fails on hold -' $(ECO_HOLD_DIR)/eco_gate.log
	test "$$(grep -c '^eco: fails on' $(ECO_HOLD_DIR)/eco_gate.log)" -eq 1
	grep '^eco: FAIL, database kept as 6_eco_failed.odb' $(ECO_HOLD_DIR)/eco_gate.log

# The same gate must fail on clock slew when the clock leaf buffer with the most clock pins of
# a copy is given the weak drive of a delay cell.
check-eco-clock-bad:
	rm -rf $(ECO_CLOCK_DIR)
	mkdir -p $(ECO_CLOCK_DIR)/reports
	cp $(OUT_DIR)/6_eco.odb $(ECO_CLOCK_DIR)/
	cp $(ECO_GATE_START_SPEF) $(ECO_CLOCK_DIR)/6_eco_start.spef
	if [ -e $(OUT_DIR)/reports/6_eco_drc.rpt ]; then cp $(OUT_DIR)/reports/6_eco_drc.rpt $(ECO_CLOCK_DIR)/reports/; fi
	ECO_GATE_DIR=$(ECO_CLOCK_DIR) ECO_GATE_CLOCK_WEAK=1 $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/eco_gate.tcl \
	    > $(ECO_CLOCK_DIR)/eco_gate.log 2>&1; test $$? -eq 1
	grep '^eco: fails on clock slew [0-9.]* ps at SS on ' $(ECO_CLOCK_DIR)/eco_gate.log
	grep '^eco: FAIL, database kept as 6_eco_failed.odb' $(ECO_CLOCK_DIR)/eco_gate.log

# A check must end with exit 1, a measured fail, on its bad input and with exit 2 on an input
# that it cannot read. Any other ending, a pass above all, is listed as a miss.
expect_exit = $(3) > $(BAD_DIR)/$(1).log 2>&1; status=$$?; tail -n 1 $(BAD_DIR)/$(1).log; \
    [ $$status -eq $(2) ] || echo "$(1): exit $$status, expected $(2)" >> $(BAD_DIR)/missed; \
    [ -z '$(4)' ] || grep -q '$(4)' $(BAD_DIR)/$(1).log || echo "$(1): no line with '$(4)'" >> $(BAD_DIR)/missed

# The idle power script must fail on a bound below the block's figure, and stop with an error
# on a missing parasitics file and on a netlist that does not build.
check-idle-bad:
	@mkdir -p $(BAD_DIR)
	@rm -f $(BAD_DIR)/missed $(BAD_DIR)/idle_*.log
	@echo "not a netlist" > $(BAD_DIR)/unreadable.v
	@$(call expect_exit,idle_over_bound,1,scripts/idle_power.sh $(OUT_DIR)/6_final.v $(OUT_DIR)/6_final.spef $(IDLE_BAD_BOUND_MW),^idle_power_mw .* bound $(IDLE_BAD_BOUND_MW) FAIL$$)
	@$(call expect_exit,idle_no_spef,2,scripts/idle_power.sh $(OUT_DIR)/6_final.v $(BAD_DIR)/missing.spef 1000,idle_power ERROR no parasitics)
	@$(call expect_exit,idle_unreadable,2,scripts/idle_power.sh $(BAD_DIR)/unreadable.v $(OUT_DIR)/6_final.spef 1000,idle_power ERROR iverilog failed)
	@if [ -s $(BAD_DIR)/missed ]; then cat $(BAD_DIR)/missed; echo "check-idle-bad FAIL"; exit 1; fi
	@echo "check-idle-bad PASS"

check-own-bad:
	@rm -rf $(BAD_DIR)
	@mkdir -p $(BAD_DIR)
	@echo "not a layout" > $(BAD_DIR)/unreadable.odb
	@echo "not a layout" > $(BAD_DIR)/unreadable.gds
	@echo "not a netlist" > $(BAD_DIR)/unreadable.v
	@$(call expect_exit,xprop_unreset,1,scripts/xcheck.sh --case tests/cases/xcheck_unreset_top.sv)
	@$(call expect_exit,scan_cut,1,scripts/scan_shift.sh --cut $(SCAN_NETLIST) $(SCAN_CHAINS),failing_chains 2 of)
	@$(call expect_exit,latency_compare,1,scripts/latency_check.sh --bad $(SCAN_NETLIST),take to fail flag 7 cycles)
	@$(call expect_exit,latency_rtl,1,scripts/latency_check.sh --bad,Assertion failed in sse_tb.dut.u_compare)
	@$(call expect_exit,latency_head,1,scripts/latency_check.sh --bad-head,Assertion failed in sse_tb.dut.u_rob)
	@$(call expect_exit,latency_unreadable,2,scripts/latency_check.sh $(BAD_DIR)/unreadable.v)
	@$(call expect_exit,reset_core_ready,1,scripts/reset_check.sh --bad,phy_rx_ready high on link edge 7 after core_rst_n fell)
	@$(call expect_exit,vt_slvt,1,python3 scripts/vt_mix.py tests/cases/vt_mix_slvt.v)
	@$(call expect_exit,vt_unreadable,2,python3 scripts/vt_mix.py $(BAD_DIR)/unreadable.v)
	@$(call expect_exit,vt_unreadable_odb,2,python3 scripts/vt_mix.py $(BAD_DIR)/unreadable.odb)
	@$(call expect_exit,grid_dense,1,python3 scripts/grid_share.py --extra-straps 1.0 $(FLOORPLAN_ODB))
	@$(call expect_exit,grid_no_straps,2,python3 scripts/grid_share.py $(FLOORPLAN_ODB))
	@$(call expect_exit,gds_m8,1,$(PYTHON_EXE) scripts/gds_layers.py --write-bad $(BAD_DIR)/m8.gds)
	@$(call expect_exit,gds_unreadable,2,$(PYTHON_EXE) scripts/gds_layers.py $(BAD_DIR)/unreadable.gds)
	@$(call expect_exit,pins_disorder,1,python3 scripts/pin_order.py --disorder $(FLOORPLAN_ODB),scan_en is on the east edge)
	@$(call expect_exit,util_over,1,python3 scripts/utilization.py --extra-cells 10 $(FLOORPLAN_ODB))
	@$(call expect_exit,util_unreadable,2,python3 scripts/utilization.py $(BAD_DIR)/unreadable.odb)
	@sed 's/LAYER M4 ;/LAYER M8 ;/' $(VIEWS_DIR)/sse_top.lef > $(BAD_DIR)/views_m8.lef
	@python3 scripts/views_check.py --write-bad remove 'fab_rx_flit[0]' $(VIEWS_DIR)/sse_top_func_ss.lib $(BAD_DIR)/views_removed.lib
	@python3 scripts/views_check.py --write-bad move 'scan_out[3]' $(VIEWS_DIR)/sse_top_shift_ss.lib $(BAD_DIR)/views_moved.lib
	@$(call expect_exit,views_removed,1,python3 scripts/views_check.py $(VIEWS_ARGUMENTS) func_ss=$(BAD_DIR)/views_removed.lib,fab_rx_flit\[0\] has hold to core_clk)
	@$(call expect_exit,views_moved,1,python3 scripts/views_check.py $(VIEWS_ARGUMENTS) shift_ss=$(BAD_DIR)/views_moved.lib,scan_out\[3\] clock-to-output)
	@python3 scripts/views_check.py --write-bad remove 'phy_rx_ready' $(VIEWS_DIR)/sse_top_func_ff_early.lib $(BAD_DIR)/views_early_removed.lib
	@python3 scripts/views_check.py --write-bad move 'phy_rx_ready' $(VIEWS_DIR)/sse_top_func_ff_early.lib $(BAD_DIR)/views_early_moved.lib
	@$(call expect_exit,views_early_removed,1,python3 scripts/views_check.py $(VIEWS_ARGUMENTS) func_ff=$(VIEWS_DIR)/sse_top_func_ff.lib func_ff_early=$(BAD_DIR)/views_early_removed.lib,phy_rx_ready has a late clock-to-output from link_clk rise.*and no early one)
	@$(call expect_exit,views_early_moved,1,python3 scripts/views_check.py $(VIEWS_ARGUMENTS) func_ff=$(VIEWS_DIR)/sse_top_func_ff.lib func_ff_early=$(BAD_DIR)/views_early_moved.lib,func_ff_early: phy_rx_ready clock-to-output)
	@$(call expect_exit,views_early_missing,1,python3 scripts/views_check.py $(VIEWS_ARGUMENTS) func_ff=$(VIEWS_DIR)/sse_top_func_ff.lib,func_ff: no early model)
	@$(call expect_exit,views_swapped,1,python3 scripts/views_check.py $(VIEWS_ARGUMENTS) func_ss=$(VIEWS_DIR)/sse_top_func_ff.lib func_ff=$(VIEWS_DIR)/sse_top_func_ss.lib,not below)
	@$(call expect_exit,views_m8,1,python3 scripts/views_check.py $(CHECK_ODB) $(CHECK_SPEF) $(BAD_DIR)/views_m8.lef func_ss=$(VIEWS_DIR)/sse_top_func_ss.lib,has a shape on M8)
	@$(call expect_exit,views_unreadable,2,python3 scripts/views_check.py $(VIEWS_ARGUMENTS) func_ss=$(BAD_DIR)/unreadable.v)
	@$(call expect_exit,abstract_pin_moved,1,python3 scripts/abstract_check.py --move-pin phy_rx_valid $(VIEWS_DIR)/sse_top.lef $(CHECK_DEF),pin phy_rx_valid differs)
	@$(call expect_exit,abstract_obstruction_dropped,1,python3 scripts/abstract_check.py --drop-obstruction M3 $(VIEWS_DIR)/sse_top.lef $(CHECK_DEF),no obstruction on M3)
	@$(call expect_exit,abstract_unreadable,2,python3 scripts/abstract_check.py $(BAD_DIR)/unreadable.gds $(CHECK_DEF))
	@(echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF_DIR)/sse_top_func.sdc) > $(BAD_DIR)/handoff_outside.sdc
	@grep -v 'set_load -pin_load 5.000000' $(HANDOFF_DIR)/sse_top_func.sdc > $(BAD_DIR)/handoff_no_phy_load.sdc
	@$(call expect_exit,handoff_sdc_outside,1,python3 scripts/sdc_readback.py func --handoff $(HANDOFF_DIR) --reference $(HANDOFF_WORK)/func_reference.txt --result $(BAD_DIR)/handoff_outside.txt --sdc $(BAD_DIR)/handoff_outside.sdc,line 1 sources a file)
	@$(call expect_exit,handoff_sdc_no_load,1,python3 scripts/sdc_readback.py func --handoff $(HANDOFF_DIR) --reference $(HANDOFF_WORK)/func_reference.txt --result $(BAD_DIR)/handoff_no_phy_load.txt --sdc $(BAD_DIR)/handoff_no_phy_load.sdc,port phy_rx_ready slack_max)
	@$(call expect_exit,handoff_reference_unreadable,2,python3 scripts/sdc_readback.py func --handoff $(HANDOFF_DIR) --reference $(BAD_DIR)/unreadable.v --result $(BAD_DIR)/handoff_unreadable.txt)
	@$(MAKE) --no-print-directory check-eco-bad > $(BAD_DIR)/eco_gate.log 2>&1 || echo "eco_gate: check-eco-bad failed" >> $(BAD_DIR)/missed; \
	    tail -n 1 $(BAD_DIR)/eco_gate.log
	@$(MAKE) --no-print-directory check-eco-hold-bad > $(BAD_DIR)/eco_hold.log 2>&1 || echo "eco_hold: check-eco-hold-bad failed" >> $(BAD_DIR)/missed; \
	    tail -n 1 $(BAD_DIR)/eco_hold.log
	@$(MAKE) --no-print-directory check-eco-clock-bad > $(BAD_DIR)/eco_clock.log 2>&1 || echo "eco_clock: check-eco-clock-bad failed" >> $(BAD_DIR)/missed; \
	    tail -n 1 $(BAD_DIR)/eco_clock.log
	@$(MAKE) --no-print-directory check-idle-bad > $(BAD_DIR)/idle.log 2>&1 || echo "idle: check-idle-bad failed" >> $(BAD_DIR)/missed; \
	    tail -n 1 $(BAD_DIR)/idle.log
	@$(MAKE) --no-print-directory top-hold-example > $(BAD_DIR)/example.log 2>&1 || echo "example: top-hold-example failed" >> $(BAD_DIR)/missed; \
	    tail -n 1 $(BAD_DIR)/example.log
	@$(call expect_exit,example_top_unjoined,1,HANDOFF_DIR=$(HANDOFF_DIR) EXAMPLE_WORK=$(BAD_DIR)/example EXAMPLE_READING=flat EXAMPLE_CORNER=ff EXAMPLE_PORT=$(EXAMPLE_PORT) CELL_LIBS="$(LIBS_FF)" EXAMPLE_NO_TOP_SPEF=1 sta -no_splash -exit scripts/top_hold_example.tcl,is on a partially annotated net)
	@$(call expect_exit,example_flat_shifted,1,python3 scripts/top_hold_compare.py --shift-flat 6 $(LOG_DIR)/9_top_hold_example.log,outside 3 ps)
	@$(call expect_exit,example_log_unreadable,2,python3 scripts/top_hold_compare.py $(BAD_DIR)/unreadable.v)
	@if [ -s $(BAD_DIR)/missed ]; then cat $(BAD_DIR)/missed; echo "check-own-bad FAIL"; exit 1; fi
	@echo "check-own-bad PASS"
