# vc1_vlc on ASAP7: OpenROAD-flow-scripts design configuration

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = vc1_vlc
export DESIGN_NICKNAME = vc1_vlc
export PLATFORM = asap7

RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/vc1_vlc.sdc
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export ABC_CLOCK_PERIOD_IN_PS = 888.889

# SRAMs: only a typical view, read at both corners
SRAM_MASTERS = fakeram7_64x256 fakeram7_128x64 fakeram7_256x32
SRAM_LIBS = $(foreach m,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# LVT first: flops, ties and clock buffers; the RTL's wrappers use RVT cells
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# synthesis: module names kept, no adder map, ABC once at the end
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
# the lane and scan tables are constant vectors read by address, which
# Yosys infers as ROMs of up to 35 kbit and maps to logic
export SYNTH_MEMORY_MAX_BITS = 65536

# floorplan: die and core come from core_size.tcl (DIE_AREA, CORE_AREA)
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/protect.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# routing layers: signals M2 to M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
# One site each side of every cell leaves neighbouring pins room for their
# M2 access (run R3 in runs/routing.rst: the router's first pass 23,110
# violations against 25,763, the placer's congestion 1.07 against 1.27).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# dummy cells beside the crossing buffer's and the packer FIFO's flops, for
# the placer alone (gp_inflate.tcl; removed by post_global_place.tcl)
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/gp_inflate.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

# clock tree and later stages
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export VC1_VLC_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
# 1: core_clk's tree raised and its port registers balanced into the
# interfaces' window at the tree stage (post_cts.tcl), the default since run
# F4 signed off (runs/full_pass4.rst); 0 builds run F3b's tree
export CORE_CLOCK_RAISE ?= 1
export SETUP_SLACK_MARGIN = 0

# clock tree: SRAM clock pins off the tree builder's macro tree, big
# buffers on M5 (pre_cts.tcl, post_cts.tcl)
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl

# Detailed routing runs to its end, with antenna repair after it. On this
# layout that takes longer than a working session (runs/routing.rst).
