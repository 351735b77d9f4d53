# Classifier top: synthesis with the partition as a black box, floorplan, grid, placement

TOP_DIR = $(BUILD_DIR)/pcl_top
TOP_SYNTH = $(TOP_DIR)/synth
TOP_LAYOUT = $(TOP_DIR)/layout
TOP_FINAL = $(TOP_DIR)/final
TOP_SDC = constraints/pcl_top.sdc

# The partition's abstract and its slow-corner timing model
FIELD_LEF ?= $(BUILD_DIR)/pcl_field/views/pcl_field.lef
FIELD_LIB ?= $(BUILD_DIR)/pcl_field/views/pcl_field_ss.lib

TOP_FLOW = flow/common.tcl flow/scan.tcl flow/pcl_top/setup.tcl flow/pcl_top/scan_chains.tcl \
	flow/pcl_top/bump_sources.tcl flow/pcl_top/bumps.txt $(TOP_SDC) $(FIELD_LEF) $(FIELD_LIB)

TOP_ENV = RESULTS_DIR=$(TOP_LAYOUT) FINAL_DIR=$(TOP_FINAL) DESIGN_NAME=pcl_top \
	SDC_FILE=$(TOP_SDC) SYNTH_NETLIST=$(TOP_SYNTH)/pcl_top.v FIELD_LEF=$(FIELD_LEF) FIELD_LIB=$(FIELD_LIB)

.PHONY: top-synth top-floorplan top-pdn top-place top-clock top-route top-final top-sources

top-synth: $(TOP_SYNTH)/pcl_top.v
top-floorplan: $(TOP_LAYOUT)/2_floorplan.odb
top-pdn: $(TOP_LAYOUT)/3_pdn.odb
top-place: $(TOP_LAYOUT)/4_place.odb
top-clock: $(TOP_LAYOUT)/5_clock.odb
top-route: $(TOP_LAYOUT)/6_route.odb
top-final: $(TOP_FINAL)/pcl_top.def
top-sources: $(TOP_DIR)/power_sources.toml

$(TOP_SYNTH)/key: $(RTL_FILES) tools/synth.tcl $(TOP_SDC) FORCE
	$(call update_key,$(RTL_DIR))

$(TOP_SYNTH)/pcl_top.v: $(TOP_SYNTH)/key
	$(call synthesize,pcl_top,$(TOP_SDC),$(TOP_SYNTH),pcl_field)

$(TOP_LAYOUT)/2_floorplan.key: $(TOP_SYNTH)/pcl_top.v flow/pcl_top/floorplan.tcl $(TOP_FLOW) FORCE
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
