# Partition and top through the OpenROAD flow scripts, one build folder a level

FLOW_HOME ?= /opt/orfs/flow
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_ROOT ?= $(PROJECT_ROOT)/build/flow
NUM_CORES ?= 8

# The platform sets DONT_USE_CELLS itself, so only the command line can extend it.
# DFFHQx4 has no scan twin, so synthesis must not map flops onto it.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(or $(2),$(BUILD_ROOT)/$(1)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

results = $(BUILD_ROOT)/$(1)/results/asap7/$(1)/base

# Run stamp: the make target and the RTL that synthesis reads, with a hash of
# any edits not yet committed, so figures and pictures can name their run.
rtl_state = $$(git -C $(PROJECT_ROOT) log -1 --format=%h)$$(git -C $(PROJECT_ROOT) diff --quiet HEAD -- rtl || \
	echo " with rtl/ edits $$(git -C $(PROJECT_ROOT) diff HEAD -- rtl | sha1sum | cut -c1-7)")
stamp = mkdir -p $(BUILD_ROOT)/$(1) && git -C $(PROJECT_ROOT) diff HEAD -- rtl > $(BUILD_ROOT)/$(1)/rtl.diff && \
	echo "make $(2), RTL $(rtl_state)" > $(BUILD_ROOT)/$(1)/run.txt

.PHONY: channel channel-synth channel-place channel-check channel-clean

channel: channel-place channel-check

channel-synth:
	$(call stamp,hbmc_channel,channel)
	$(call orfs,hbmc_channel) synth

# Floorplan through timing repair after placement runs in one session, which
# reads the Liberty files once. Every stage still writes its database.
channel-place: channel-synth
	$(call orfs,hbmc_channel) floorplan_to_place
	$(call orfs,hbmc_channel) do-2_floorplan do-2_floorplan.sdc do-3_place do-3_place.sdc
	cp $(call results,hbmc_channel)/3_6_place_repair_timing.odb $(call results,hbmc_channel)/3_place.odb

channel-check:
	openroad -no_init -no_splash -exit -python $(PROJECT_ROOT)/flow/check_floorplan.py \
		$(call results,hbmc_channel)/3_6_place_repair_timing.odb \
		$(PROJECT_ROOT)/flow/hbmc_channel/config.mk

# The floorplan check must refuse a bad input: each case runs on the placed
# partition and passes only when the check fails with the expected message.
.PHONY: floorplan-cases

floorplan-cases:
	mkdir -p $(BUILD_ROOT)/cases
	! openroad -no_init -no_splash -exit -python $(PROJECT_ROOT)/flow/check_floorplan.py \
		$(call results,hbmc_channel)/3_6_place_repair_timing.odb \
		$(PROJECT_ROOT)/tests/cases/floorplan_bad_layer.mk > $(BUILD_ROOT)/cases/floorplan_bad_layer.log 2>&1
	grep -q "FAIL MAX_ROUTING_LAYER is M7, the limit M6" $(BUILD_ROOT)/cases/floorplan_bad_layer.log
	@echo "floorplan_bad_layer: refused as expected"
	CASE_INPUT=$(call results,hbmc_channel)/3_6_place_repair_timing.odb CASE_OUTPUT=$(BUILD_ROOT)/cases/stray_flop.odb \
		openroad -no_init -no_splash -exit $(PROJECT_ROOT)/tests/cases/floorplan_stray_flop.tcl > $(BUILD_ROOT)/cases/stray_flop_make.log 2>&1
	! openroad -no_init -no_splash -exit -python $(PROJECT_ROOT)/flow/check_floorplan.py \
		$(BUILD_ROOT)/cases/stray_flop.odb $(PROJECT_ROOT)/flow/hbmc_channel/config.mk > $(BUILD_ROOT)/cases/floorplan_stray_flop.log 2>&1
	grep -q "FAIL 1 registers are not scan flops, first stray_reset_flop" $(BUILD_ROOT)/cases/floorplan_stray_flop.log
	@echo "floorplan_stray_flop: refused as expected"
	CASE_INPUT=$(call results,hbmc_channel)/3_6_place_repair_timing.odb CASE_OUTPUT=$(BUILD_ROOT)/cases/broken_chain.odb \
		openroad -no_init -no_splash -exit $(PROJECT_ROOT)/tests/cases/floorplan_broken_chain.tcl > $(BUILD_ROOT)/cases/broken_chain_make.log 2>&1
	! openroad -no_init -no_splash -exit -python $(PROJECT_ROOT)/flow/check_floorplan.py \
		$(BUILD_ROOT)/cases/broken_chain.odb $(PROJECT_ROOT)/flow/hbmc_channel/config.mk > $(BUILD_ROOT)/cases/floorplan_broken_chain.log 2>&1
	grep -q "FAIL chain 2 branches or stops at net" $(BUILD_ROOT)/cases/floorplan_broken_chain.log
	@echo "floorplan_broken_chain: refused as expected"

