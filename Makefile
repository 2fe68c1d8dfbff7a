# Chalet-HBMC build entry points

include flow/Makefile

SIGNOFF ?= signoff

.PHONY: test top-early top-route-parasitics top-eco-parasitics bench mutants model counts throughput throughput-cases doc signoff four-state four-state-cases formal formal-cases scan-shift scan-shift-cases drift-long drift-cases

# what CI runs on every landing
test:
	bash scripts/ci_checks.sh

# Early sign-off of the top's synthesized netlist, its constraints and exceptions, as CI runs it
top-early:
	$(SIGNOFF) run signoff/chalet_hbmc.toml --early $(call results,chalet_hbmc)/1_2_yosys.v -j 4 \
		--out build/signoff/chalet_hbmc_early

# Sign-off's parasitics of the top's 5_route.odb for the ECO stages: of the
# first route for make top-eco, of the ECO's route for make top-eco-swap
top-route-parasitics:
	$(SIGNOFF) run signoff/chalet_hbmc.toml --only parasitics -D stage=5_route -j $(NUM_CORES) \
		--out $(TOP_ROUTE_SIGNOFF)

top-eco-parasitics:
	$(SIGNOFF) run signoff/chalet_hbmc.toml --only parasitics -D stage=5_route -j $(NUM_CORES) \
		--out $(TOP_ECO_SIGNOFF)

bench:
	$(SIGNOFF) run signoff/chalet_hbmc.toml --only lock,design,bench

mutants:
	$(SIGNOFF) run signoff/chalet_hbmc.toml --only lock,design,bench,mutants

model:
	$(MAKE) -C model/murphi

# slot-loss and class-port counts of the workload and read-only runs (outside CI)
counts:
	tb/slot_counts.sh $(PROJECT_ROOT)/build/slot_counts

# 50/50 workload throughput over ten seeds in a window of 16,000 cycles after
# 3,000 of warm-up (outside CI). The bench's own run keeps its 1,024 cycles.
THROUGHPUT_DIR ?= $(PROJECT_ROOT)/build/throughput
THROUGHPUT_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
THROUGHPUT_START ?= 3000
THROUGHPUT_CYCLES ?= 16000
THROUGHPUT_THREADS ?= 2

throughput:
	$(PROJECT_ROOT)/scripts/throughput_run.sh -j $(THROUGHPUT_THREADS) -s $(THROUGHPUT_START) \
		-w $(THROUGHPUT_CYCLES) $(THROUGHPUT_DIR) $(THROUGHPUT_SEEDS)

# The throughput run must fail when class 3 reads back one bit inverted. The
# bench still prints its figure and exits with 0, so only BENCH FAIL tells.
throughput-cases:
	rm -rf $(THROUGHPUT_DIR)/cases
	mkdir -p $(THROUGHPUT_DIR)/cases/rtl
	cp $(PROJECT_ROOT)/rtl/*.sv $(THROUGHPUT_DIR)/cases/rtl/
	sed -i -f $(PROJECT_ROOT)/tests/cases/throughput_read_bit.sed $(THROUGHPUT_DIR)/cases/rtl/chalet_hbmc.sv
	! cmp -s $(PROJECT_ROOT)/rtl/chalet_hbmc.sv $(THROUGHPUT_DIR)/cases/rtl/chalet_hbmc.sv
	! $(PROJECT_ROOT)/scripts/throughput_run.sh -r $(THROUGHPUT_DIR)/cases/rtl -j $(THROUGHPUT_THREADS) \
		-s 600 -w 1024 $(THROUGHPUT_DIR)/cases/read_bit 1 2 > $(THROUGHPUT_DIR)/cases/read_bit.log 2>&1
	grep -q "^FIGURE bytes_per_cycle [0-9.]*$$" $(THROUGHPUT_DIR)/cases/read_bit/window_600_1024/seed_1.log
	grep -q "^throughput: seed 1 FAIL (exit 0), see .*/seed_1.log$$" $(THROUGHPUT_DIR)/cases/read_bit.log
	grep -q "^throughput: FAIL, 2 of 2 seeds gave no figure" $(THROUGHPUT_DIR)/cases/read_bit.log
	@echo "throughput_read_bit: refused as expected"

