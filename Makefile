# Chalet-HBMC build entry points

include flow/Makefile

SIGNOFF ?= signoff

.PHONY: test bench mutants model doc four-state four-state-cases scan-shift scan-shift-cases

# what CI runs on every landing
test:
	bash scripts/ci_checks.sh

bench:
	$(SIGNOFF) run signoff/chalet_hbmc.toml --only lock,design,bench

mutants:
	$(SIGNOFF) run signoff/chalet_hbmc.toml --only lock,design,bench,mutants

model:
	$(MAKE) -C model/murphi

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
