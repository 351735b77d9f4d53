# Classifier top: synthesis with the partition as a black box, layout, GDS and picture

TOP_DIR ?= $(BUILD_DIR)/pcl_top
TOP_SYNTH = $(TOP_DIR)/synth
TOP_LAYOUT = $(TOP_DIR)/layout
TOP_FINAL = $(TOP_DIR)/final
TOP_SDC ?= constraints/pcl_top.sdc
TOP_PICTURE ?= doc/images/pcl_top_layout.png

# The partition's abstract and its timing models at the slow and fast corners
FIELD_LEF ?= $(FIELD_VIEWS)/pcl_field.lef
FIELD_LIB ?= $(FIELD_VIEWS)/pcl_field_ss.lib
FIELD_FAST_LIB ?= $(FIELD_VIEWS)/pcl_field_ff.lib

# The abstract as the top's layout reads it, blocked whole but for the
# reserved M6 bands
TOP_FIELD_LEF = $(TOP_DIR)/views/pcl_field.lef

TOP_FLOW = flow/common.tcl flow/scan.tcl flow/pcl_top/setup.tcl flow/pcl_top/scan_chains.tcl \
	flow/pcl_top/bump_sources.tcl flow/pcl_top/bumps.txt flow/pcl_top/balance.tcl $(TOP_SDC) $(TOP_FIELD_LEF) $(FIELD_LIB) $(FIELD_FAST_LIB)

# Pins: placed by the floorplan, or taken from an earlier release's routed
# top (TOP_PINS_FROM, a DEF)
TOP_PINS_FROM ?=

TOP_ENV = RESULTS_DIR=$(TOP_LAYOUT) FINAL_DIR=$(TOP_FINAL) DESIGN_NAME=pcl_top \
	SDC_FILE=$(TOP_SDC) SYNTH_NETLIST=$(TOP_SYNTH)/pcl_top.v FIELD_LEF=$(TOP_FIELD_LEF) FIELD_LIB=$(FIELD_LIB) \
	FIELD_FAST_LIB=$(FIELD_FAST_LIB) PINS_FROM=$(TOP_PINS_FROM)

.PHONY: top-synth top-floorplan top-pdn top-place top-clock top-route top-final top-sources

top-synth: $(TOP_SYNTH)/pcl_top.v
top-floorplan: $(TOP_LAYOUT)/2_floorplan.odb
top-pdn: $(TOP_LAYOUT)/3_pdn.odb
top-place: $(TOP_LAYOUT)/4_place.odb
top-clock: $(TOP_LAYOUT)/5_clock.odb
top-route: $(TOP_LAYOUT)/6_route.odb
top-final: $(TOP_FINAL)/pcl_top.def
top-sources: $(TOP_DIR)/power_sources.toml

$(TOP_FIELD_LEF): $(FIELD_LEF) flow/pcl_top/abstract.tcl
	tclsh flow/pcl_top/abstract.tcl $(FIELD_LEF) $@

$(TOP_SYNTH)/key: $(RTL_FILES) tools/synth.tcl $(TOP_SDC) FORCE
	$(call update_key,$(RTL_DIR))

$(TOP_SYNTH)/pcl_top.v: $(TOP_SYNTH)/key
	$(call synthesize,pcl_top,$(TOP_SDC),$(TOP_SYNTH),pcl_field)

$(TOP_LAYOUT)/2_floorplan.key: $(TOP_SYNTH)/pcl_top.v flow/pcl_top/floorplan.tcl $(TOP_FLOW) $(TOP_PINS_FROM) FORCE
	$(call update_key)

$(TOP_LAYOUT)/2_floorplan.odb: $(TOP_LAYOUT)/2_floorplan.key
	$(TOP_ENV) $(call layout,flow/pcl_top/floorplan.tcl,$(TOP_LAYOUT)/2_floorplan,)

$(TOP_LAYOUT)/3_pdn.key: $(TOP_LAYOUT)/2_floorplan.odb flow/pcl_top/pdn.tcl $(TOP_FLOW) FORCE
	$(call update_key)

$(TOP_LAYOUT)/3_pdn.odb: $(TOP_LAYOUT)/3_pdn.key
	$(TOP_ENV) $(call layout,flow/pcl_top/pdn.tcl,$(TOP_LAYOUT)/3_pdn,power_grid)

$(TOP_LAYOUT)/4_place.key: $(TOP_LAYOUT)/3_pdn.odb flow/pcl_top/place.tcl $(TOP_FLOW) FORCE
	$(call update_key)