doc:
	mkdir -p build/doc
	for file in doc/*.rst; do python3 -m docutils --halt=warning $$file build/doc/$$(basename $$file .rst).html || exit 1; done

# Four-state reset simulation of both levels, with the core reset alone and with every
# read-path reset asserted with it
FOUR_STATE_DIR ?= $(PROJECT_ROOT)/build/four_state

four-state:
	$(foreach level,hbmc_channel chalet_hbmc,\
	$(PROJECT_ROOT)/scripts/four_state_reset.sh $(level) $(FOUR_STATE_DIR)/$(level) && \
	$(PROJECT_ROOT)/scripts/four_state_reset.sh -p read_reset $(level) $(FOUR_STATE_DIR)/$(level)_read_reset &&) true

# The reset check must refuse a sequencer whose recovery counter is not reset.
four-state-cases:
	rm -rf $(FOUR_STATE_DIR)/cases
	mkdir -p $(FOUR_STATE_DIR)/cases/rtl
	cp $(PROJECT_ROOT)/rtl/*.sv $(FOUR_STATE_DIR)/cases/rtl/
	sed -i -f $(PROJECT_ROOT)/tests/cases/four_state_no_recovery_reset.sed $(FOUR_STATE_DIR)/cases/rtl/ch_sequencer.sv
	! cmp -s $(PROJECT_ROOT)/rtl/ch_sequencer.sv $(FOUR_STATE_DIR)/cases/rtl/ch_sequencer.sv
	! $(PROJECT_ROOT)/scripts/four_state_reset.sh -r $(FOUR_STATE_DIR)/cases/rtl hbmc_channel \
		$(FOUR_STATE_DIR)/cases/no_recovery_reset > $(FOUR_STATE_DIR)/cases/no_recovery_reset.log 2>&1
	grep -q "FAIL phy_row_valid is x in cycle" $(FOUR_STATE_DIR)/cases/no_recovery_reset.log
	@echo "four_state_no_recovery_reset: refused as expected"

# Proof that no window timer holds back an activation that the spacing timer allows
FORMAL_OUT ?= $(PROJECT_ROOT)/build/formal
formal_run = RTL_DIR=$(1) PROPERTY_DIR=$(PROJECT_ROOT)/formal \
	sby -f -d $(2) $(PROJECT_ROOT)/formal/pc_timers_window.sby $(3)

formal:
	rm -rf $(FORMAL_OUT)/pc_timers_window
	mkdir -p $(FORMAL_OUT)
	$(call formal_run,$(PROJECT_ROOT)/rtl,$(FORMAL_OUT)/pc_timers_window,prove) \
		> $(FORMAL_OUT)/pc_timers_window.log 2>&1; status=$$?; \
	grep "summary:\|DONE" $(FORMAL_OUT)/pc_timers_window.log; exit $$status
	grep -q "summary: successful proof by k-induction" $(FORMAL_OUT)/pc_timers_window.log
	@echo "PASS pc_timers_window: proved by k-induction"

# The proof must fail with tRRD one cycle short, and a bounded run from reset must find the trace.
formal-cases:
	rm -rf $(FORMAL_OUT)/cases
	mkdir -p $(FORMAL_OUT)/cases/rtl
	cp $(PROJECT_ROOT)/rtl/*.sv $(FORMAL_OUT)/cases/rtl/
	sed -i -f $(PROJECT_ROOT)/tests/cases/window_short_spacing.sed $(FORMAL_OUT)/cases/rtl/hbmc_pkg.sv
	! cmp -s $(PROJECT_ROOT)/rtl/hbmc_pkg.sv $(FORMAL_OUT)/cases/rtl/hbmc_pkg.sv
	! $(call formal_run,$(FORMAL_OUT)/cases/rtl,$(FORMAL_OUT)/cases/short_spacing_prove,prove) \
		> $(FORMAL_OUT)/cases/short_spacing_prove.log 2>&1
	grep -q "summary: engine_0 (smtbmc yices) returned FAIL for induction" $(FORMAL_OUT)/cases/short_spacing_prove.log
	! $(call formal_run,$(FORMAL_OUT)/cases/rtl,$(FORMAL_OUT)/cases/short_spacing_bmc,bmc) \
		> $(FORMAL_OUT)/cases/short_spacing_bmc.log 2>&1
	grep "summary:   failed assertion pc_timers_window\..* step [0-9]*$$" $(FORMAL_OUT)/cases/short_spacing_bmc.log
	@echo "window_short_spacing: refused as expected"

# The drift run over more seeds and a slower drift than the bench's own run in CI
DRIFT_DIR ?= $(PROJECT_ROOT)/build/drift
DRIFT_SEEDS ?= 2 3 4 5 6 7 8 9
DRIFT_CYCLES ?= 12000

drift-long:
	$(PROJECT_ROOT)/scripts/drift_run.sh -c $(DRIFT_CYCLES) $(DRIFT_DIR)/long $(DRIFT_SEEDS)

# The drift run must fail when the release comes one cycle earlier than its margin allows.
drift-cases:
	rm -rf $(DRIFT_DIR)/cases
	mkdir -p $(DRIFT_DIR)/cases/rtl
	cp $(PROJECT_ROOT)/rtl/*.sv $(DRIFT_DIR)/cases/rtl/
	sed -i -f $(PROJECT_ROOT)/tests/cases/drift_release_short.sed $(DRIFT_DIR)/cases/rtl/hbmc_pkg.sv
	! cmp -s $(PROJECT_ROOT)/rtl/hbmc_pkg.sv $(DRIFT_DIR)/cases/rtl/hbmc_pkg.sv
	! $(PROJECT_ROOT)/scripts/drift_run.sh -r $(DRIFT_DIR)/cases/rtl $(DRIFT_DIR)/cases/release_short 1 \
		> $(DRIFT_DIR)/cases/release_short.log 2>&1
	grep -q "BENCH FAIL cycle [0-9]*: cl[0-9] read on ch[0-9] (RDA in cycle [0-9]*) answered with rsp_err" \
		$(DRIFT_DIR)/cases/release_short/seed_1.log
	@echo "drift_release_short: refused as expected"

# Scan shift through every chain of the stitched netlists, the top with its partitions
SCAN_SHIFT_DIR ?= $(PROJECT_ROOT)/build/scan_shift
SCAN_SHIFT_STAGE ?= 6_final
scan_report = $(BUILD_ROOT)/$(1)/reports/asap7/$(1)/base/scan_chains.txt

scan-shift:
	python3 $(PROJECT_ROOT)/scripts/scan_shift.py --top hbmc_channel \
		--netlist $(call results,hbmc_channel)/$(SCAN_SHIFT_STAGE).odb \
		--report hbmc_channel=$(call scan_report,hbmc_channel) \
		--out $(SCAN_SHIFT_DIR)/hbmc_channel
	python3 $(PROJECT_ROOT)/scripts/scan_shift.py --top chalet_hbmc \
		--netlist $(call results,chalet_hbmc)/$(SCAN_SHIFT_STAGE).odb \
		--netlist $(call results,hbmc_channel)/$(SCAN_SHIFT_STAGE).odb \
		--model $(PROJECT_ROOT)/model/fakeram7_64x256.sv \
		--report chalet_hbmc=$(call scan_report,chalet_hbmc) \
		--report hbmc_channel=$(call scan_report,hbmc_channel) \
		--out $(SCAN_SHIFT_DIR)/chalet_hbmc

# The scan check must refuse a partition whose chain 5 is cut at its first flop.
scan-shift-cases:
	mkdir -p $(SCAN_SHIFT_DIR)/cases
	CASE_INPUT=$(call results,hbmc_channel)/3_place.odb CASE_OUTPUT=$(SCAN_SHIFT_DIR)/cases/cut_chain.v \
		openroad -no_init -no_splash -exit $(PROJECT_ROOT)/tests/cases/scan_cut_chain.tcl \
		> $(SCAN_SHIFT_DIR)/cases/cut_chain_make.log 2>&1
	! python3 $(PROJECT_ROOT)/scripts/scan_shift.py --top hbmc_channel \
		--netlist $(SCAN_SHIFT_DIR)/cases/cut_chain.v \
		--report hbmc_channel=$(call scan_report,hbmc_channel) \
		--out $(SCAN_SHIFT_DIR)/cases/cut_chain > $(SCAN_SHIFT_DIR)/cases/cut_chain.log 2>&1
	grep -q "FAIL chain 5: scan_out\[5\] never repeats scan_in\[5\]" $(SCAN_SHIFT_DIR)/cases/cut_chain.log
	@echo "scan_cut_chain: refused as expected"

# Flat timing of the hierarchy and the SLVT share, from sign-off's own layout
# exports (layout/final.v and parasitics/SS.spef or FF.spef of each level)
SIGNOFF_OUT ?= $(PROJECT_ROOT)/build/signoff
FLAT_TOP ?= $(SIGNOFF_OUT)/chalet_hbmc
FLAT_CHANNEL ?= $(SIGNOFF_OUT)/hbmc_channel
FLAT_OUT = $(BUILD_ROOT)/flat
FLAT_THREADS ?= 2
FLAT_RUNS = slow-func fast-func slow-shift fast-shift

# The standard cells come from the flow's own lists (WC for slow, BC for fast),
# and the SRAM from its one typical view.
flat_libs = $$($(call orfs,hbmc_channel) print-$(1)_NLDM_LIB_FILES | sed -n 's/^$(1)_NLDM_LIB_FILES: //p') \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

# sign-off names its parasitics by corner: SS for slow, FF for fast
flat_spef = $(if $(filter slow,$(1)),SS,FF).spef

# one corner and one mode a session: corner, mode, partition parasitics and,
# in the functional mode, the Gray table to write
flat_timing = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_LIBS="$(call flat_libs,$(if $(filter slow,$(1)),WC,BC))" \
	FLAT_TOP_NETLIST=$(FLAT_TOP)/layout/final.v FLAT_TOP_SPEF=$(FLAT_TOP)/parasitics/$(call flat_spef,$(1)) \
	FLAT_CHANNEL_NETLIST=$(FLAT_CHANNEL)/layout/final.v FLAT_CHANNEL_SPEF=$(3) FLAT_GRAY_TABLE=$(4) \
	sta -no_init -no_splash -threads $(FLAT_THREADS) -exit $(PROJECT_ROOT)/scripts/flat_timing.tcl

gray_table = $(FLAT_OUT)/gray_$(1).txt

.PHONY: flat-timing vt-share flat-cases gray-report port-buffers port-buffers-cases

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

# flat-timing-CORNER-MODE, for example flat-timing-slow-func
flat-timing-%:
	mkdir -p $(FLAT_OUT)
	$(call flat_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_CHANNEL)/parasitics/$(call flat_spef,$(word 1,$(subst -, ,$*))),$(if $(filter func,$(word 2,$(subst -, ,$*))),$(call gray_table,$(word 1,$(subst -, ,$*))))) \
		> $(FLAT_OUT)/$*.log 2>&1; status=$$?; cat $(FLAT_OUT)/$*.log; exit $$status

# Every Gray pointer bus at SS and FF against the specification's spread and
# delay, in $(FLAT_OUT)/gray_buses.txt. The two functional runs of flat timing
# write the tables. Their other misses are flat timing's own, so the report
# goes on past their status, and a run that stops early leaves no table, which
# fails the report.
gray-report:
	mkdir -p $(FLAT_OUT)
	-$(MAKE) --no-print-directory -k flat-timing-slow-func flat-timing-fast-func > $(FLAT_OUT)/gray_runs.log 2>&1
	tclsh $(PROJECT_ROOT)/scripts/gray_report.tcl $(call gray_table,slow) $(call gray_table,fast) \
		> $(FLAT_OUT)/gray_buses.txt; status=$$?; cat $(FLAT_OUT)/gray_buses.txt; exit $$status

vt-share:
	mkdir -p $(FLAT_OUT)
	python3 $(PROJECT_ROOT)/scripts/vt_share.py $(FLAT_TOP)/layout/final.v $(FLAT_CHANNEL)/layout/final.v \
		> $(FLAT_OUT)/vt_share.log 2>&1; status=$$?; cat $(FLAT_OUT)/vt_share.log; exit $$status

# Buffers at the top's ports that reach a partition pin, on sign-off's routed
# databases of both levels, where sign-off's own check counts the partition
# pin as logic
port-buffers:
	mkdir -p $(FLAT_OUT)
	openroad -no_init -no_splash -exit -python $(PROJECT_ROOT)/scripts/port_buffers.py \
		$(FLAT_TOP)/layout/final.odb $(FLAT_CHANNEL)/layout/final.odb > $(FLAT_OUT)/port_buffers.log 2>&1; \
		status=$$?; cat $(FLAT_OUT)/port_buffers.log; exit $$status

# port_buffers_case,NAME,DATABASE,NET,TOP,PARTITION,MESSAGE: an inverter added
# on NET in a copy of DATABASE; the check, run on TOP and PARTITION (one of them
# the copy), must fail with MESSAGE.
define port_buffers_case
	CASE_INPUT=$(2) CASE_OUTPUT=$(FLAT_OUT)/cases/$(1).odb CASE_NET='$(3)' \
		openroad -no_init -no_splash -exit $(PROJECT_ROOT)/tests/cases/port_buffers_extra_load.tcl > $(FLAT_OUT)/cases/$(1)_make.log 2>&1
	! openroad -no_init -no_splash -exit -python $(PROJECT_ROOT)/scripts/port_buffers.py \
		$(4) $(5) > $(FLAT_OUT)/cases/port_buffers_$(1).log 2>&1
	grep -q "$(6)" $(FLAT_OUT)/cases/port_buffers_$(1).log
	@echo "port_buffers_$(1): refused as expected"
endef

# The port-buffer check must refuse a PHY net with a second load at the top,
# and a partition port whose net reaches more than its buffer.
port-buffers-cases:
	mkdir -p $(FLAT_OUT)/cases
	$(call port_buffers_case,top_extra_load,$(FLAT_TOP)/layout/final.odb,ch3_phy_col_addr[2],\
		$(FLAT_OUT)/cases/top_extra_load.odb,$(FLAT_CHANNEL)/layout/final.odb,FAIL ch3_phy_col_addr\[2\] reaches)
	$(call port_buffers_case,channel_extra_load,$(FLAT_CHANNEL)/layout/final.odb,phy_col_addr[2],\
		$(FLAT_TOP)/layout/final.odb,$(FLAT_OUT)/cases/channel_extra_load.odb,which has no buffer of its own inside hbmc_channel)

# Each script must refuse a bad input: the case runs on sign-off's exports and
# passes only when the script fails with the expected message.
flat-cases:
	mkdir -p $(FLAT_OUT)/cases
	python3 $(PROJECT_ROOT)/tests/cases/flat_slow_gray_bit.py $(FLAT_CHANNEL)/parasitics/SS.spef $(FLAT_OUT)/cases/slow_gray_bit.spef
	! $(call flat_timing,slow,func,$(FLAT_OUT)/cases/slow_gray_bit.spef,$(FLAT_OUT)/cases/gray_slow.txt) \
		> $(FLAT_OUT)/cases/flat_slow_gray_bit.log 2>&1
	grep -q "FAIL slow func: ch0_rck_pc0_dw0 write pointer spread is" $(FLAT_OUT)/cases/flat_slow_gray_bit.log
	@echo "flat_slow_gray_bit: refused as expected"
	python3 $(PROJECT_ROOT)/tests/cases/flat_slow_gray_bit.py $(FLAT_CHANNEL)/parasitics/FF.spef $(FLAT_OUT)/cases/slow_gray_bit_fast.spef
	! $(call flat_timing,fast,func,$(FLAT_OUT)/cases/slow_gray_bit_fast.spef,$(FLAT_OUT)/cases/gray_fast.txt) \
		> $(FLAT_OUT)/cases/flat_slow_gray_bit_fast.log 2>&1
	! tclsh $(PROJECT_ROOT)/scripts/gray_report.tcl $(FLAT_OUT)/cases/gray_slow.txt $(FLAT_OUT)/cases/gray_fast.txt \
		> $(FLAT_OUT)/cases/gray_report_slow_bit.log 2>&1
	grep -q "FAIL ch0_rck_pc0_dw0 write: spread at SS is" $(FLAT_OUT)/cases/gray_report_slow_bit.log
	@echo "gray_report_slow_bit: refused as expected"
	sed -f $(PROJECT_ROOT)/tests/cases/gray_missing_bus.sed $(FLAT_OUT)/cases/gray_fast.txt > $(FLAT_OUT)/cases/gray_missing_bus.txt
	! tclsh $(PROJECT_ROOT)/scripts/gray_report.tcl $(FLAT_OUT)/cases/gray_slow.txt $(FLAT_OUT)/cases/gray_missing_bus.txt \
		> $(FLAT_OUT)/cases/gray_report_missing_bus.log 2>&1
	grep -q "FAIL ch5_rck_pc1_dw0 read: missing at FF" $(FLAT_OUT)/cases/gray_report_missing_bus.log
	@echo "gray_report_missing_bus: refused as expected"
	sed -f $(PROJECT_ROOT)/tests/cases/vt_share_slvt.sed $(FLAT_CHANNEL)/layout/final.v > $(FLAT_OUT)/cases/slvt_channel.v
	! python3 $(PROJECT_ROOT)/scripts/vt_share.py $(FLAT_TOP)/layout/final.v $(FLAT_OUT)/cases/slvt_channel.v \
		> $(FLAT_OUT)/cases/vt_share_slvt.log 2>&1
	grep -q "FAIL SLVT share of hbmc_channel is" $(FLAT_OUT)/cases/vt_share_slvt.log
	@echo "vt_share_slvt: refused as expected"

# Hand-off views of each routed level in $(HANDOFF_DIR)/LEVEL, with a manifest:
# GDS, LEF abstract, Liberty models at SS, TT and FF in both modes, netlist,
# SPEF at each corner and SDC of each mode. The databases come from
# HANDOFF_FLOW, and the parasitics are sign-off's own (FLAT_CHANNEL, FLAT_TOP),
# from the run whose verdict the manifest gives. The top's models read the
# partition's hand-off views, so the partition goes first.
HANDOFF_DIR ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_FLOW ?= $(BUILD_ROOT)
handoff_results = $(HANDOFF_FLOW)/$(1)/results/asap7/$(1)/base
handoff_signoff = $(if $(filter chalet_hbmc,$(1)),$(FLAT_TOP),$(FLAT_CHANNEL))
handoff_work = $(HANDOFF_DIR)/work/$(1)
handoff_spef = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
handoff_env = VIEW_DATABASE=$(call handoff_results,$(1))/6_final.odb \
	VIEW_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(call handoff_spef,$(2)).spef

# handoff_print,LEVEL,MODE,VARIABLE: the flow's list for the level, with the
# partition's views of that mode at the top
handoff_print = $$($(call orfs,$(1),$(call handoff_work,$(1))) $(call view_libs,$(1),slow,$(2)) \
	print-$(3) | sed -n 's/^$(3): //p')

# handoff_check,LEVEL,MODE,FOLDER: read-back of the views of one mode, their
# ports held against the LEF abstract
handoff_check = CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_DIR=$(3) \
	CHECK_LEFS="$(foreach list,TECH_LEF SC_LEF ADDITIONAL_LEFS,$(call handoff_print,$(1),$(2),$(list)))" \
	CHECK_LIBS="$(call handoff_print,$(1),$(2),SLOW_LIB_FILES)" \
	openroad -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/handoff_check.tcl

.PHONY: handoff handoff-cases

handoff: handoff-hbmc_channel handoff-chalet_hbmc

handoff-%: CHANNEL_VIEWS = $(HANDOFF_DIR)/hbmc_channel
handoff-%:
	rm -rf $(HANDOFF_DIR)/$* $(call handoff_work,$*)
	mkdir -p $(HANDOFF_DIR)/$* $(call handoff_work,$*)
	cp $(call handoff_results,$*)/6_final.gds $(HANDOFF_DIR)/$*/$*.gds
	cp $(call handoff_results,$*)/6_final.v $(HANDOFF_DIR)/$*/$*.v
	for corner in SS TT FF; do \
	  cp $(call handoff_signoff,$*)/parasitics/$$corner.spef $(HANDOFF_DIR)/$*/$*_$$corner.spef || exit 1; \
	done
	VIEW_DATABASE=$(call handoff_results,$*)/6_final.odb VIEW_LEF=$(HANDOFF_DIR)/$*/$*.lef \
		openroad -no_init -no_splash -exit $(PROJECT_ROOT)/flow/hbmc_channel/abstract.tcl \
		> $(call handoff_work,$*)/abstract.log 2>&1
	$(foreach mode,func shift,\
	$(call orfs,$*,$(call handoff_work,$*)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/mode_sdc.tcl \
		RUN_LOG_NAME_STEM=sdc_$(mode) CORNERS=slow $(call view_libs,$*,slow,$(mode)) $(call handoff_env,$*,slow) \
		VIEW_SDC=$(PROJECT_ROOT)/flow/$*/$(mode).sdc VIEW_SDC_OUT=$(HANDOFF_DIR)/$*/$*_$(mode).sdc \
		> $(call handoff_work,$*)/sdc_$(mode).out 2>&1 &&) true
	$(foreach mode,func shift,$(foreach corner,slow typical fast,\
	$(call level_view,$*,$(corner),$(mode),$(call handoff_env,$*,$(corner)),$(HANDOFF_DIR)/$*,$(call handoff_work,$*)) \
		> $(call handoff_work,$*)/views_$(mode)_$(corner).out 2>&1 &&)) true
	status=0; \
	$(foreach mode,func shift,\
	$(call handoff_check,$*,$(mode),$(HANDOFF_DIR)/$*) > $(call handoff_work,$*)/check_$(mode).log 2>&1 || status=1; \
	grep -E "^(LEF|netlist|Liberty|SPEF|SDC|FAIL|ERROR|[0-9]+ missed)" $(call handoff_work,$*)/check_$(mode).log;) \
	python3 $(PROJECT_ROOT)/scripts/handoff_manifest.py --level $* --folder $(HANDOFF_DIR)/$* \
		--database $(call handoff_results,$*)/6_final.odb --signoff $(call handoff_signoff,$*) \
		$(if $(filter chalet_hbmc,$*),--partition-gds $(HANDOFF_DIR)/hbmc_channel/hbmc_channel.gds) \
		$(foreach mode,func shift,--check $(call handoff_work,$*)/check_$(mode).log) \
		--project $(PROJECT_ROOT) || status=1; \
	exit $$status

# The hand-off check must refuse a Liberty model whose ports differ from the
# abstract: the case renames scan_en in the partition's SS model and runs on
# the partition's hand-off folder.
handoff-cases: CHANNEL_VIEWS = $(HANDOFF_DIR)/hbmc_channel
handoff-cases:
	rm -rf $(HANDOFF_DIR)/cases
	mkdir -p $(HANDOFF_DIR)/cases/hbmc_channel
	for file in $(HANDOFF_DIR)/hbmc_channel/*; do ln -s $$file $(HANDOFF_DIR)/cases/hbmc_channel/ || exit 1; done
	rm $(HANDOFF_DIR)/cases/hbmc_channel/hbmc_channel_slow.lib
	sed -f $(PROJECT_ROOT)/tests/cases/handoff_renamed_pin.sed $(HANDOFF_DIR)/hbmc_channel/hbmc_channel_slow.lib \
		> $(HANDOFF_DIR)/cases/hbmc_channel/hbmc_channel_slow.lib
	! cmp -s $(HANDOFF_DIR)/hbmc_channel/hbmc_channel_slow.lib $(HANDOFF_DIR)/cases/hbmc_channel/hbmc_channel_slow.lib
	! $(call handoff_check,hbmc_channel,func,$(HANDOFF_DIR)/cases/hbmc_channel) > $(HANDOFF_DIR)/cases/renamed_pin.log 2>&1
	grep -q "FAIL hbmc_channel func: Liberty hbmc_channel_slow.lib has no port scan_en, which the LEF has" \
		$(HANDOFF_DIR)/cases/renamed_pin.log
	@echo "handoff_renamed_pin: refused as expected"

# Every level from its sources to GDS, the partition's views from its routed
# database, the top's ECO and swap stages, each on the parasitics of a
# sign-off run of the route before it (the mend stage between them when the
# ECO's route leaves violations), sign-off of each level, then the project's
# own checks and the hand-off views. The partition's sign-off runs beside the
# top's flow up to its first route, on six threads, and the rest waits for it.
# The target fails at the end if any step failed.
signoff:
	$(MAKE) channel channel-finish
	$(MAKE) channel-views CHANNEL_VIEW_SOURCE=6_final
	SIGNOFF='$(SIGNOFF)' bash scripts/release_build.sh
