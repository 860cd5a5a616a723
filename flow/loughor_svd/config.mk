export PLATFORM = asap7
export DESIGN_NAME = loughor_svd
export DESIGN_NICKNAME = loughor_svd

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
COMMON_DIR := $(PROJECT_DIR)/flow/common
KIT_DIR ?= $(PROJECT_DIR)/build/flow/kit
include $(KIT_DIR)/memories.mk

# the partition's views, written from its placed or finished database
PART_VIEWS ?= $(WORK_HOME)/results/asap7/svd_partition/base
PART_LEF = $(PART_VIEWS)/svd_partition.lef
PART_SLOW_LIB = $(PART_VIEWS)/svd_partition_slow.lib
PART_FAST_LIB = $(PART_VIEWS)/svd_partition_fast.lib
PART_TYP_LIB = $(PART_VIEWS)/svd_partition_typ.lib

# sources and constraints; the partition comes from its Liberty view, read before the RTL,
# because slang blackboxing its RTL gives the black box a stray parameter
export VERILOG_FILES = $(PROJECT_DIR)/rtl/svd_pkg.sv \
                       $(filter-out %/svd_pkg.sv %/svd_partition.sv $(PROJECT_DIR)/rtl/part_%, \
                         $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(LEVEL_DIR)/func.sdc
export FLOW_SDC = $(SDC_FILE)
export FLOW_SCAN_FREE = 1

# libraries, macros and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
MACRO_LIBS = $(KIT_LIB_fakeram_256x64) $(KIT_LIB_fakeram7_128x64)
export ADDITIONAL_LEFS = $(KIT_LEF_fakeram_256x64) $(KIT_LEF_fakeram7_128x64) $(PART_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(PART_SLOW_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PART_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PART_FAST_LIB)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PART_TYP_LIB)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# floorplan; die and core follow the synthesized cell count (flow/common/die_size.py)
-include $(WORK_HOME)/results/asap7/loughor_svd/base/die_area.mk
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# The macro placer leaves locked macros alone, but it checks them against the core with this halo.
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export REMOVE_ABC_BUFFERS = 1
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/set_rc.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# scan: swap at the floorplan, stitch after the first placement
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_CHAINS = clk 16 17 18 pclk 19
export SCAN_SYNC_FIRST = *_sync/stage1*

# placement; the chain port registers are fenced at their edges before the first placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/fences.tcl
export WEST_PORT_CELLS ?= u_west_port/*
export EAST_PORT_CELLS ?= u_east_port/*
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# A density derived from the whole core would spread the top's logic over the channels.
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/region_pull.tcl
# The detailed improver ignores fences and swaps port registers out of theirs.
export ENABLE_DPO = 0
# The partitions leave the top no horizontal layer over them, which the placer's congestion
# estimate counts as overflow everywhere, so routability mode never converges.
export GPL_ROUTABILITY_DRIVEN = 0

# region_hold.tcl brings logic that legalization pushed into a channel back into the top region,
# then sources vt_cap.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/region_hold.tcl

# Vt mix: SLVT at most 32% of the cells, held at 31% after placement and after each repair
export SLVT_CAP = 0.31
export SLVT_SWAP_SLACK = 40

# clock tree and repair; SRAM and chain port clock pins leave the net for the tree and join after
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The pending table's address comes from the west port register, 430 um away, and missed setup by
# 61 ps with its SRAMs clocked 50 ps ahead of the registers (top-place-5), while their read data
# had 104 ps to spare into the chain add. They are clocked at the registers' mean instead.
export SRAM_CLOCK_LATE = u_pending/* 50
# the chain ports' input registers are clocked one tap buffer ahead of the output registers
export PORT_EARLY_CELLS = u_west_port/word* u_east_port/word*
export PORT_EARLY_LEAD = 1
# Routed shift of each trunk against the registers' mean, in ps at slow and fast: the arrival
# against the mean in signoff-7's extracted top (sign-off's SS and FF parasitics) less the same
# under the tuning's placement parasitics on its 4_cts.odb, both as make flow-top-trunk-probe
# measures them. For a chain port, the figure is the mean of its two register groups (east
# -38.8/-9.4 routed against -46.4/-18.0 placed, west -27.5/-3.6 against -18.5/-0.3); for a
# partition, its clock pin plus the view's insertion. The figures before these came from a probe
# that left the nets inside modules unannotated, so they were 13 ps too large, and signoff-7's
# east input registers landed 52.9 ps before the mean.
export CLOCK_TRUNK_SHIFT = east_port {8 9} west_port {-9 -3} u_part0_clock {-13 -8} u_part1_clock {-2 -2} \
  u_part2_clock {9 6} u_part3_clock {17 14}
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
# the tree's buffers are dont-touch for every repair after it (top-route-5)
export CLOCK_DONT_TOUCH = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# global route: layer reserve for the channels; repair on its parasitics, then the Vt cap again.
# Hold fell by 22.4 ps at SS and 14.4 ps at FF from global route to sign-off (release-2), but a
# 25 ps margin there found 9,178 endpoints and had placed 1,415 of their buffers after 30 minutes
# (top-route-6a), so the repair keeps 10 ps and the routed top's hold ECO takes the rest.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/grt_layers.tcl
export GRT_HOLD_SLACK_MARGIN = 10
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/post_grt.tcl

# detailed route: a top that has not converged after 20 iterations needs a new placement, not more
export DETAILED_ROUTE_END_ITERATION = 20

# final report: resistance on M8 and M9, extracted parasitics read for each corner; the
# partitions' layout joins the top's in the GDS
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/final_timing.tcl
export ADDITIONAL_GDS = $(PART_VIEWS)/6_final.gds
