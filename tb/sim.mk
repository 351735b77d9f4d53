# Testbench: reference model, cases and every bench run in both simulators

TB_BUILD ?= $(BUILD_DIR)/tb
TB_THREADS ?= 4
VERILATOR ?= verilator

TB_MODELS = tb/models/tb_sram.v tb/models/fakeram7_256x32.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
TB_BENCH ?= tb/pcl_tb.sv
TB_SOURCES = $(filter %.v %.sv,$(RTL_FILES)) $(TB_MODELS) $(TB_BENCH)
TB_FILES = $(TB_BUILD)/files.f

# Runs with pinned seeds, as the sign-off bench lists them
TB_RUNS = directed random_1 random_2 workload errors writes core_reset ring_reset \
	held_core_reset both_resets random_start $(TB_EXTRA_RUNS)
TB_ARGS_directed = +test=directed
TB_ARGS_random_1 = +test=random +seed=1
TB_ARGS_random_2 = +test=random +seed=2
TB_ARGS_workload = +test=workload +seed=2
TB_ARGS_errors = +test=errors
TB_ARGS_writes = +test=writes
TB_ARGS_core_reset = +test=core_reset
TB_ARGS_ring_reset = +test=ring_reset
TB_ARGS_held_core_reset = +test=held_core_reset
TB_ARGS_both_resets = +test=both_resets
TB_ARGS_random_start = +test=random_start
TB_ARGS_parity = +test=parity
TB_PERIOD = +period_ns=0.943

# Seeds of the random start state, in both simulators
TB_START_SEEDS = 1 2 3

.PHONY: model-check cases cases-check sim sim-verilator sim-four-state node-check

model-check:
	python3 model/pcl_model.py selfcheck

cases:
	python3 model/gen_cases.py

# The committed cases must be what the model writes today
cases-check:
	rm -rf $(TB_BUILD)/cases
	python3 model/gen_cases.py --out $(TB_BUILD)/cases
	diff -r $(TB_BUILD)/cases tests/cases

$(TB_FILES): $(TB_SOURCES)
	@mkdir -p $(@D)
	printf '%s\n' +incdir+$(RTL_DIR) +incdir+$(dir $(TB_BENCH)) $(TB_SOURCES) > $@

$(TB_BUILD)/verilator/pcl_tb: $(TB_FILES) $(RTL_DIR)/pcl_config.vh
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module pcl_tb -Mdir $(@D) -o pcl_tb -j $(TB_THREADS) -f $(TB_FILES) > $(@D)/build.log 2>&1 \
		|| { tail -30 $(@D)/build.log; exit 1; }

# A run passes when it prints BENCH PASS and no BENCH FAIL. Each run leaves its log
# beside a pass mark, and prints one line with its time.
bench_passed = grep -q '^BENCH PASS$$' $(1) && ! grep -q 'BENCH FAIL' $(1)
bench_report = seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	if $(call bench_passed,$(1)); then touch $@; result=pass; else result=FAIL; fi; \
	printf '%-18s %-4s %5d ms  %s\n' $(notdir $(@:.pass=)) $$result $$seconds "$$(grep -m1 'BENCH FAIL ' $(1) | cut -c1-110)"; \
	test $$result = pass

TB_START_RUNS = $(addprefix random_start_,$(TB_START_SEEDS))

sim: sim-verilator sim-four-state
sim-verilator: $(foreach run,$(TB_RUNS) $(TB_START_RUNS),$(TB_BUILD)/verilator/$(run).pass)
sim-four-state: $(foreach run,$(TB_RUNS) $(TB_START_RUNS),$(TB_BUILD)/four_state/$(run).pass)

$(TB_BUILD)/verilator/random_start_%.pass: $(TB_BUILD)/verilator/pcl_tb FORCE
	@start=$$(date +%s%N); \
	$< $(TB_ARGS_random_start) +seed=$* +verilator+rand+reset+2 +verilator+seed+$* $(TB_PERIOD) > $(@:.pass=.log) 2>&1; \
	$(call bench_report,$(@:.pass=.log))

$(TB_BUILD)/verilator/%.pass: $(TB_BUILD)/verilator/pcl_tb FORCE
	@start=$$(date +%s%N); \
	$< $(TB_ARGS_$*) $(TB_PERIOD) > $(@:.pass=.log) 2>&1; \
	$(call bench_report,$(@:.pass=.log))

$(TB_BUILD)/four_state/random_start_%.pass: $(TB_FILES) FORCE
	@mkdir -p $(@D); start=$$(date +%s%N); \
	$(call bench_run_random_start,$(TB_FILES),$*,$(TB_ARGS_random_start) +seed=$* $(TB_PERIOD),$(@:.pass=.log)); \
	$(call bench_report,$(@:.pass=.log))

$(TB_BUILD)/four_state/%.pass: $(TB_FILES) FORCE
	@mkdir -p $(@D); start=$$(date +%s%N); \
	$(call bench_run,$(TB_FILES),1,$(TB_ARGS_$*) $(TB_PERIOD),$(@:.pass=.log)); \
	$(call bench_report,$(@:.pass=.log))

# Held command of the ring node, in both simulators. The unit bench drives
# the node's ports alone, so the top-level bench stays outside the design.
NODE_SOURCES = rtl/pcl_sync.v rtl/pcl_ring_node.v tb/pcl_ring_node_tb.sv
NODE_BUILD = $(TB_BUILD)/node
node_passed = grep -q '^NODE PASS' $(1) && ! grep -q 'NODE FAIL' $(1) \
	|| { grep -m5 'NODE FAIL' $(1); echo "node check failed, see $(1)"; exit 1; }

node-check: $(NODE_SOURCES) rtl/pcl_config.vh
	rm -rf $(NODE_BUILD) && mkdir -p $(NODE_BUILD)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Irtl \
		--top-module pcl_ring_node_tb -Mdir $(NODE_BUILD)/verilator -o node $(NODE_SOURCES) \
		> $(NODE_BUILD)/build.log 2>&1 || { tail -30 $(NODE_BUILD)/build.log; exit 1; }
	$(NODE_BUILD)/verilator/node > $(NODE_BUILD)/verilator.log 2>&1 || true
	@$(call node_passed,$(NODE_BUILD)/verilator.log)
	printf '%s\n' +incdir+rtl $(NODE_SOURCES) > $(NODE_BUILD)/files.f
	$(call simulate_rtl,$(NODE_BUILD)/files.f,pcl_ring_node_tb,$(NODE_BUILD)/four_state.log,120)
	@$(call node_passed,$(NODE_BUILD)/four_state.log)
	@grep -h '^NODE PASS' $(NODE_BUILD)/verilator.log $(NODE_BUILD)/four_state.log
