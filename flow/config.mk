FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = lowick_chip
export DESIGN_NICKNAME = lowick_chip
export PLATFORM = ihp-sg13g2

# SOURCES
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SDC_FILE = $(FLOW_DIR)/constraints/func.sdc
export LOWICK_SDC = $(FLOW_DIR)/constraints/flow.sdc
export LOWICK_SHIFT_SDC = $(FLOW_DIR)/constraints/shift.sdc

# SRAMS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS += $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)
export ADDITIONAL_GDS += $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)
export ADDITIONAL_LIBS = $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(master)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS += $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS += $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(master)_slow_1p08V_125C.lib)
# The kit characterizes its SRAMs at -55 C only, which serves as their fast view.
export ADDITIONAL_FAST_LIBS += $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(master)_fast_1p32V_m55C.lib)
export CORNERS = slow fast

# SYNTHESIS
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
# ABC uses input pads as buffers unless they are barred.
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# Flops become scan flops before the grid is built and are stitched once global placement has placed them.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export LOWICK_PADS = $(FLOW_DIR)/pads.csv
export LOWICK_PLAN = $(FLOW_DIR)/plan.tcl
include $(FLOW_DIR)/outline.mk

# PARASITIC ESTIMATES
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# Repair and antenna repair after global route are in flow/post_grt.tcl, and decap cells go in before detailed
# routing in flow/pre_drt.tcl.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_drt.tcl

export SKIP_REPORT_METRICS = 1