channel-clean:
	rm -rf $(BUILD_ROOT)/hbmc_channel

# Views of the placed partition for the top. Each corner's Liberty is written
# in a session of its own, because with both loaded the fast view takes the
# slow clock-to-output. The functional views (ck_core and the read clocks)
# serve the top's flow and functional mode, the shift views (scan_clk) its
# shift mode. Each view holds its mode's case analysis, so the functional one
# has no arcs from the scan pins.
CHANNEL_VIEW_SOURCE ?= 3_6_place_repair_timing
CHANNEL_VIEWS = $(BUILD_ROOT)/hbmc_channel/views
channel_view_env = VIEW_DATABASE=$(call results,hbmc_channel)/$(CHANNEL_VIEW_SOURCE).odb \
	VIEW_SPEF=$(call results,hbmc_channel)/$(subst 6_final,6_final.spef,$(filter 6_final,$(CHANNEL_VIEW_SOURCE)))
channel_view = $(call level_view,hbmc_channel,$(1),$(2),$(channel_view_env),$(CHANNEL_VIEWS))

# level_view,LEVEL,CORNER,MODE,DATABASE_AND_SPEF,FOLDER,WORK_HOME: one Liberty
# view, named as the top's configuration reads it (hbmc_channel_slow.lib,
# hbmc_channel_shift_fast.lib). The top's configuration lists the SS and FF
# libraries for the flow only, so its views name their own: the kit's cells at
# the corner, the SRAM's one view, and the partition's view of the same corner
# and mode from CHANNEL_VIEWS.
view_suffix = $(if $(filter shift,$(1)),_shift)
view_cells = $(if $(filter slow,$(1)),WC,$(if $(filter fast,$(1)),BC,TC))
view_libs = $(if $(filter chalet_hbmc,$(1)),CHANNEL_VIEWS=$(CHANNEL_VIEWS) \
	$(subst slow,SLOW,$(subst fast,FAST,$(subst typical,TYPICAL,$(2))))_LIB_FILES='$$($(call view_cells,$(2))_NLDM_LIB_FILES) \
	$$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(CHANNEL_VIEWS)/hbmc_channel$(call view_suffix,$(3))_$(2).lib')