$(TOP_LAYOUT)/4_place.odb: $(TOP_LAYOUT)/4_place.key
	$(TOP_ENV) $(call layout,flow/pcl_top/place.tcl,$(TOP_LAYOUT)/4_place,placement power_grid clocked timed)

$(TOP_LAYOUT)/5_clock.key: $(TOP_LAYOUT)/4_place.odb flow/pcl_top/clock.tcl $(TOP_FLOW) FORCE
	$(call update_key)

$(TOP_LAYOUT)/5_clock.odb: $(TOP_LAYOUT)/5_clock.key
	$(TOP_ENV) $(call layout,flow/pcl_top/clock.tcl,$(TOP_LAYOUT)/5_clock,placement power_grid clocked timed)

$(TOP_LAYOUT)/6_route.key: $(TOP_LAYOUT)/5_clock.odb flow/pcl_top/route.tcl $(TOP_FLOW) FORCE
	$(call update_key)

$(TOP_LAYOUT)/6_route.odb: $(TOP_LAYOUT)/6_route.key
	$(TOP_ENV) $(call layout,flow/pcl_top/route.tcl,$(TOP_LAYOUT)/6_route,placement power_grid routed)

$(TOP_FINAL)/key: $(TOP_LAYOUT)/6_route.odb flow/pcl_top/eco.tcl $(TOP_FLOW) FORCE
	$(call update_key)

$(TOP_FINAL)/pcl_top.def: $(TOP_FINAL)/key
	@mkdir -p $(TOP_FINAL)
	$(TOP_ENV) $(call layout,flow/pcl_top/eco.tcl,$(TOP_FINAL)/eco,placement power_grid routed)

# Sign-off's feed points, on the M9 straps under every supply bump
$(TOP_DIR)/power_sources.toml: $(TOP_LAYOUT)/3_pdn.odb flow/pcl_top/bump_sources.tcl flow/pcl_top/bumps.txt
	tclsh flow/pcl_top/bump_sources.tcl flow/pcl_top/bumps.txt $(TOP_LAYOUT)/3_pdn.def $@

# GDS of the final layout, with the kit's cells and the partition's own GDS.
# The script finds every LEF by its full path.
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(TOP_FIELD_LEF))

.PHONY: top-gds top-picture
top-gds: $(TOP_FINAL)/pcl_top.gds
top-picture: $(TOP_PICTURE)

$(TOP_FINAL)/gds.key: $(TOP_FINAL)/pcl_top.def $(FIELD_FINAL)/pcl_field.gds flow/merge_gds.py scripts/check_gds.py FORCE
	$(call update_key)

$(TOP_FINAL)/pcl_top.gds: $(TOP_FINAL)/gds.key
	$(PYTHON_EXE) flow/merge_gds.py --def $(TOP_FINAL)/pcl_top.def \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TOP_LEFS) --gds $(FIELD_CELL_GDS) $(FIELD_FINAL)/pcl_field.gds \
		--out $@ > $(TOP_FINAL)/gds.log 2>&1 || { tail -20 $(TOP_FINAL)/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/check_gds.py $@ --kit $(FIELD_CELL_GDS) --allow-empty '^fakeram' \
		>> $(TOP_FINAL)/gds.log 2>&1 || { tail -1 $(TOP_FINAL)/gds.log; exit 1; }
	@tail -2 $(TOP_FINAL)/gds.log

# Layout picture for the documents
$(TOP_DIR)/picture.key: $(TOP_FINAL)/pcl_top.def flow/pcl_top/picture.tcl FORCE
	$(call update_key)

$(TOP_PICTURE): $(TOP_DIR)/picture.key
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PICTURE_WIDTH=800 $(TOP_ENV) \
		$(OPENROAD) -no_splash -exit flow/pcl_top/picture.tcl > $(TOP_DIR)/picture.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/picture.log; exit 1; }

