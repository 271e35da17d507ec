# ORFS design configuration for handaxe_pce (asap7)

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR := $(PROJECT_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = handaxe_pce
export DESIGN_NICKNAME = handaxe_pce

# Sources
# FLOW_RTL replaces design.json's file list, for a trial netlist under build/.
ifneq ($(FLOW_RTL),)
  export VERILOG_FILES = $(FLOW_RTL)
else
  export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
  export VERILOG_INCLUDE_DIRS := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['inc'] or []))"))
endif
export SDC_FILE = $(PROJECT_ROOT)/constraints/handaxe_pce_flow.sdc

# Macros
SRAM_MASTERS = fakeram7_64x256 fakeram_256x128 fakeregfile_128x64 fakeram7_256x34
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners
# The fakerams have one typical view, read at both corners and derated by the SDC.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
# The platform sets DONT_USE_CELLS after this file, so flow.mk gives it on make's command line.
ifneq ($(origin DONT_USE_CELLS),command line)
  $(error DONT_USE_CELLS must be given on make's command line, with DFFHQx4 in it: use flow/flow.mk)
endif
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_$(PRIMARY_VT_TAG)
export CLOCK_GATE_MIN_FLOPS = 8
export TMPDIR = /tmp

# Floorplan
# floorplan.mk comes from flow/floorplan.py: DIE_AREA, CORE_AREA and the geometry file.
FLOORPLAN_DIR = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export FLOORPLAN_JSON = $(FLOORPLAN_DIR)/floorplan.json
# The platform sets MAKE_TRACKS after this file too: flow.mk gives flow/make_tracks.tcl on the command line.
ifneq ($(origin MAKE_TRACKS),command line)
  $(error MAKE_TRACKS must be given on make's command line: use flow/flow.mk)
endif
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
# Taps every 25 um keep each cell within the kit's 30 um of a tap.
export TAP_DISTANCE = 25
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/reserved_tracks.tcl
# test_mode and scan_en select clocks ahead of the reference pins, where report_checks -from never ends.
export SKIP_REPORT_METRICS = 1

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/scripts/scan_stitch.tcl
export SCAN_CHAINS = 24
export SCAN_CHAIN_LIMIT = 1000
export SCAN_REPORT = $(WORK_HOME)/reports/scan_chains.txt
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place_post.tcl
# Routed wires slowed the edges at 69 pins by up to 9% past the limit that global routing had just met.
export SLEW_MARGIN = 20

# Clock tree and later stages
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# Timing repair waits for the port budgets that follow the built tree (cts_post.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export HANDAXE_FLOW_SDC = $(PROJECT_ROOT)/constraints/handaxe_pce_flow.sdc
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
# A gate drives its leaf buffers itself, without the builder's root buffer
export CLOCK_GATE_TREE_CELL = ICGx5_ASAP7_75t_SL
# Edge at SS above which a tree stage gets the root buffer's cell
export CLOCK_SLOW_EDGE = 40
# BUFx12 SLVT driving the next one, at SS
export CLOCK_PAD_DELAY = 21
# Three nets above the leaf reach the root net of the trimmed tree, and core_clk's skew rose from 50 to 66 ps (DR-9)
export SRAM_CLOCK_TAP_LEVELS = 2
export SRAM_CLOCK_LEAD = 45
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_SL

# Routing
# repair_timing's Vt swap stops with signal 11 (in RepairSetup::setupMoveSequence) on this tree, at the first setup
# repair of global route; without the Vt moves the same repair runs.
export SKIP_VT_SWAP = 1
export SKIP_CRIT_VT_SWAP = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
# The last overflows at the descriptor macro's corner still fell at the 30th rip-up iteration.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose

# ECO
# Hold against the functional constraints and extracted parasitics of the routed block (runs/eco_hold.rst)
export ECO_SDC = $(PROJECT_ROOT)/constraints/handaxe_pce_func.sdc
# A margin of 15 ps everywhere would take 3,901 endpoints at FF, against 141 below 5 ps.
export ECO_HOLD_MARGIN = 5
export ECO_PORT_HOLD_MARGIN = 15
# Buffers that the slew repair adds have no wires yet.
export ECO_SLEW_MARGIN = 10
export ECO_ROUTE_MEMORY_GB = 28
export ECO_SKEW_GUARD = 12
export ECO_MATCH_LIMIT = 17
# The pads are planned before their nets are routed. A register without a pad moved from within the plan (16.0 ps at
# most) to 20.0 ps in the routed ECO run of 8d0794e, so the plan keeps that much inside the trim's limit.
export ECO_PLAN_LIMIT = 13
# Hold after the ECO route, mended by threshold voltage, and the setup slack that the swaps must leave
export ECO_TRIM_HOLD_MARGIN = 2
export ECO_TRIM_SETUP_GUARD = 30
# Passes 0 and 1 of each round of the second route. Its later passes would work only on the markers of untouched
# wires.
export ECO_CLEAN_END_ITERATION = 1
# Pad rounds, each on the latencies as timed with the pads before it
export ECO_PAD_ROUNDS = 3
