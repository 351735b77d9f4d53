# Borage-PCL

include tools/tools.mk

.DEFAULT_GOAL := ci

BUILD_DIR ?= build
RTL_DIR ?= rtl
NUM_CORES ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR NUM_CORES

# Grade: empty for releases 1.0 and 1.1, 1200 for the 1.2 GHz grade of
# release 2.0 (flow/grade.mk). The constraints and the layout settings read
# it, and every step's key holds it.
GRADE ?=
ifneq ($(GRADE),)
export GRADE
endif

.DELETE_ON_ERROR:
.PHONY: FORCE

# ---------------------------------------------------------------------------
# Synthesis and layout
# ---------------------------------------------------------------------------

FIELD_DIR ?= $(BUILD_DIR)/pcl_field
FIELD_SYNTH = $(FIELD_DIR)/synth
FIELD_LAYOUT = $(FIELD_DIR)/layout
FIELD_FINAL = $(FIELD_DIR)/final
FIELD_VIEWS = $(FIELD_DIR)/views

FIELD_SDC ?= constraints/pcl_field.sdc
FIELD_PICTURE ?= doc/images/pcl_field_layout.png
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.v $(RTL_DIR)/*.vh $(RTL_DIR)/*.sv))
SRAM_LIBS = $(foreach ram,fakeram7_256x32 fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
FIELD_FLOW = flow/common.tcl flow/scan.tcl flow/pcl_field/setup.tcl flow/pcl_field/hold.tcl flow/pcl_field/bands.tcl $(FIELD_SDC)

FIELD_ENV = RESULTS_DIR=$(FIELD_LAYOUT) FINAL_DIR=$(FIELD_FINAL) DESIGN_NAME=pcl_field \
	SDC_FILE=$(FIELD_SDC) SYNTH_NETLIST=$(FIELD_SYNTH)/pcl_field.v

.PHONY: synth field-synth field-floorplan field-pdn field-place field-clock \
	field-route field-final field-check ci-flow clean-field

synth: field-synth top-synth
field-synth: $(FIELD_SYNTH)/pcl_field.v
field-floorplan: $(FIELD_LAYOUT)/2_floorplan.odb
field-pdn: $(FIELD_LAYOUT)/3_pdn.odb
field-place: $(FIELD_LAYOUT)/4_place.odb
field-clock: $(FIELD_LAYOUT)/5_clock.odb
field-route: $(FIELD_LAYOUT)/6_route.odb
field-final: $(FIELD_FINAL)/pcl_field.def
field-gds: $(FIELD_FINAL)/pcl_field.gds
field-views: $(FIELD_VIEWS)/pcl_field.lef
field-picture: $(FIELD_PICTURE)

# A step runs again only when the content of its inputs changes. Its key
# file holds their hashes and the tool versions, and is written only when
# these differ, so make sees a new date only then.
define update_key
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS) $(1)$(if $(GRADE), grade $(GRADE))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FIELD_SYNTH)/key: $(RTL_FILES) tools/synth.tcl $(FIELD_SDC) FORCE
	$(call update_key,$(RTL_DIR))

$(FIELD_SYNTH)/pcl_field.v: $(FIELD_SYNTH)/key
	$(call synthesize,pcl_field,$(FIELD_SDC),$(FIELD_SYNTH))

$(FIELD_LAYOUT)/2_floorplan.key: $(FIELD_SYNTH)/pcl_field.v flow/pcl_field/floorplan.tcl $(FIELD_FLOW) FORCE
	$(call update_key)

$(FIELD_LAYOUT)/2_floorplan.odb: $(FIELD_LAYOUT)/2_floorplan.key
	$(FIELD_ENV) $(call layout,flow/pcl_field/floorplan.tcl,$(FIELD_LAYOUT)/2_floorplan,)

$(FIELD_LAYOUT)/3_pdn.key: $(FIELD_LAYOUT)/2_floorplan.odb flow/pcl_field/pdn.tcl $(FIELD_FLOW) FORCE
	$(call update_key)

$(FIELD_LAYOUT)/3_pdn.odb: $(FIELD_LAYOUT)/3_pdn.key
	$(FIELD_ENV) $(call layout,flow/pcl_field/pdn.tcl,$(FIELD_LAYOUT)/3_pdn,power_grid)

$(FIELD_LAYOUT)/4_place.key: $(FIELD_LAYOUT)/3_pdn.odb flow/pcl_field/place.tcl $(FIELD_FLOW) FORCE
	$(call update_key)

$(FIELD_LAYOUT)/4_place.odb: $(FIELD_LAYOUT)/4_place.key
	$(FIELD_ENV) $(call layout,flow/pcl_field/place.tcl,$(FIELD_LAYOUT)/4_place,placement power_grid clocked timed)

$(FIELD_LAYOUT)/5_clock.key: $(FIELD_LAYOUT)/4_place.odb flow/pcl_field/clock.tcl $(FIELD_FLOW) FORCE
	$(call update_key)

$(FIELD_LAYOUT)/5_clock.odb: $(FIELD_LAYOUT)/5_clock.key
	$(FIELD_ENV) $(call layout,flow/pcl_field/clock.tcl,$(FIELD_LAYOUT)/5_clock,placement power_grid clocked timed)

$(FIELD_LAYOUT)/6_route.key: $(FIELD_LAYOUT)/5_clock.odb flow/pcl_field/route.tcl $(FIELD_FLOW) FORCE
	$(call update_key)

$(FIELD_LAYOUT)/6_route.odb: $(FIELD_LAYOUT)/6_route.key
	$(FIELD_ENV) $(call layout,flow/pcl_field/route.tcl,$(FIELD_LAYOUT)/6_route,placement power_grid routed)

$(FIELD_FINAL)/key: $(FIELD_LAYOUT)/6_route.odb flow/pcl_field/eco.tcl $(FIELD_FLOW) FORCE
	$(call update_key)

$(FIELD_FINAL)/pcl_field.def: $(FIELD_FINAL)/key
	@mkdir -p $(FIELD_FINAL)
	$(FIELD_ENV) $(call layout,flow/pcl_field/eco.tcl,$(FIELD_FINAL)/eco,placement power_grid routed)

# GDS of the final layout, streamed with the kit's cells. The fakeram
# macros have no layout in the kit and stay empty.
PYTHON_EXE ?= python3
FIELD_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach ram,fakeram7_256x32 fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(ram).lef)
FIELD_CELL_GDS = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FIELD_FINAL)/gds.key: $(FIELD_FINAL)/pcl_field.def flow/merge_gds.py scripts/check_gds.py FORCE
	$(call update_key)

$(FIELD_FINAL)/pcl_field.gds: $(FIELD_FINAL)/gds.key
	$(PYTHON_EXE) flow/merge_gds.py --def $(FIELD_FINAL)/pcl_field.def \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(FIELD_LEFS) --gds $(FIELD_CELL_GDS) \
		--allow-empty '^fakeram' --out $@ > $(FIELD_FINAL)/gds.log 2>&1 || { tail -20 $(FIELD_FINAL)/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/check_gds.py $@ --kit $(FIELD_CELL_GDS) --allow-empty '^fakeram' \
		>> $(FIELD_FINAL)/gds.log 2>&1 || { tail -1 $(FIELD_FINAL)/gds.log; exit 1; }
	@tail -2 $(FIELD_FINAL)/gds.log

# Hand-off views for the top: the abstract and one Liberty view a corner,
# each written in a session of its own
$(FIELD_VIEWS)/key: $(FIELD_FINAL)/pcl_field.def flow/pcl_field/views.tcl $(FIELD_FLOW) FORCE
	$(call update_key)

$(FIELD_VIEWS)/pcl_field.lef $(FIELD_VIEWS)/pcl_field_ss.lib $(FIELD_VIEWS)/pcl_field_tt.lib \
		$(FIELD_VIEWS)/pcl_field_ff.lib &: $(FIELD_VIEWS)/key
	for corner in SS TT FF; do \
		VIEW_CORNER=$$corner VIEWS_DIR=$(FIELD_VIEWS) $(FIELD_ENV) \
		$(call layout,flow/pcl_field/views.tcl,$(FIELD_VIEWS)/views_$$corner,) || exit 1; \
	done

# Layout picture for the documents
OPENROAD ?= openroad
$(FIELD_DIR)/picture.key: $(FIELD_FINAL)/pcl_field.def flow/pcl_field/picture.tcl FORCE
	$(call update_key)

$(FIELD_PICTURE): $(FIELD_DIR)/picture.key
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PICTURE_WIDTH=700 $(FIELD_ENV) \
		$(OPENROAD) -no_splash -exit flow/pcl_field/picture.tcl > $(FIELD_DIR)/picture.log 2>&1 \
		|| { tail -20 $(FIELD_DIR)/picture.log; exit 1; }

# Floorplan and scan targets on the placed partition
CHECK_DEF ?= $(FIELD_LAYOUT)/4_place.def

field-check: $(FIELD_LAYOUT)/4_place.odb
	$(FIELD_ENV) PLACED_DEF=$(CHECK_DEF) SCAN_REPORT=$(FIELD_LAYOUT)/scan_chains.txt \
	$(call layout_read,scripts/check_floorplan.tcl,$(FIELD_LAYOUT)/check_floorplan.log)
	@tail -1 $(FIELD_LAYOUT)/check_floorplan.log

ci-flow: field-place field-check

clean-field:
	rm -rf $(FIELD_DIR)

include flow/pcl_top/top.mk
include flow/pcl_top_eco1/eco1.mk
include flow/pcl_top_eco2/eco2.mk
include flow/grade.mk

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

SIGNOFF ?= signoff
CHECK_DIR = $(BUILD_DIR)/checks

.PHONY: lint field-equiv field-early top-early bench-check bench-check-field bench-check-top \
	field-paths field-paths-routed sram-views top-check ci

lint:
	scripts/lint_rules.sh $(BUILD_DIR)/lint

# SRAM timing views for sign-off, with the kit's placeholder power taken out
SRAM_VIEWS = $(foreach ram,fakeram7_256x32 fakeram_256x64 fakeram_256x128,$(BUILD_DIR)/sram_views/$(ram).lib)

sram-views: $(SRAM_VIEWS)

$(SRAM_VIEWS) &: scripts/sram_power_views.py
	mkdir -p $(BUILD_DIR)/sram_views
	python3 scripts/sram_power_views.py $(BUILD_DIR)/sram_views $(SRAM_LIBS)

# The last netlist of the CI flow against the RTL
field-equiv: field-place
	$(call prove_equal,designs/pcl_field.json,$(FIELD_LAYOUT)/4_place.v,$(FIELD_SYNTH)/stages,$(FIELD_DIR)/equiv)

# Level loop and result address at placement
field-paths: field-place
	$(FIELD_ENV) REPORT_STAGE=4_place REPORT_FILE=$(FIELD_LAYOUT)/4_place_level_paths.rpt \
	$(call layout_read,scripts/report_level_paths.tcl,$(FIELD_LAYOUT)/4_place_level_paths.log)
	@cat $(FIELD_LAYOUT)/4_place_level_paths.rpt

# The same on the routed partition, both corners, with each loop's hold
field-paths-routed:
	@test -f $(FIELD_FINAL)/pcl_field.odb -a -f $(FIELD_FINAL)/pcl_field.spef || { echo "level paths: no routed partition in $(FIELD_FINAL)"; exit 1; }
	$(FIELD_ENV) REPORT_DB=$(FIELD_FINAL)/pcl_field.odb REPORT_SPEF=$(FIELD_FINAL)/pcl_field.spef \
		REPORT_FILE=$(FIELD_FINAL)/level_paths.rpt \
	$(call layout_read,scripts/report_level_paths.tcl,$(FIELD_FINAL)/level_paths.log)
	@cat $(FIELD_FINAL)/level_paths.rpt

# Floorplan targets of the placed top
TOP_CHECK_DEF ?= $(TOP_LAYOUT)/4_place.def

top-check: $(TOP_LAYOUT)/4_place.odb
	$(TOP_ENV) PLACED_DEF=$(TOP_CHECK_DEF) \
	$(call layout_read,scripts/check_top_floorplan.tcl,$(TOP_LAYOUT)/check_top_floorplan.log)
	@tail -1 $(TOP_LAYOUT)/check_top_floorplan.log

field-early: field-place sram-views
	$(SIGNOFF) run signoff/pcl_field.toml --early $(FIELD_LAYOUT)/4_place.def --out $(CHECK_DIR)/field_early

top-early: top-synth sram-views
	$(SIGNOFF) run signoff/pcl_top.toml --early $(TOP_SYNTH)/pcl_top.v --out $(CHECK_DIR)/top_early

# Source checks of both levels, side by side; the partition is tested where
# it stands, in the top's bench
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench-check: bench-check-field bench-check-top

bench-check-field: sram-views
	$(SIGNOFF) run signoff/pcl_field.toml --only $(BENCH_CHECKS) --out $(CHECK_DIR)/field_bench

bench-check-top: sram-views
	$(SIGNOFF) run signoff/pcl_top.toml --only $(BENCH_CHECKS) --out $(CHECK_DIR)/top_bench

ci: lint cases-check bench-check bench-check-eco grade-bench-check node-check parity-check parity-check-faults \
	field-bench field-bench-four-state ci-flow field-equiv field-early top-early eco-early \
	eco2-early eco2-checks-selftest grade-early

include scripts/checks.mk
include tb/sim.mk
include tb/field.mk
include tb/parity_check.mk
include scripts/signoff.mk
include scripts/exceptions.mk
include scripts/handoff.mk