level_view = $(call orfs,$(1),$(6)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/hbmc_channel/timing_model.tcl \
	RUN_LOG_NAME_STEM=views_$(3)_$(2) CORNERS=$(2) $(call view_libs,$(1),$(2),$(3)) $(4) \
	VIEW_SDC=$(PROJECT_ROOT)/flow/$(1)/$(3).sdc VIEW_LIB=$(5)/$(1)$(call view_suffix,$(3))_$(2).lib

.PHONY: channel-views

channel-views:
	mkdir -p $(CHANNEL_VIEWS)
	echo "$(CHANNEL_VIEW_SOURCE) of $$(cat $(BUILD_ROOT)/hbmc_channel/run.txt)" > $(CHANNEL_VIEWS)/run.txt
	$(channel_view_env) VIEW_LEF=$(CHANNEL_VIEWS)/hbmc_channel.lef \
		openroad -no_init -no_splash -exit $(PROJECT_ROOT)/flow/hbmc_channel/abstract.tcl
	$(foreach corner,slow fast typical,\
	$(call channel_view,$(corner),func) && \
	$(call channel_view,$(corner),shift) &&) true

# Clock tree, routing, extraction and GDS of a placed level, a target a
# stage, so a run restarts from the stage that changed. PREFIX-finish runs
# them all.
define finish_stages
.PHONY: $(1)-finish $(1)-cts $(1)-grt $(1)-route $(1)-final

$(1)-finish: $(1)-cts $(1)-grt $(1)-route $(1)-final

$(1)-cts:
	$$(call orfs,$(2)) do-cts

$(1)-grt:
	$$(call orfs,$(2)) do-5_1_grt

$(1)-route:
	$$(call orfs,$(2)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(1)-final:
	$$(call orfs,$(2)) do-finish do-gds
endef

$(eval $(call finish_stages,channel,hbmc_channel))
$(eval $(call finish_stages,top,chalet_hbmc))

# Hold misses that only sign-off's extraction shows are mended on the routed
# database, with the parasitics of a sign-off run of that database, so the
# route is not run again. The result stands in for the route's database, which
# the final stage reads.
ECO_SPEF_DIR ?= $(PROJECT_ROOT)/build/signoff/hbmc_channel/parasitics
.PHONY: channel-eco

channel-eco:
	$(call orfs,hbmc_channel) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl \
		RUN_LOG_NAME_STEM=5_4_eco ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_HOLD_MARGIN=10 ECO_DESIGN=0 ECO_GRT_ARGS=
	cp $(call results,hbmc_channel)/5_4_eco.odb $(call results,hbmc_channel)/5_route.odb
	cp $(call results,hbmc_channel)/5_4_eco.sdc $(call results,hbmc_channel)/5_route.sdc

# The same on the routed top, with the parasitics of a sign-off run of its
# first route (make top-route-parasitics). It starts from that route's
# 5_3_fillcell.odb whichever ECO stage ran last. The routed wires fill the
# global router's grid, so it reports congestion that the detailed router,
# which sees the real tracks, does not meet.
TOP_ROUTE_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/chalet_hbmc_route
TOP_ECO_SPEF_DIR ?= $(TOP_ROUTE_SIGNOFF)/parasitics
.PHONY: top-eco

top-eco:
	$(call orfs,chalet_hbmc) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl \
		RUN_LOG_NAME_STEM=5_4_eco ECO_SPEF_DIR=$(TOP_ECO_SPEF_DIR) ECO_HOLD_MARGIN=10 \
		ECO_DESIGN=1 ECO_REPAIR_DESIGN=0 ECO_SPLIT_LOADS=16 ECO_SLEW_MARGIN=0 \
		ECO_SLEW_TARGET=0 ECO_SETUP_MARGIN=10 ECO_GRT_ARGS=-allow_congestion \
		ECO_DROUTE_END_ITER=10 ECO_REROUTE_ALL=1 ECO_LINK_BUFFER=BUFx4f_ASAP7_75t_L \
		ECO_ACCESS_PINS=$(PROJECT_ROOT)/flow/chalet_hbmc/eco_access_pins.txt
	cp $(call results,chalet_hbmc)/5_4_eco.odb $(call results,chalet_hbmc)/5_route.odb
	cp $(call results,chalet_hbmc)/5_4_eco.sdc $(call results,chalet_hbmc)/5_route.sdc

# The violations that the ECO's route leaves, routed again with their
# neighbours at a macro's pins (flow/eco_mend.tcl); the route before it is kept
# as 5_4_eco_route.odb.
.PHONY: top-eco-mend

top-eco-mend:
	cp $(call results,chalet_hbmc)/5_4_eco.odb $(call results,chalet_hbmc)/5_4_eco_route.odb
	$(call orfs,chalet_hbmc) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_mend.tcl \
		RUN_LOG_NAME_STEM=5_4_eco_mend ECO_MEND_HALO=0.5 ECO_DROUTE_END_ITER=10
	cp $(call results,chalet_hbmc)/5_4_eco.odb $(call results,chalet_hbmc)/5_route.odb
	cp $(call results,chalet_hbmc)/5_4_eco.sdc $(call results,chalet_hbmc)/5_route.sdc

# Threshold-voltage swaps in place for slew on the ECO's route, judged on the
# parasitics of a sign-off run of that route (make top-eco-parasitics,
# flow/eco_swap.tcl); no cell moves and no wire changes. The database before it
# is kept as 5_4_eco_unswapped.odb.
TOP_ECO_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/chalet_hbmc_eco
TOP_ECO_SWAP_SPEF_DIR ?= $(TOP_ECO_SIGNOFF)/parasitics
.PHONY: top-eco-swap

top-eco-swap:
	cp $(call results,chalet_hbmc)/5_4_eco.odb $(call results,chalet_hbmc)/5_4_eco_unswapped.odb
	$(call orfs,chalet_hbmc) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_swap.tcl \
		RUN_LOG_NAME_STEM=5_4_eco_swap ECO_SPEF_DIR=$(TOP_ECO_SWAP_SPEF_DIR)
	cp $(call results,chalet_hbmc)/5_4_eco.odb $(call results,chalet_hbmc)/5_route.odb
	cp $(call results,chalet_hbmc)/5_4_eco.sdc $(call results,chalet_hbmc)/5_route.sdc

.PHONY: top-synth top-place top-check

top-synth:
	$(call stamp,chalet_hbmc,top-place)
	$(call orfs,chalet_hbmc) synth

# The top runs each stage in a session of its own and repairs timing with its
# own script, because the stock repair after placement does not finish here.
top-place: top-synth
	$(call orfs,chalet_hbmc) floorplan place
	$(call orfs,chalet_hbmc) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/chalet_hbmc/repair.tcl \
		RUN_LOG_NAME_STEM=3_6_place_repair_timing
	cp $(call results,chalet_hbmc)/3_6_place_repair_timing.odb $(call results,chalet_hbmc)/3_place.odb

top-check:
	openroad -no_init -no_splash -exit -python $(PROJECT_ROOT)/flow/check_floorplan.py \
		$(call results,chalet_hbmc)/3_6_place_repair_timing.odb \
		$(PROJECT_ROOT)/flow/chalet_hbmc/config.mk

# The top's floorplan check must refuse partitions that abut the die edge.
.PHONY: top-floorplan-cases

top-floorplan-cases:
	mkdir -p $(BUILD_ROOT)/cases
	! openroad -no_init -no_splash -exit -python $(PROJECT_ROOT)/flow/check_floorplan.py \
		$(call results,chalet_hbmc)/3_6_place_repair_timing.odb \
		$(PROJECT_ROOT)/tests/cases/floorplan_abutted.mk > $(BUILD_ROOT)/cases/floorplan_abutted.log 2>&1
	grep -q "FAIL u_ch0 stands 0.384 um off the south edge, not 0.000" $(BUILD_ROOT)/cases/floorplan_abutted.log
	@echo "floorplan_abutted: refused as expected"

# Worst paths of the placed levels at the slow corner alone
.PHONY: channel-paths top-paths

PATHS_STAGE ?= 3_6_place_repair_timing

channel-paths:
	$(call orfs,hbmc_channel) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/worst_paths.tcl \
		RUN_LOG_NAME_STEM=paths_slow_$(PATHS_STAGE) CORNERS=slow PATHS_STAGE=$(PATHS_STAGE)

top-paths:
	$(call orfs,chalet_hbmc) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/worst_paths.tcl \
		RUN_LOG_NAME_STEM=paths_slow_$(PATHS_STAGE) CORNERS=slow PATHS_STAGE=$(PATHS_STAGE)

# Clock figures of a top database at the slow corner, one session a mode, the
# shift mode with the partition's shift view
.PHONY: top-clocks

CLOCK_STAGE ?= 4_cts

top-clocks:
	$(call orfs,chalet_hbmc) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/clock/report_tree.tcl \
		RUN_LOG_NAME_STEM=clocks_func_$(CLOCK_STAGE) CORNERS=slow \
		CLOCK_DATABASE=$(call results,chalet_hbmc)/$(CLOCK_STAGE).odb CLOCK_SDC=flow/chalet_hbmc/func.sdc
	$(call orfs,chalet_hbmc) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/clock/report_tree.tcl \
		RUN_LOG_NAME_STEM=clocks_shift_$(CLOCK_STAGE) CORNERS=slow CHANNEL_VIEW_MODE=_shift \
		CLOCK_DATABASE=$(call results,chalet_hbmc)/$(CLOCK_STAGE).odb CLOCK_SDC=flow/chalet_hbmc/shift.sdc

# The top's clock arrivals as its global route estimates them and as sign-off's
# SS parasitics of its final database give them, compared stage by stage along
# the spines, and the spine nets' routed layers
ARRIVALS_SPEF ?= $(PROJECT_ROOT)/build/signoff/chalet_hbmc/parasitics/SS.spef
.PHONY: top-clock-arrivals

top-clock-arrivals:
	$(call orfs,chalet_hbmc) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/clock/dump_arrivals.tcl \
		RUN_LOG_NAME_STEM=arrivals_grt CORNERS=slow ARRIVALS_SOURCE=grt \
		ARRIVALS_FILE=$(BUILD_ROOT)/chalet_hbmc/arrivals_grt.txt
	$(call orfs,chalet_hbmc) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/clock/dump_arrivals.tcl \
		RUN_LOG_NAME_STEM=arrivals_spef CORNERS=slow ARRIVALS_SOURCE=spef ARRIVALS_SPEF=$(ARRIVALS_SPEF) \
		ARRIVALS_FILE=$(BUILD_ROOT)/chalet_hbmc/arrivals_spef.txt
	python3 $(PROJECT_ROOT)/scripts/spine_stages.py $(BUILD_ROOT)/chalet_hbmc/arrivals_grt.txt \
		$(BUILD_ROOT)/chalet_hbmc/arrivals_spef.txt
	openroad -no_init -no_splash -exit -python $(PROJECT_ROOT)/flow/clock/spine_wires.py \
		$(call results,chalet_hbmc)/6_final.odb

# Pictures of the placed levels, captioned with their run stamps, and of the
# routed ones
.PHONY: pictures pictures-routed

# picture,LEVEL,DATABASE,NAME,EXTRA: runs/LEVEL_NAME.png, captioned with the run stamp
picture = QT_QPA_PLATFORM=offscreen $(4) PICTURE_DATABASE=$(call results,$(1))/$(2).odb \
	PICTURE_CAPTION="$(1) $(3)d: $$(cat $(BUILD_ROOT)/$(1)/run.txt)" PICTURE_FILE=$(BUILD_ROOT)/$(1)/$(3).png \
	openroad -no_init -no_splash -exit -gui $(PROJECT_ROOT)/flow/picture.tcl && \
	magick $(BUILD_ROOT)/$(1)/$(3).png -colors 32 PNG8:$(PROJECT_ROOT)/runs/$(1)_$(3).png

pictures-routed:
	mkdir -p $(PROJECT_ROOT)/runs
	$(foreach level,hbmc_channel chalet_hbmc,\
	test ! -f $(call results,$(level))/6_final.odb || { $(call picture,$(level),6_final,route,PICTURE_ROUTED=1); } &&) true

pictures:
	mkdir -p $(PROJECT_ROOT)/runs
	$(foreach level,hbmc_channel chalet_hbmc,$(call picture,$(level),3_6_place_repair_timing,place,) &&) true
