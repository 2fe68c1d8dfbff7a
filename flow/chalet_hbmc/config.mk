export DESIGN_NAME = chalet_hbmc
export PLATFORM = asap7

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(PROJECT_ROOT)/flow/chalet_hbmc
CHANNEL_VIEWS ?= $(PROJECT_ROOT)/build/flow/hbmc_channel/views
CHANNEL_RESULTS = $(PROJECT_ROOT)/build/flow/hbmc_channel/results/asap7/hbmc_channel/base

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/hbmc_pkg.sv \
                       $(PROJECT_ROOT)/rtl/chalet_hbmc.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top_*.sv)) \
                       $(PROJECT_ROOT)/rtl/sram_64x256.sv \
                       $(PROJECT_ROOT)/rtl/clock_mux.sv \
                       $(PROJECT_ROOT)/rtl/reset_sync.sv \
                       $(PROJECT_ROOT)/rtl/sync_2ff.sv \
                       $(PROJECT_ROOT)/flow/cells/clock_gate_asap7.v
export SDC_FILE = $(LEVEL_DIR)/chalet_hbmc.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(LEVEL_DIR)/canonicalize.tcl
export ADDER_MAP_FILE =

# macros
# The partition is a hardened block here. Synthesis takes it from its Liberty
# view as a black box, so its RTL stays out of the file list.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(CHANNEL_VIEWS)/hbmc_channel.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(CHANNEL_VIEWS)/hbmc_channel_slow.lib
export ADDITIONAL_GDS = $(CHANNEL_RESULTS)/6_final.gds

# timing corners
# The SRAM has a typical view only, which serves both corners with its derate.
export CORNERS = slow fast
# A clock report of the shift mode takes the shift view (CHANNEL_VIEW_MODE=_shift).
CHANNEL_VIEW_MODE ?=
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                        $(CHANNEL_VIEWS)/hbmc_channel$(CHANNEL_VIEW_MODE)_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                        $(CHANNEL_VIEWS)/hbmc_channel_fast.lib
# Hold read 4 to 6 ps worse inside a block in flat timing than alone, so the
# margin is 8 ps. At 15 ps, the partition's shift paths within one clock leaf
# took 4,394 hold buffers (559 at 8 ps).
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 0

# floorplan
# The plan's 180 um height left 53 um between the partitions and the SRAM row.
# About 2,700 nets cross the middle of the die there (the crossbar's lanes
# between every class region and every channel), and global routing kept
# 11,088 congested gcells, all within 120 um of the middle where the middle
# SRAM pairs block M2 to M4 as well. 60 um more height adds about 2,000
# horizontal tracks across every cut.
export DIE_AREA = 0 0 960 240
export CORE_AREA = 1.08 1.08 958.92 238.92
# Each PHY port is a 0.192 um M5 pin at the die edge on its partition pin's
# track. Abutted, the two touched and the net got no wire. The partitions
# stand off the edge by two pin lengths, which leaves a 0.192 um M5 wire (M5's
# minimum area needs 0.083 um at its 0.024 um width) and keeps each partition
# on the M4 and M6 tracks (4 and 3 pitches). One pin length would touch again.
# The gap lies below the first row, so it holds no cells, rails or straps.
export PARTITION_STANDOFF = 0.384
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# The cells fill 8% of the core, but at 0.60 the crossbar packed itself into
# the middle 150 um of the strip, and the first detailed route left 51,755
# violations there, most of them at the cells' pins on M2.
export PLACE_DENSITY = 0.35
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/phy_nets.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan/stitch_chains.tcl
export TNS_END_PERCENT = 5
export SKIP_REPORT_METRICS = 1

# clock tree
# The trunks are built by cts_pre.tcl, and the tree builder works only below
# them (its arguments are set there).
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_pre.tcl
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# The builder's own choice put a BUFx12f every 43 um along the trunk, 27 to 36
# ps each, eleven levels from the clock mux to a flop. On M5 a BUFx12f drives
# 100 um in about 40 ps.
export CTS_BUF_DISTANCE = 100
# Longest wire that one spine buffer drives toward one child. With SLVT
# BUFx16f at M6's resistance, arms of 180 um reached the partition pins at
# 287 to 289 ps at SS, arms of 120 um at 293 to 295 and of 240 um at 295 to 297.
export CLOCK_MAX_ARM = 180
# Largest group of the top's registers below one feed, for the tree builder
export CLOCK_GROUP_SINKS = 200
# Largest group of small clock gates below one feed, and the most registers
# that a small gate drives
export CLOCK_GATE_SINKS = 64
export CLOCK_SMALL_GATE_LOADS = 32
# The SRAM needs 55 ps of hold on every input (its 50 ps with the 10% derate)
# plus 10 ps of uncertainty. Its clock runs about 60 ps ahead of the
# registers that drive it at FF, which is about 120 ps at SS, where the tree
# is balanced.
export CLOCK_SRAM_ADVANCE = 120
# Hold slack that the balancing leaves at the partitions' link inputs. The
# last global route moved the partition pins 25 to 55 ps later than the tree
# step's estimate.
export CLOCK_LINK_HOLD_MARGIN = 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/cts.tcl
export LEVEL_SDC = $(SDC_FILE)
export SETUP_MOVE_SEQUENCE = sizeup,swap,vt_swap

# final report
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_rc.tcl

# global route
# The stock repair after global routing placed about 20 hold buffers a minute
# here and did not finish. grt_post.tcl repairs instead, without routing
# again after every move.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_LAST_GASP = 1
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/grt_post.tcl

# detailed route
# The router stops after six passes. On 13 threads the first three took
# 40, 42 and 26 minutes and left 94 violations.
export DETAILED_ROUTE_END_ITERATION = 6
export POST_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/route_post.tcl
