export DESIGN_NAME = hbmc_channel
export PLATFORM = asap7

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(PROJECT_ROOT)/flow/hbmc_channel

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/hbmc_pkg.sv \
                       $(PROJECT_ROOT)/rtl/hbmc_channel.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/ch_*.sv)) \
                       $(PROJECT_ROOT)/rtl/clock_mux.sv \
                       $(PROJECT_ROOT)/rtl/reset_sync.sv \
                       $(PROJECT_ROOT)/rtl/sync_2ff.sv \
                       $(PROJECT_ROOT)/flow/cells/clock_gate_asap7.v
export SDC_FILE = $(LEVEL_DIR)/hbmc_channel.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc

# The stock full-adder map strings FAx1 cells into slow ripple chains at this clock.
export ADDER_MAP_FILE =

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# only for the typical timing view, which sign-off reads at its typical corner
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
# Hold read 4 to 6 ps worse inside a block in flat timing than alone. At a
# margin of 8 ps, the routed partition with its own tree still missed hold at
# FF by 1.2 ps on 14 link inputs in sign-off, so the margin is 12 ps. At 15 ps,
# on the stock tree, the partition's shift paths within one clock leaf took
# 4,394 hold buffers (559 at 8 ps).
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 0

# floorplan
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/size.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.64
# Scan chains are stitched once the flops have a place, ahead of timing repair.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan/stitch_chains.tcl
# The placement improver moves registers out of their capture regions.
export ENABLE_DPO = 0
export TNS_END_PERCENT = 100
# Repair aims 20% under the 320 ps slew limit: a buffered net of 127 loads
# across dword 1's elastic-buffer read mux, under the limit in the flow's
# estimate, read 338 ps at SS after routing (sign-off's electrical check).
export SLEW_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# clock tree
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_pre.tcl
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/cts.tcl
export LEVEL_SDC = $(SDC_FILE)
