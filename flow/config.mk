FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
include $(PROJECT_DIR)/tools/tools.mk

# design
export DESIGN_NAME = eigg_eq
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(PROJECT_DIR)/build/eigg_eq/layout
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/eigg_eq/synth/eigg_eq.v
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export OPENROAD_EXE = $(LAYOUT_EXE)
export NUM_CORES ?= 4

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# corners
# repair sees setup at the slow corner and hold at both
export CORNERS = slow fast
export HOLD_SLACK_MARGIN = 0.1

# cells
export DONT_USE_CELLS = sg13g2_ebufn_* sg13g2_einvn_*
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# floorplan
# the outline of the frozen RTL, with margins of 9.60 and 11.34 um that keep the core on the site grid
export DIE_AREA = 0 0 3313.44 963.90
export CORE_AREA = 9.60 11.34 3303.84 952.56
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 20 20
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/footprint.tcl
export REMOVE_ABC_BUFFERS = 1

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
# spare cells join after repair, so that it leaves them alone, and detailed placement makes them legal
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
# a lower density relieves routing less than it lengthens the reset distribution
export PLACE_DENSITY = 0.60
# scan_en gates every clock ahead of the ports' reference pins, where the stock reports' report_checks -from can run on without end
export SKIP_REPORT_METRICS = 1

# clock tree
# CTS_ARGS replaces the stock arguments, so the kit's fanout limit of 8 is repeated as a flag
# no distance between buffers is set: the least that the tree builder takes, 151 um, gave 34 levels and 2.8 ns of latency against 10 and 1.7 ns without
# the bound leaves about 0.05 ns for what routing adds to the tree
# with the spare flops among the sinks, 0.10 gave a routed skew of 0.152 ns at the slow corner and 0.09 gave 0.141 ns
export CTS_MAX_SKEW = 0.09
# the strongest buffer at the root: with the stock choice the routed skew at the slow corner was 0.153 ns (run 007), with it 0.138 ns (run 008)
# sg13g2_buf_8 in the trunk: sg13g2_buf_16 there drew 1.2 mW more on the workload of release 1.3 for no better skew
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew $(CTS_MAX_SKEW) \
  -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8
# the port budgets follow the tree, so timing is repaired in the hook after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
# the core tree's registers are brought within this window below the latest, once on the placement estimate after the tree
# and once more on the global routes, which spread the arrivals further: 0.225 ns of routed skew at the slow corner fell to 0.161
export CLOCK_BALANCE_WINDOW = 0.06
export CLOCK_BALANCE_TCL = $(FLOW_DIR)/clock_balance.tcl
# the memories' clocks lead the registers' mean by this much on the placement estimate (Eigg-EQ Specification, section Clocks)
export MEMORY_CLOCK_LEAD = 0.55

# routed clock tree
# detailed routing still moved single branches by up to 0.06 ns against the global routes (0.161 ns of routed skew at the
# slow corner in run 016), so a last stage sizes the drivers of the earliest and latest branches on the extracted routes
# toward this spread of the registers, which leaves 0.01 ns of the bound for the incremental routes of the cells it moves
export CLOCK_TRIM_TARGET = 0.14

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/input_diodes.tcl
# judged before detailed routing: the hook writes timing at both corners beside the router's overflow
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/report_route.tcl

# detailed routing
# fill cells go in before detailed routing, where they route clean
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/fill.tcl

# final
# static IR drop is left to sign-off, fed where the chip's grid meets the block's straps
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
