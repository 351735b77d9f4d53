# Unit bench of the key parity check, on release 1.1's patched copy

PARITY_SOURCE ?= $(ECO_SRC)/rtl/pcl_parity_check.v
PARITY_BENCH = tb/pcl_parity_check_tb.sv
PARITY_BUILD = $(BUILD_DIR)/parity_tb

# The patched copy is made first when the module comes from it.
PARITY_INPUTS = $(PARITY_BENCH) $(if $(filter $(ECO_SRC)/%,$(PARITY_SOURCE)),$(ECO_SRC)/key,$(PARITY_SOURCE))

parity_passed = grep -q '^PARITY PASS' $(1) && ! grep -q 'PARITY FAIL' $(1)

# Verilator build and run of the bench on one copy of the module
# $(call parity_verilator,SOURCE,DIR)
parity_verilator = rm -rf $(2) && mkdir -p $(2) && \
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module pcl_parity_check_tb -Mdir $(2)/obj -o parity -j $(TB_THREADS) $(1) $(PARITY_BENCH) \
		> $(2)/build.log 2>&1 || { tail -30 $(2)/build.log; exit 1; }; \
	$(2)/obj/parity > $(2)/verilator.log 2>&1 || true

.PHONY: parity-check parity-check-faults

parity-check: $(PARITY_INPUTS)
	$(call parity_verilator,$(PARITY_SOURCE),$(PARITY_BUILD)/check)
	@$(call parity_passed,$(PARITY_BUILD)/check/verilator.log) \
		|| { grep -m5 'PARITY FAIL' $(PARITY_BUILD)/check/verilator.log; echo "parity check failed, see $(PARITY_BUILD)/check/verilator.log"; exit 1; }
	@# The bench goes first, so that its time unit covers the module too.
	printf '%s\n' $(PARITY_BENCH) $(PARITY_SOURCE) > $(PARITY_BUILD)/check/files.f
	$(call simulate_rtl,$(PARITY_BUILD)/check/files.f,pcl_parity_check_tb,$(PARITY_BUILD)/check/four_state.log,120)
	@$(call parity_passed,$(PARITY_BUILD)/check/four_state.log) \
		|| { grep -m5 'PARITY FAIL' $(PARITY_BUILD)/check/four_state.log; echo "parity check failed, see $(PARITY_BUILD)/check/four_state.log"; exit 1; }
	@grep -h '^PARITY PASS' $(PARITY_BUILD)/check/verilator.log $(PARITY_BUILD)/check/four_state.log

# Faults the bench must catch: the key_valid term taken off the line's input,
# and the line's reset taken away. A sed that changes nothing stops the run,
# so a stale pattern can't pass. A fault is caught when its run prints a
# failure and no pass.
PARITY_FAULT_1 = s/, key_valid & (|field_bad)}/, (|field_bad)}/
PARITY_FAULT_2 = /if (reset)/,/else/d

parity_fault_copy = rm -rf $(PARITY_BUILD)/fault_$(1) && mkdir -p $(PARITY_BUILD)/fault_$(1) && \
	sed -e '$(PARITY_FAULT_$(1))' $(PARITY_SOURCE) > $(PARITY_BUILD)/fault_$(1)/pcl_parity_check.v && \
	if cmp -s $(PARITY_SOURCE) $(PARITY_BUILD)/fault_$(1)/pcl_parity_check.v; then \
		echo "fault $(1): sed left the module unchanged"; exit 1; fi

parity_caught = log=$(PARITY_BUILD)/fault_$(1)/run/verilator.log; \
	if grep -q 'PARITY FAIL' $$log && ! grep -q '^PARITY PASS' $$log; then \
		echo "fault $(1) caught:"; grep -m3 'PARITY FAIL' $$log; \
	else echo "fault $(1) not caught, see $$log"; exit 1; fi

parity-check-faults: $(PARITY_INPUTS)
	$(call parity_fault_copy,1)
	$(call parity_fault_copy,2)
	$(call parity_verilator,$(PARITY_BUILD)/fault_1/pcl_parity_check.v,$(PARITY_BUILD)/fault_1/run)
	$(call parity_verilator,$(PARITY_BUILD)/fault_2/pcl_parity_check.v,$(PARITY_BUILD)/fault_2/run)
	@$(call parity_caught,1)
	@$(call parity_caught,2)
