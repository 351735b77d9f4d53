# Partition testbench at the partition's own ports, in both simulators

FIELD_BUILD = $(BUILD_DIR)/field_tb
FIELD_BENCH = tb/pcl_field_tb.sv
FIELD_PERIOD ?= 0.943
FIELD_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/pcl_field.json'))['files']))")
FIELD_SOURCES = $(FIELD_RTL) $(TB_MODELS) $(FIELD_BENCH)
FIELD_CASES = $(wildcard tests/cases/field_*.mem)

# Runs, as the sign-off configuration lists them. The random starts name their
# own Verilator seed, which picks the values that stand in for unknowns.
FIELD_RUNS = lookups_1 lookups_2 commands errors core_reset ring_reset both_resets \
	random_start_1 random_start_2 random_start_3 traffic_1 traffic_2
FIELD_ARGS_lookups_1 = +test=lookups +seed=1 +part_id=5
FIELD_ARGS_lookups_2 = +test=lookups +seed=2 +part_id=2
FIELD_ARGS_commands = +test=commands +seed=3 +part_id=0
FIELD_ARGS_errors = +test=errors +seed=4 +part_id=7
FIELD_ARGS_core_reset = +test=core_reset +seed=5 +part_id=1
FIELD_ARGS_ring_reset = +test=ring_reset +seed=6 +part_id=6
FIELD_ARGS_both_resets = +test=both_resets +seed=7 +part_id=4
FIELD_ARGS_random_start_1 = +test=random_start +seed=8 +part_id=3 +verilator+rand+reset+2 +verilator+seed+1
FIELD_ARGS_random_start_2 = +test=random_start +seed=9 +part_id=6 +verilator+rand+reset+2 +verilator+seed+2
FIELD_ARGS_random_start_3 = +test=random_start +seed=10 +part_id=1 +verilator+rand+reset+2 +verilator+seed+3
FIELD_ARGS_traffic_1 = +test=traffic +seed=11 +part_id=3
FIELD_ARGS_traffic_2 = +test=traffic +seed=12 +part_id=7

.PHONY: field-bench field-bench-four-state

# One line a run with its time and first failure; every run goes, and the
# target fails at the end if any did
# $(call field_report,RUN,LOG)
field_report = seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	if $(call bench_passed,$(2)); then result=pass; else result=FAIL; status=1; fi; \
	printf '%-16s %-4s %6d ms  %s\n' $(1) $$result $$seconds "$$(grep -m1 'BENCH FAIL ' $(2) | cut -c1-110)"

$(FIELD_BUILD)/verilator/files.f: $(FIELD_SOURCES)
	@mkdir -p $(@D)
	printf '%s\n' +incdir+$(RTL_DIR) +incdir+tb $(FIELD_SOURCES) > $@

# The same unknowns as sign-off's build, so that a random start means the same here
$(FIELD_BUILD)/verilator/bench: $(FIELD_BUILD)/verilator/files.f $(RTL_DIR)/pcl_config.vh
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--x-assign unique --x-initial unique --top-module pcl_field_tb -Mdir $(@D)/obj -o ../bench \
		-j $(TB_THREADS) -f $< > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

field-bench: $(FIELD_BUILD)/verilator/bench $(FIELD_CASES)
	@status=0; $(foreach run,$(FIELD_RUNS),start=$$(date +%s%N); \
	$< $(FIELD_ARGS_$(run)) +period_ns=$(FIELD_PERIOD) > $(FIELD_BUILD)/verilator/$(run).log 2>&1; \
	$(call field_report,$(run),$(FIELD_BUILD)/verilator/$(run).log);) exit $$status

# The bench goes first in each file list, so that its time unit covers the
# partition too, and the run's plusargs follow the sources.
field-bench-four-state: $(FIELD_SOURCES) $(FIELD_CASES)
	@mkdir -p $(FIELD_BUILD)/four_state; status=0; $(foreach run,$(FIELD_RUNS),start=$$(date +%s%N); \
	printf '%s\n' $(FIELD_BENCH) +incdir+$(RTL_DIR) +incdir+tb $(FIELD_RTL) $(TB_MODELS) \
		$(FIELD_ARGS_$(run)) +period_ns=$(FIELD_PERIOD) > $(FIELD_BUILD)/four_state/$(run).f; \
	( $(call simulate_rtl,$(FIELD_BUILD)/four_state/$(run).f,pcl_field_tb,$(FIELD_BUILD)/four_state/$(run).log,300) ) > /dev/null; \
	$(call field_report,$(run),$(FIELD_BUILD)/four_state/$(run).log);) exit $$status
