# Tool command lines: synthesis (gatesyn), layout (laypnr), simulation (poppy), equivalence (eqcheck)

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

.PHONY: tools-check
tools-check:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
		command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1; $(LAYPNR) --version 2>&1)

# Synthesis of one level
# $(call synthesize,TOP,SDC,OUT_DIR,BLACKBOXES)
synthesize = mkdir -p $(3) && PLATFORM_DIR=$(PLATFORM_DIR) $(GATESYN) --run-record $(3)/run.json \
	tools/synth.tcl $(1) $(RTL_DIR) $(2) $(3) $(NUM_CORES) $(4) > $(3)/synth.log 2>&1 \
	|| { tail -30 $(3)/synth.log; exit 1; }

# One layout step, ended by the tool's own checks
# $(call layout,SCRIPT,LOG_BASE,CHECKS)
# --no-guess stops the step at a constraint that matches nothing and at
# anything else that the tool would drop or default.
layout = LAYOUT_SCRIPT=$(1) LAYOUT_CHECKS='$(3)' $(LAYPNR) --no-guess --run-record $(2).json \
	-threads $(NUM_CORES) -no_splash -exit tools/layout_step.tcl > $(2).log 2>&1 \
	|| { tail -30 $(2).log; exit 1; }

# A script that only reads a layout
# $(call layout_read,SCRIPT,LOG)
layout_read = $(LAYPNR) -threads $(NUM_CORES) -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }

# Simulation in four states, exit 1 on a failed check
# $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3)

# Equivalence of a layout netlist against the RTL, scan held off
# $(call prove_equal,DESIGN_JSON,NETLIST,SYNTH_STAGES,OUT_DIR)
prove_equal = PLATFORM_DIR=$(PLATFORM_DIR) python3 tools/equivalence.py $(1) $(2) $(3) $(4) $(NUM_CORES)

# ---------------------------------------------------------------------------
# Scan shift and four-state checks
# ---------------------------------------------------------------------------

CHECK_THREADS ?= 4

# One simulation with a wall-clock limit, its output kept in LOG. A failed
# check, a crash and the limit all end with a non-zero exit. A netlist starts
# from X with the kit's cell models and no delays.
# $(call simulate_rtl,FILE_LIST,TOP,LOG,SECONDS)
# $(call simulate_netlist,FILE_LIST,TOP,LOG,SECONDS)
simulate_logged = timeout $(4) $(POPPY) sim -f $(1) --top $(2) --seed 1 $(5) \
	--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) > $(3) 2>&1 \
	|| { tail -30 $(3); echo "simulation failed or ran past $(4) s, see $(3)"; exit 1; }
simulate_rtl = $(call simulate_logged,$(1),$(2),$(3),$(4),)
simulate_netlist = $(call simulate_logged,$(1),$(2),$(3),$(4),-nospecify)

# ---------------------------------------------------------------------------
# Bench runs
# ---------------------------------------------------------------------------

# Bench runs of tb/sim.mk in four states, TB_THREADS threads at most
# $(call bench_run,FILE_LIST,SEED,PLUSARGS,LOG)
# $(call bench_run_random_start,FILE_LIST,SEED,PLUSARGS,LOG): the design starts in random two-state values
bench_run = $(POPPY) sim -f $(1) --top pcl_tb --seed $(2) --timescale 1ns/1ps \
	--threads $(TB_THREADS) --build-threads $(TB_THREADS) $(3) > $(4) 2>&1
bench_run_random_start = $(call bench_run,$(1),$(2),--two-state=random:$(2) --two-state-module pcl_top $(3),$(4))