# Flat timing: both netlists, each partition copy with the partition's own
# parasitics, one corner and mode a session, the four side by side. The layout tool's read_spef
# -path finds no instance of a linked hierarchy, so OpenSTA runs it.
STA ?= sta
FLAT_DIR ?= $(TOP_DIR)/flat
# Hold that every flat run must keep, in ps
FLAT_HOLD_MARGIN ?= 0
FLAT_RUNS = func_SS func_FF shift_SS shift_FF
FLAT_TOP_NETLIST ?= $(TOP_FINAL)/pcl_top.v
FLAT_TOP_SPEF ?= $(TOP_FINAL)/pcl_top.spef
FLAT_SDC ?= $(TOP_SDC)
FLAT_FIELD_SPEF ?= $(FIELD_FINAL)/pcl_field.spef

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@for run in $(FLAT_RUNS); do \
		rm -f $(FLAT_DIR)/$$run.rpt; \
		( FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} FLAT_REPORT=$(FLAT_DIR)/$$run.rpt \
		TOP_NETLIST=$(FLAT_TOP_NETLIST) FIELD_NETLIST=$(FIELD_FINAL)/pcl_field.v \
		TOP_SPEF=$(FLAT_TOP_SPEF) FIELD_SPEF=$(FLAT_FIELD_SPEF) SDC_FILE=$(FLAT_SDC) \
		$(STA) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$$run.log 2>&1 \
		|| echo "flat timing: $$run failed, see $(FLAT_DIR)/$$run.log" ) & \
	done; wait
	@tclsh scripts/flat_timing.tcl summary -hold_margin $(FLAT_HOLD_MARGIN) $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).rpt) \
		> $(FLAT_DIR)/summary.txt; status=$$?; cat $(FLAT_DIR)/summary.txt; exit $$status

# Static drop of every partition copy: its own drop added to the top's at
# its supply pins, from both levels' sign-off runs
FIELD_IR_DIR ?= $(BUILD_DIR)/signoff/pcl_field/ir
TOP_IR_DIR ?= $(BUILD_DIR)/signoff/pcl_top/ir
IR_TOP_DEF ?= $(TOP_FINAL)/pcl_top.def
IR_OUT ?= $(TOP_DIR)/ir_instances

.PHONY: ir-instances
ir-instances:
	python3 scripts/ir_per_instance.py --field-ir $(FIELD_IR_DIR) --top-ir $(TOP_IR_DIR) \
		--top-def $(IR_TOP_DEF) --field-lef $(FIELD_LEF) --out $(IR_OUT)

# Static drop with one feed point a bump in place of the assumed pad: the
# level's own configuration with single-feed sources, power and drop only,
# and every partition copy added as above
SINGLE_FEED_DIR ?= $(TOP_DIR)/single_feed
SINGLE_FEED_CONFIG ?= signoff/pcl_top.toml
SINGLE_FEED_SOURCES ?= signoff/pcl_top.sources.toml
SINGLE_FEED_NAME = $(basename $(notdir $(SINGLE_FEED_CONFIG)))_single_feed
SINGLE_FEED_FIELD_REPORT ?= $(dir $(FIELD_IR_DIR))report.json

# A run of power and drop alone counts each partition copy at zero power,
# since only a whole partition run ties its power to the partition's GDS,
# so the copy states the partition's power from its own sign-off.
.PHONY: single-feed
single-feed:
	@mkdir -p $(SINGLE_FEED_DIR)
	tclsh flow/pcl_top/bump_sources.tcl -pad 0 flow/pcl_top/bumps.txt $(TOP_LAYOUT)/3_pdn.def $(SINGLE_FEED_DIR)/sources.toml
	grep -q '"$(SINGLE_FEED_SOURCES)"' $(SINGLE_FEED_CONFIG) || { echo "single feed: $(SINGLE_FEED_CONFIG) does not include $(SINGLE_FEED_SOURCES)"; exit 1; }
	power=$$(python3 scripts/field_power.py $(SINGLE_FEED_FIELD_REPORT)) || exit 1; \
	{ sed 's|"$(SINGLE_FEED_SOURCES)"|"$(SINGLE_FEED_DIR)/sources.toml"|' $(SINGLE_FEED_CONFIG); \
	  printf '\n[power]\nmacro_mw.pcl_field = %s\n' $$power; } > $(SINGLE_FEED_DIR)/$(SINGLE_FEED_NAME).toml
	$(SIGNOFF) run $(SINGLE_FEED_DIR)/$(SINGLE_FEED_NAME).toml --only power,ir --out $(SINGLE_FEED_DIR)/signoff
	$(MAKE) ir-instances TOP_IR_DIR=$(SINGLE_FEED_DIR)/signoff/ir IR_OUT=$(SINGLE_FEED_DIR)/ir_instances

# Worst routed path of each class of the top
.PHONY: top-paths
top-paths:
	@test -f $(TOP_FINAL)/pcl_top.odb -a -f $(TOP_FINAL)/pcl_top.spef || { echo "top paths: no routed top in $(TOP_FINAL)"; exit 1; }
	$(TOP_ENV) REPORT_DB=$(TOP_FINAL)/pcl_top.odb REPORT_SPEF=$(TOP_FINAL)/pcl_top.spef \
		REPORT_FILE=$(TOP_FINAL)/top_paths.rpt \
	$(call layout_read,scripts/report_top_paths.tcl,$(TOP_FINAL)/top_paths.log)
	@cat $(TOP_FINAL)/top_paths.rpt
