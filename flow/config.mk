export DESIGN_NAME = jacksnipe
export DESIGN_NICKNAME = jacksnipe
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export JACKSNIPE_FLOW = $(abspath $(FLOW_DIR))
export JACKSNIPE_ROOT = $(abspath $(FLOW_DIR)/..)

SRAM = RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM_LIB_DIR ?= $(SRAM_DIR)/lib

# sources
RTL_DIR ?= $(JACKSNIPE_ROOT)/rtl
TRACKERS ?= 2
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export VERILOG_INCLUDE_DIRS = $(RTL_DIR)
export VERILOG_TOP_PARAMS = TRACKERS $(TRACKERS)
export SDC_FILE ?= $(JACKSNIPE_ROOT)/build/jacksnipe/flow.sdc
export JACKSNIPE_SDC = $(SDC_FILE)

# macro views, in every corner the flow times
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_TYP_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_fast_1p32V_m55C.lib
export CORNERS = slow fast

# synthesis
# ABC_AREA selects the platform's delay-oriented mapping script. The project's own script maps each
# unit above SYNTH_UNIT_SIZE gate equivalents on its own.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(JACKSNIPE_FLOW)/synth.tcl
export SYNTH_UNIT_SIZE = 5000
# The tracker's sine and cosine table (256 x 22 bits) is a constant ROM, which Yosys maps to logic.
export SYNTH_MEMORY_MAX_BITS = 8192
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 6944
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS = sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2

# floorplan
# The outline is fixed at RTL freeze: 5:1, with cells and macros at 52% of the core in the routed
# layout of run fp9 (1,407,483 um2 of cells and 757,337 um2 of macros on 4,135,305 um2).
# UTILIZATION_TARGET and LAYOUT_GROWTH remain for the floorplan check and the derivation of the
# outline from synthesis, which the fixed outline overrides.
export DIE_AREA = 0 0 4592.70 918.54
export CORE_AREA = 7.68 7.56 4585.02 910.98
export UTILIZATION_TARGET = 52
export LAYOUT_GROWTH = 1.18
export OUTLINE_ASPECT = 5
export PRE_FLOORPLAN_TCL = $(JACKSNIPE_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(JACKSNIPE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(JACKSNIPE_FLOW)/scan.tcl
export MACRO_PLACEMENT_TCL = $(JACKSNIPE_FLOW)/floorplan.tcl
export MACRO_HALO = 10 5
export MACRO_PLACE_HALO = $(MACRO_HALO)
export TAPCELL_TCL = $(JACKSNIPE_FLOW)/rows.tcl
export PDN_TCL = $(JACKSNIPE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(JACKSNIPE_FLOW)/pdn_vias.tcl
export MAKE_TRACKS = $(JACKSNIPE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(JACKSNIPE_FLOW)/layers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(JACKSNIPE_FLOW)/route_ties.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement
export PLACE_DENSITY = 0.56
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(JACKSNIPE_FLOW)/placed.tcl
# reset ports, bounded by set_max_delay instead of an input delay
export ASYNCHRONOUS_INPUTS = *rst_n

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(JACKSNIPE_FLOW)/clock_tree.tcl
export POST_CTS_TCL = $(JACKSNIPE_FLOW)/cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
