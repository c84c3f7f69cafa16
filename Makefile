# Sundsvall-TSU build and checks

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

BUILD ?= $(CURDIR)/build/tsu
RTL_DIR ?= rtl
INPUTS := $(BUILD)/inputs
RESULTS := $(BUILD)/results/asap7/tsu/base
SIGNOFF_OUT := build/signoff

# The flow runs from copies of the sources that change only when their
# content does, so a fresh checkout or an edit that is undone restarts nothing.
RTL := $(sort $(wildcard $(RTL_DIR)/tsu*.sv))
SOURCES := $(wildcard constraints/*.sdc) $(wildcard flow/*.tcl) flow/config.mk

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(INPUTS)/flow/config.mk INPUTS=$(INPUTS) \
	WORK_HOME=$(BUILD) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES)

.PHONY: all synth floorplan place cts global-route route final image routed-image check-floorplan early bench function model four-state four-state-netlist window-gates operand-arrival sram-activity scan-shift skew slvt-share layout-check bad-inputs own-checks ci inputs signoff views clean

all: place

# Inputs by content
inputs:
	@mkdir -p $(INPUTS)/rtl $(INPUTS)/constraints $(INPUTS)/flow
	@for file in $(RTL); do \
	  cmp -s $$file $(INPUTS)/rtl/$$(basename $$file) || cp $$file $(INPUTS)/rtl/; \
	done
	@for file in $(SOURCES); do \
	  cmp -s $$file $(INPUTS)/$$file || cp $$file $(INPUTS)/$$file; \
	done
	@for file in $$(cd $(INPUTS)/rtl && ls); do \
	  [ -f $(RTL_DIR)/$$file ] || rm $(INPUTS)/rtl/$$file; \
	done

# Synthesis
$(RESULTS)/1_2_yosys.v: $(addprefix $(INPUTS)/rtl/,$(notdir $(RTL))) $(INPUTS)/flow/config.mk
	$(ORFS) do-yosys-canonicalize do-yosys

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(INPUTS)/constraints/func.sdc
	cp $(INPUTS)/constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(BUILD)/synth.v: $(RESULTS)/1_synth.odb
	cp $(RESULTS)/1_2_yosys.v $@

synth: inputs
	$(MAKE) --no-print-directory $(BUILD)/synth.v

# Floorplan
# Later stages read the SDC itself, not OpenSTA's rewrite of it, because the
# rewrite loses the exceptions on flops that the scan swap replaced.
$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(INPUTS)/flow/outline.tcl $(INPUTS)/flow/pins.tcl $(INPUTS)/flow/scan_swap.tcl
	$(ORFS) do-2_1_floorplan
	cp $(INPUTS)/constraints/func.sdc $(RESULTS)/2_1_floorplan.sdc

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb $(INPUTS)/flow/floorplan.tcl
	$(ORFS) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_3_floorplan_tapcell.odb $(INPUTS)/flow/pdn.tcl
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(BUILD)/floorplan.odb: $(RESULTS)/2_floorplan.odb $(BUILD)/synth.v
	cp $< $@

floorplan: inputs
	$(MAKE) --no-print-directory $(BUILD)/floorplan.odb

# Placement through global placement
$(RESULTS)/3_2_place_iop.odb: $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/3_2_place_iop.odb $(INPUTS)/flow/scan_stitch.tcl
	$(ORFS) do-3_3_place_gp

$(BUILD)/placed.odb: $(RESULTS)/3_3_place_gp.odb $(BUILD)/floorplan.odb
	cp $< $@

place: inputs
	$(MAKE) --no-print-directory $(BUILD)/placed.odb

# Clock tree
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(INPUTS)/flow/resize_pre.tcl
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# The tree, then its balance on global-route parasitics in a session of its own
$(RESULTS)/4_1_cts.odb: $(RESULTS)/3_place.odb $(INPUTS)/flow/cts_pre.tcl $(INPUTS)/flow/cts_post.tcl \
  $(INPUTS)/flow/clock_leaves.tcl $(INPUTS)/flow/scan_reorder.tcl $(INPUTS)/flow/clock_balance.tcl $(INPUTS)/flow/clock_procs.tcl
	$(ORFS) do-4_1_cts

$(RESULTS)/4_cts.odb: $(RESULTS)/4_1_cts.odb $(INPUTS)/flow/clock_rebalance.tcl $(INPUTS)/flow/clock_procs.tcl
	rm -f $@
	$(ORFS) NUM_CORES=$(NUM_CORES) RUN_SCRIPT=$(INPUTS)/flow/clock_rebalance.tcl RUN_LOG_NAME_STEM=4_2_rebalance run
	test -f $@

cts: inputs
	$(MAKE) --no-print-directory $(RESULTS)/4_cts.odb

# Routing
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(INPUTS)/flow/grt_pre.tcl $(INPUTS)/flow/grt_post.tcl \
  $(INPUTS)/flow/hold_margins.tcl $(INPUTS)/flow/hold_trim.tcl $(INPUTS)/flow/clock_procs.tcl
	$(ORFS) do-5_1_grt

# Detailed routing runs at a pinned thread count, so that it repeats exactly,
# and reports its markers after every iteration.
ROUTE_CORES ?= 12
ROUTE_ARGS := -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) DETAILED_ROUTE_ARGS="$(ROUTE_ARGS)" do-5_2_route do-5_3_fillcell

# Routed-database ECO, which writes the routed database that the final stage
# reads: analysis and repair on extracted parasitics, the patch on a fresh
# copy with only the changed nets rerouted, then extraction and timing again
$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb $(INPUTS)/flow/eco.tcl $(INPUTS)/flow/eco_apply.tcl \
  $(INPUTS)/flow/eco_check.tcl
	rm -f $@ $(RESULTS)/5_4_eco_patch.txt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(INPUTS)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -f $(RESULTS)/5_4_eco_patch.txt
	TSU_ECO_ROUTE_ARGS="$(ROUTE_ARGS)" $(ORFS) NUM_CORES=$(ROUTE_CORES) \
	  RUN_SCRIPT=$(INPUTS)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply run
	test -f $@
	$(ORFS) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(INPUTS)/flow/eco_check.tcl RUN_LOG_NAME_STEM=5_6_eco_check run
	$(ORFS) do-5_route.sdc

global-route: inputs
	$(MAKE) --no-print-directory $(RESULTS)/5_1_grt.odb

route: inputs
	$(MAKE) --no-print-directory $(RESULTS)/5_route.odb

# Final database and GDS
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

$(BUILD)/final.odb $(BUILD)/final.gds: $(RESULTS)/6_final.gds $(BUILD)/synth.v
	cp $(RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(RESULTS)/6_final.gds $(BUILD)/final.gds

final: inputs
	$(MAKE) --no-print-directory $(BUILD)/final.odb

# Picture of the placed design
$(BUILD)/placed.png: $(BUILD)/placed.odb
	LAYOUT_DB=$< LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/layout_image.tcl

image: place
	$(MAKE) --no-print-directory $(BUILD)/placed.png

# Picture of the routed design
$(BUILD)/routed.png: $(BUILD)/final.odb
	LAYOUT_DB=$< LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/layout_image.tcl

routed-image: final
	$(MAKE) --no-print-directory $(BUILD)/routed.png

# Checks
check-floorplan: place
	PLACED_DB=$(BUILD)/placed.odb FLOORPLAN_DB=$(BUILD)/floorplan.odb FLOW_CONFIG=flow/config.mk \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl

early: place
	signoff run signoff/tsu.toml --early $(BUILD)/placed.odb --out $(SIGNOFF_OUT)/early

bench:
	signoff run signoff/tsu.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function:
	signoff run signoff/tsu.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(SIGNOFF_OUT)/function

model:
	python3 tests/model/test_fp.py
	python3 tests/model/test_model.py
	python3 model/tsu_model.py check

four-state:
	scripts/four_state.sh

# Window-entry clock-gate enables against the specification's rule, in every bench run
window-gates:
	tb/window_gates.sh rtl $(BUILD)/window_gates

# Operand arrival after the row's beat pair against the specification's limit, in every bench run
operand-arrival:
	tb/operand_arrival.sh rtl $(BUILD)/operand_arrival

# Enabled cycles, reads and writes of every SRAM in the workload run
sram-activity:
	scripts/sram_activity.sh $(BUILD)/sram_activity

# The same check on the synthesized netlist, where an unknown select propagates
four-state-netlist: synth
	FLOW_HOME=$(FLOW_HOME) scripts/four_state.sh --netlist $(BUILD)/synth.v

# Scan shift through every chain, and once through a netlist with two broken links
scan-shift: global-route
	scripts/scan_shift.sh $(RESULTS)/5_1_grt.odb $(RESULTS)/scan_chains.txt
	scripts/scan_shift.sh --broken $(RESULTS)/5_1_grt.odb $(RESULTS)/scan_chains.txt

# Own checks on the final layout
# They depend on the files they read and not on the stage targets, which copy
# the sources first and so could start the flow again for a source edited since.
$(RESULTS)/6_final.spef: $(RESULTS)/6_final.gds ;
$(RESULTS)/scan_chains.txt: $(RESULTS)/4_1_cts.odb ;

skew: $(BUILD)/final.odb $(RESULTS)/6_final.spef
	scripts/clock_skew.sh $(BUILD)/final.odb $(RESULTS)/6_final.spef

slvt-share: $(BUILD)/final.odb
	SLVT_DB=$(BUILD)/final.odb openroad -exit -no_splash -threads $(NUM_CORES) scripts/slvt_share.tcl

layout-check: $(BUILD)/final.odb $(BUILD)/floorplan.odb
	PLACED_DB=$(BUILD)/final.odb FLOORPLAN_DB=$(BUILD)/floorplan.odb FLOW_CONFIG=flow/config.mk \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Each own check once on a bad input, where it must fail on the item that the
# input breaks, with that item's line in its output, and on nothing else
EXPECT := tests/cases/expect_failure.sh
VIEWS_CASES := $(BUILD)/views_cases
bad-inputs: $(RESULTS)/4_1_cts.odb $(RESULTS)/5_1_grt.odb $(RESULTS)/scan_chains.txt $(RESULTS)/6_final.gds \
  $(RESULTS)/6_final.spef $(BUILD)/final.odb $(BUILD)/floorplan.odb $(BUILD)/views/README
	# The tree step's database, since the balance after it leaves route guides that the skew script would read
	SKEW_BASE_DB=$(RESULTS)/4_1_cts.odb SKEW_BAD_DB=$(BUILD)/skew_late_sram.odb \
	  openroad -exit -no_splash tests/cases/skew_late_sram.tcl
	$(EXPECT) -e '^CLOCK SKEW FAIL slow: core_clk skew [0-9.]+ ps over' \
	  -e '^CLOCK SKEW FAIL fast: core_clk skew [0-9.]+ ps over' \
	  -e '^ +\+([89][0-9]|[1-9][0-9]{2,})\.[0-9] ps +store\.sram\.buf0_bank2/clk$$' \
	  -- scripts/clock_skew.sh $(BUILD)/skew_late_sram.odb
	SLVT_BASE_DB=$(BUILD)/final.odb SLVT_BAD_DB=$(BUILD)/slvt_swapped.odb \
	  openroad -exit -no_splash tests/cases/slvt_swap.tcl
	$(EXPECT) -e '^SLVT SHARE FAIL: [0-9.]+% of [0-9]+ standard cells are SLVT, limit 35%$$' \
	  -- env SLVT_DB=$(BUILD)/slvt_swapped.odb openroad -exit -no_splash scripts/slvt_share.tcl
	SCAN_BASE_DB=$(BUILD)/final.odb SCAN_CHAINS=$(RESULTS)/scan_chains.txt SCAN_BAD_DB=$(BUILD)/scan_broken_links.odb \
	  openroad -exit -no_splash tests/cases/scan_broken_links.tcl
	$(EXPECT) -e '^chain 3 .* FAIL$$' -e '^chain 6 .* FAIL$$' -e '^SCAN SHIFT FAIL$$' -v '^chain [0-245789] .* FAIL$$' \
	  -- scripts/scan_shift.sh $(BUILD)/scan_broken_links.odb $(RESULTS)/scan_chains.txt
	$(EXPECT) -e '^[^ ]+: ERROR [0-9]+ ps: window entry [0-9]+: flag gate enable 1, expected 0 \(.* complete 1 hold 0\)$$' \
	  -v ': (static|operand) gate|: row retires|: pass$$' -- tests/cases/window_gate_open.sh $(BUILD)/window_gate_open
	tests/cases/operand_late_broadcast.sh $(BUILD)/operand_late_broadcast
	rm -rf $(BUILD)/sram_activity_cases
	mkdir -p $(BUILD)/sram_activity_cases
	cp tests/cases/workload.*.hex $(BUILD)/sram_activity_cases/
	rm $(BUILD)/sram_activity_cases/workload.cfg.hex
	$(EXPECT) -e '^FAIL sram activity: buf0_bank0 counted no enabled cycle' \
	  -e '^FAIL sram activity: the testbench did not pass' \
	  -- scripts/sram_activity.sh --cases $(BUILD)/sram_activity_cases $(BUILD)/sram_activity_bad
	$(EXPECT) -e '^FAIL supply connections: [1-9][0-9]* cell or SRAM supply pins off the VDD and VSS nets$$' \
	  -e '^[0-9]+ passed, 1 failed$$' \
	  -- env PLACED_DB=$(RESULTS)/5_1_grt.odb FLOORPLAN_DB=$(BUILD)/floorplan.odb FLOW_CONFIG=flow/config.mk \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	  tests/cases/views_unclocked_register.sh $(BUILD)/final.odb $(RESULTS) $(VIEWS_CASES)/unclocked_register
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	  tests/cases/views_m9_shape.sh $(BUILD)/final.odb $(RESULTS) $(VIEWS_CASES)/m9_shape
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	  tests/cases/views_library_condition.sh $(BUILD)/final.odb $(RESULTS) $(VIEWS_CASES)/library_condition
	tests/cases/views_late_minimum.sh $(BUILD)/views $(BUILD)/views_late_minimum
	$(EXPECT) -e '^Error: .*hold margins: .* fell by [0-9.]+ ps, not 2\.00$$' \
	  -- $(ORFS) RUN_SCRIPT=$(CURDIR)/tests/cases/hold_margins_no_reference.tcl RUN_LOG_NAME_STEM=bad_hold_margins run
	$(EXPECT) -e '^Error: .*hold margins: .* setup slack moved from [-0-9.]+ to [-0-9.]+ ps$$' \
	  -- $(ORFS) RUN_SCRIPT=$(CURDIR)/tests/cases/hold_margins_sram_setup.tcl RUN_LOG_NAME_STEM=bad_hold_sram_setup run
	$(EXPECT) -e '^BAD INPUT NOT CAUGHT: the check failed \(exit 1\) but printed no line matching' \
	  -- $(EXPECT) -e '^CLOCK SKEW FAIL slow: core_clk skew' -- scripts/clock_skew.sh $(BUILD)/missing.odb

# Hand-off views from the final database, each read back once
$(BUILD)/views/README: $(BUILD)/final.odb $(RESULTS)/6_final.gds $(RESULTS)/6_final.spef $(RESULTS)/scan_chains.txt
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) scripts/views.sh $(BUILD)/final.odb $(RESULTS) \
	  constraints/func.sdc constraints/shift.sdc $(BUILD)/views

views: $(BUILD)/views/README

OWN := $(BUILD)/own
own-checks: final
	@mkdir -p $(OWN)
	@status=0; \
	for check in four-state four-state-netlist window-gates operand-arrival skew slvt-share layout-check bad-inputs; do \
	  $(MAKE) --no-print-directory $$check > $(OWN)/$$check.log 2>&1 \
	    && echo "PASS $$check" || { echo "FAIL $$check (see $(OWN)/$$check.log)"; status=1; }; \
	done; \
	scripts/scan_shift.sh $(BUILD)/final.odb $(RESULTS)/scan_chains.txt > $(OWN)/scan-shift.log 2>&1 \
	  && echo "PASS scan-shift" || { echo "FAIL scan-shift (see $(OWN)/scan-shift.log)"; status=1; }; \
	exit $$status

ci: model four-state function place check-floorplan early

clean:
	rm -rf $(BUILD)

# Whole sign-off on the routed block (hours), then the own checks, whatever the verdict
signoff: final
	@status=0; \
	signoff run signoff/tsu.toml -j $(NUM_CORES) $(RECORD) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
