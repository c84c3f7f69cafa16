# OpenROAD-flow-scripts settings for Sundsvall-TSU. The Makefile copies the
# sources to $(INPUTS) by content and runs the flow from those copies.
INPUTS ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = tsu
export DESIGN_NICKNAME = tsu
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(INPUTS)/rtl/tsu*.sv))
export SDC_FILE = $(INPUTS)/constraints/func.sdc
export TSU_SDC = $(SDC_FILE)

# SRAM views from the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Threshold voltages. The first one gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
# The stock adder map (FAx1, HAxp5) builds carry chains too slow for 1 ns at
# SS, so Yosys maps the adders itself and ABC runs its delay script.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# DFFHQx4 has no scan twin, so it is barred and every flop maps to a DFFHQNx*
# that the scan swap can replace by SDFHx*. The platform assigns this list with
# '=', which only an override survives.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export DONT_USE_CELLS

# Floorplan
export PRE_FLOORPLAN_TCL = $(INPUTS)/flow/outline.tcl
export FOOTPRINT_TCL = $(INPUTS)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(INPUTS)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(INPUTS)/flow/floorplan.tcl
export PDN_TCL = $(INPUTS)/flow/pdn.tcl
export TSU_UTILIZATION = 53
export TSU_ASPECT = 1.5
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 0.54

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
# ASAP7's technology LEF has no antenna rules, and the antenna repair after
# global routing ran for over 20 minutes on this block without a result.
export SKIP_ANTENNA_REPAIR = 1

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(INPUTS)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL = $(INPUTS)/flow/resize_pre.tcl
# Run 3 had 31 pins up to 15% over the slew limit after extraction, where the
# global-route estimate had none, so repair aims 15% under the limit.
export SLEW_MARGIN = 15

# Clock tree
# Port budgets follow the built tree, so timing repair waits for the SDC to be
# read again with the tree in place. Hold is repaired at global route only,
# after the second balance (flow/cts_post.tcl).
export PRE_CTS_TCL = $(INPUTS)/flow/cts_pre.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(INPUTS)/flow/cts_post.tcl
# Setup margin from run 3, global-route slack against its extracted sign-off
# timing over the worst 300 endpoints (runs/005): setup at SS read up to 41 ps
# optimistic (95th percentile). Hold margin from runs 7a and 8, by endpoint
# class: every class but the SRAM inputs lost at most 11.9 ps from global route
# to extraction, and flow/hold_margins.tcl adds what the SRAM inputs and the
# input ports need beyond it.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 12

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(INPUTS)/flow/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(INPUTS)/flow/grt_post.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(INPUTS)/flow/final_pre.tcl
