# ECO 2 (release 1.2): a metal-only grid ECO on release 1.1's routed top
#
# Steps, each on the last one's result: the grid (grid.tcl: the whole supply
# grid drawn again with release 2.0's kind of M8 and M9 and the drops of
# drop_sites.txt, on release 1.1's routed database), the reroute of the data
# nets that the drops meet (reroute.tcl, a scratch session in which every
# other net is special wiring), the splice of their wiring into the grid's
# DEF (splice.py) and the final read, timing and write (final.tcl).

ECO2_DIR = $(BUILD_DIR)/pcl_top_eco2
ECO2_GRID = $(ECO2_DIR)/grid
ECO2_REROUTE = $(ECO2_DIR)/reroute
ECO2_SPLICE = $(ECO2_DIR)/splice
ECO2_FINAL = $(ECO2_DIR)/final
ECO2_SITES = flow/pcl_top_eco2/drop_sites.txt
ECO2_SOURCES = signoff/pcl_top_eco2.sources.toml

# Release 1.1's drop map with one feed point a bump, from which the drop
# sites come: cells above this drop, in percent of the supply, get a drop
ECO2_SITE_THRESHOLD = 1.6
ECO2_SUPPLY_VOLTS = 0.7

ECO2_ENV = RESULTS_DIR=$(ECO2_DIR)/layout FINAL_DIR=$(ECO2_FINAL) DESIGN_NAME=pcl_top SDC_FILE=$(ECO_SDC) \
	FIELD_LEF=$(TOP_FIELD_LEF) FIELD_LIB=$(FIELD_LIB) FIELD_FAST_LIB=$(FIELD_FAST_LIB) \
	START_DB=$(ECO_FINAL)/pcl_top.odb DROP_SITES=$(ECO2_SITES) ECO2_GRID_DIR=$(ECO2_GRID) \
	ECO2_GRID_DEF=$(ECO2_GRID)/grid.def ECO2_MET_NETS=$(ECO2_GRID)/met_nets.txt ECO2_REROUTE_DIR=$(ECO2_REROUTE) \
	ECO2_SPLICED_DEF=$(ECO2_SPLICE)/pcl_top.def ECO2_ROUTED_NETS=$(ECO2_REROUTE)/routed_nets.txt
ECO2_FLOW = flow/pcl_top_eco2/setup.tcl flow/pcl_top_eco2/grid_procs.tcl $(filter-out $(TOP_SDC),$(TOP_FLOW)) $(ECO_SDC)

.PHONY: eco2-grid eco2-reroute eco2-final eco2-gds eco2-sources

eco2-grid: $(ECO2_GRID)/grid.def
eco2-reroute: $(ECO2_REROUTE)/reroute.def
eco2-final: $(ECO2_FINAL)/pcl_top.def
eco2-gds: $(ECO2_FINAL)/pcl_top.gds
eco2-sources: $(ECO2_DIR)/power_sources.toml

$(ECO2_GRID)/key: $(ECO_FINAL)/pcl_top.odb $(ECO2_SITES) flow/pcl_top_eco2/grid.tcl $(ECO2_FLOW) FORCE
	$(call update_key)

$(ECO2_GRID)/grid.def: $(ECO2_GRID)/key
	@mkdir -p $(ECO2_DIR)/layout
	$(ECO2_ENV) $(call layout,flow/pcl_top_eco2/grid.tcl,$(ECO2_GRID)/grid,power_grid)
	@tail -1 $(ECO2_GRID)/grid.txt

$(ECO2_REROUTE)/key: $(ECO2_GRID)/grid.def flow/pcl_top_eco2/reroute.tcl $(ECO2_FLOW) FORCE
	$(call update_key)

$(ECO2_REROUTE)/reroute.def: $(ECO2_REROUTE)/key
	@mkdir -p $(ECO2_REROUTE)
	$(ECO2_ENV) $(call layout,flow/pcl_top_eco2/reroute.tcl,$(ECO2_REROUTE)/reroute,)

$(ECO2_SPLICE)/pcl_top.def: $(ECO2_REROUTE)/reroute.def flow/pcl_top_eco2/splice.py
	@mkdir -p $(ECO2_SPLICE)
	python3 flow/pcl_top_eco2/splice.py --base $(ECO2_GRID)/grid.def --routed $(ECO2_REROUTE)/reroute.def \
		--nets $(ECO2_REROUTE)/routed_nets.txt --out $@ --report $(ECO2_SPLICE)/splice.txt

$(ECO2_FINAL)/key: $(ECO2_SPLICE)/pcl_top.def flow/pcl_top_eco2/final.tcl $(ECO2_FLOW) FORCE
	$(call update_key)

$(ECO2_FINAL)/pcl_top.def: $(ECO2_FINAL)/key
	@mkdir -p $(ECO2_FINAL)
	$(ECO2_ENV) $(call layout,flow/pcl_top_eco2/final.tcl,$(ECO2_FINAL)/final,placement power_grid routed)
	cp $(ECO_FINAL)/scan_chains.txt $(ECO2_FINAL)/scan_chains.txt

# GDS with release 1.0's partition GDS, as for release 1.1
$(ECO2_FINAL)/gds.key: $(ECO2_FINAL)/pcl_top.def $(FIELD_FINAL)/pcl_field.gds flow/merge_gds.py scripts/check_gds.py FORCE
	$(call update_key)

$(ECO2_FINAL)/pcl_top.gds: $(ECO2_FINAL)/gds.key
	$(PYTHON_EXE) flow/merge_gds.py --def $(ECO2_FINAL)/pcl_top.def \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TOP_LEFS) --gds $(FIELD_CELL_GDS) $(FIELD_FINAL)/pcl_field.gds \
		--out $@ > $(ECO2_FINAL)/gds.log 2>&1 || { tail -20 $(ECO2_FINAL)/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/check_gds.py $@ --kit $(FIELD_CELL_GDS) --allow-empty '^fakeram' \
		>> $(ECO2_FINAL)/gds.log 2>&1 || { tail -1 $(ECO2_FINAL)/gds.log; exit 1; }
	@tail -2 $(ECO2_FINAL)/gds.log

# Sign-off's sources: one feed point a bump, on the ECO's own M9 straps.
# signoff/pcl_top_eco2.sources.toml is this file, committed, and sign-off
# checks that it equals the one built ([[rebuilt]]).
$(ECO2_DIR)/power_sources.toml: $(ECO2_FINAL)/pcl_top.def flow/pcl_top/bump_sources.tcl flow/pcl_top/bumps.txt
	tclsh flow/pcl_top/bump_sources.tcl -pad 0 flow/pcl_top/bumps.txt $(ECO2_FINAL)/pcl_top.def $@

# ---------------------------------------------------------------------------
# Sign-off and own checks
# ---------------------------------------------------------------------------

ECO2_SIGNOFF_OUT = $(BUILD_DIR)/signoff/pcl_top_eco2
ECO2_CHECKS = $(ECO2_DIR)/checks

# The ECO's own hold margin at FF, in ps, in both modes, at the top (the
# stage and the goals of signoff/pcl_top_eco2.toml) and in flat timing
ECO2_HOLD_MARGIN = 2.0

.PHONY: eco2-signoff eco2-own-checks eco2-top-scan eco2-xcheck-netlist eco2-flat-timing eco2-ir-instances \
	eco2-exception-endpoints eco2-clock-wiring eco2-netlist eco2-supply eco2-early

eco2-signoff: eco2-gds eco2-sources sram-views top-sources field-views
	$(SIGNOFF) run signoff/pcl_top_eco2.toml --out $(ECO2_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

ECO2_OWN_CHECKS = eco2-clock-wiring eco2-netlist eco2-top-scan eco2-xcheck-netlist eco2-flat-timing \
	eco2-ir-instances eco2-exception-endpoints eco2-supply

eco2-own-checks: $(ECO2_OWN_CHECKS)

# Every clock net's wiring equals release 1.1's, and the nets whose wiring
# changed are exactly those that the splice routed again
eco2-clock-wiring: $(ECO2_FINAL)/pcl_top.def
	python3 scripts/compare_wiring.py --before $(ECO_FINAL)/pcl_top.def --after $(ECO2_FINAL)/pcl_top.def \
		--expect $(ECO2_REROUTE)/routed_nets.txt --report $(ECO2_DIR)/wiring.txt

# The netlist equals release 1.1's, cell by cell and pin by pin
eco2-netlist: $(ECO2_FINAL)/pcl_top.def
	python3 scripts/compare_netlists.py $(ECO_FINAL)/pcl_top.v $(ECO2_FINAL)/pcl_top.v

eco2-top-scan: $(ECO2_FINAL)/pcl_top.def
	$(MAKE) top-scan CHECKS_SCAN_DIR=$(ECO2_DIR)/checks_scan \
		SCAN_TOP_NETLIST=$(ECO2_FINAL)/pcl_top.v SCAN_TOP_REPORT=$(ECO2_FINAL)/scan_chains.txt

eco2-xcheck-netlist: eco-sources $(ECO2_FINAL)/pcl_top.def
	$(MAKE) xcheck-netlist CHECKS_SCAN_DIR=$(ECO2_DIR)/checks_scan RTL_DIR=$(ECO_SRC)/rtl \
		XCHECK_BENCH=$(ECO_SRC)/tb/pcl_xcheck_tb.sv XCHECK_TOP_NETLIST=$(ECO2_FINAL)/pcl_top.v

eco2-flat-timing: $(ECO2_FINAL)/pcl_top.def
	$(MAKE) flat-timing FLAT_DIR=$(ECO2_DIR)/flat FLAT_TOP_NETLIST=$(ECO2_FINAL)/pcl_top.v \
		FLAT_TOP_SPEF=$(ECO2_FINAL)/pcl_top.spef FLAT_SDC=$(ECO_SDC) FLAT_HOLD_MARGIN=$(ECO2_HOLD_MARGIN)

eco2-exception-endpoints: $(ECO2_FINAL)/pcl_top.def
	$(MAKE) exception-endpoints EXCEPTION_DIR=$(ECO2_DIR)/exceptions EXCEPTION_TOP_NETLIST=$(ECO2_FINAL)/pcl_top.v \
		EXCEPTION_TOP_SPEF=$(ECO2_FINAL)/pcl_top.spef EXCEPTION_TOP_SDC=$(ECO_SDC)

# Every partition copy, both levels added, from sign-off's drop with one
# feed point a bump
eco2-ir-instances: $(ECO2_FINAL)/pcl_top.def
	@test $(ECO2_SIGNOFF_OUT)/report.json -nt $(ECO2_FINAL)/pcl_top.def \
		|| { echo "eco2 ir instances: no sign-off of the final top newer than its DEF in $(ECO2_SIGNOFF_OUT)"; exit 1; }
	$(MAKE) ir-instances TOP_IR_DIR=$(ECO2_SIGNOFF_OUT)/ir IR_TOP_DEF=$(ECO2_FINAL)/pcl_top.def \
		IR_OUT=$(ECO2_DIR)/ir_instances

# Sign-off's power and drop check in the cases that ECO 2's own sign-off
# does not judge, each from a scratch copy of a configuration with other
# sources and the partition's power of its own sign-off (a run of power and
# drop alone counts a partition copy at zero), side by side: the final top
# at the assumed 16 um pad, the grid step's layout, before the reroute, in
# both feed cases, and release 1.1's top with one feed point a bump, whose
# drop map gives the drop sites. The first three fail above the top's limit
# of 1.8%. The pad case also gives every copy's drop at peak and 1.25 times
# peak.
ECO2_FIELD_REPORT = $(SIGNOFF_DIR)/pcl_field/report.json
ECO2_MAP = $(ECO2_DIR)/drop_map

.PHONY: eco2-drop-pad eco2-drop-grid_single eco2-drop-grid_pad eco2-drop-map

eco2-supply: $(ECO2_FINAL)/pcl_top.def $(ECO2_GRID)/grid.def eco-gds
	status=0; \
	$(MAKE) -j 4 -k eco2-drop-pad eco2-drop-grid_single eco2-drop-grid_pad eco2-drop-map || status=1; \
	for case in pad grid_single grid_pad; do \
		echo "eco2 drop, $$case:"; grep -h 'drop/\|SIGNOFF' $(ECO2_CHECKS)/$$case/signoff.log; \
	done; \
	echo "eco2 drop map, release 1.1 with one feed point a bump:"; grep -h 'drop/\|SIGNOFF' $(ECO2_MAP)/signoff.log; \
	exit $$status
	$(MAKE) ir-instances TOP_IR_DIR=$(ECO2_CHECKS)/pad/signoff/ir IR_TOP_DEF=$(ECO2_FINAL)/pcl_top.def \
		IR_OUT=$(ECO2_DIR)/ir_instances_pad
	python3 flow/pcl_top_eco2/drop_sites.py --ir $(ECO2_MAP)/signoff/ir --supply $(ECO2_SUPPLY_VOLTS) \
		--threshold $(ECO2_SITE_THRESHOLD) --source "release 1.1's top with one feed point a bump" \
		--out $(ECO2_MAP)/drop_sites.txt
	diff $(ECO2_SITES) $(ECO2_MAP)/drop_sites.txt \
		&& echo "eco2 drop map: the committed drop sites equal those made from release 1.1's drop map" \
		|| { echo "eco2 drop map: $(ECO2_SITES) differs from the sites made again"; exit 1; }

# One case: the layout, its sources' pad and the configuration it copies
eco2-drop-pad eco2-drop-grid_single eco2-drop-grid_pad: case = $(patsubst eco2-drop-%,%,$@)
eco2-drop-pad: ECO2_CASE_DEF = $(ECO2_FINAL)/pcl_top.def
eco2-drop-pad: ECO2_CASE_PAD = 16
eco2-drop-grid_single: ECO2_CASE_DEF = $(ECO2_GRID)/grid.def
eco2-drop-grid_single: ECO2_CASE_PAD = 0
eco2-drop-grid_pad: ECO2_CASE_DEF = $(ECO2_GRID)/grid.def
eco2-drop-grid_pad: ECO2_CASE_PAD = 16

eco2-drop-pad eco2-drop-grid_single eco2-drop-grid_pad:
	rm -rf $(ECO2_CHECKS)/$(case) && mkdir -p $(ECO2_CHECKS)/$(case)
	tclsh flow/pcl_top/bump_sources.tcl -pad $(ECO2_CASE_PAD) flow/pcl_top/bumps.txt $(ECO2_CASE_DEF) \
		$(ECO2_CHECKS)/$(case)/sources.toml
	power=$$(python3 scripts/field_power.py $(ECO2_FIELD_REPORT)) || exit 1; \
	{ sed -e 's|"$(ECO2_SOURCES)"|"$(ECO2_CHECKS)/$(case)/sources.toml"|' -e 's|^def = .*|def = "$(ECO2_CASE_DEF)"|' \
		signoff/pcl_top_eco2.toml; printf '\n[power]\nmacro_mw.pcl_field = %s\n' $$power; } \
		> $(ECO2_CHECKS)/$(case)/pcl_top_eco2_$(case).toml
	grep -q '^def = "$(ECO2_CASE_DEF)"' $(ECO2_CHECKS)/$(case)/pcl_top_eco2_$(case).toml \
		&& grep -q '"$(ECO2_CHECKS)/$(case)/sources.toml"' $(ECO2_CHECKS)/$(case)/pcl_top_eco2_$(case).toml \
		|| { echo "eco2 drop: the scratch configuration of $(case) does not name its layout and sources"; exit 1; }
	$(SIGNOFF) run $(ECO2_CHECKS)/$(case)/pcl_top_eco2_$(case).toml --only power,ir -v --out $(ECO2_CHECKS)/$(case)/signoff \
		> $(ECO2_CHECKS)/$(case)/signoff.log 2>&1

# The drop sites come from release 1.1's drop map with one feed point a
# bump, made again here and compared with the committed ones. Release 1.1
# misses 1.8% in that case, so sign-off's verdict is FAIL (exit 1); the map
# is read only if the check ran to a verdict.
eco2-drop-map:
	rm -rf $(ECO2_MAP) && mkdir -p $(ECO2_MAP)
	tclsh flow/pcl_top/bump_sources.tcl -pad 0 flow/pcl_top/bumps.txt $(ECO_FINAL)/pcl_top.def $(ECO2_MAP)/sources.toml
	power=$$(python3 scripts/field_power.py $(ECO2_FIELD_REPORT)) || exit 1; \
	{ sed 's|"signoff/pcl_top.sources.toml"|"$(ECO2_MAP)/sources.toml"|' signoff/pcl_top_eco1.toml; \
	  printf '\n[power]\nmacro_mw.pcl_field = %s\n' $$power; } > $(ECO2_MAP)/pcl_top_eco1_single_feed.toml
	grep -q '"$(ECO2_MAP)/sources.toml"' $(ECO2_MAP)/pcl_top_eco1_single_feed.toml \
		|| { echo "eco2 drop map: the scratch configuration does not name its sources"; exit 1; }
	$(SIGNOFF) run $(ECO2_MAP)/pcl_top_eco1_single_feed.toml --only power,ir --out $(ECO2_MAP)/signoff \
		> $(ECO2_MAP)/signoff.log 2>&1; \
	test $$? -le 1 || { echo "eco2 drop map: sign-off did not run to a verdict"; exit 1; }
	test -s $(ECO2_MAP)/signoff/ir/VDD.voltage.csv -a -s $(ECO2_MAP)/signoff/ir/VSS.voltage.csv \
		|| { echo "eco2 drop map: no drop map in $(ECO2_MAP)/signoff/ir"; exit 1; }

# Landing check of the configuration: early sign-off of release 1.1's
# synthesized netlist under ECO 2's configuration
eco2-early: eco-synth sram-views
	$(SIGNOFF) run signoff/pcl_top_eco2.toml --early $(ECO_SYNTH)/pcl_top.v --out $(CHECK_DIR)/eco2_early

# ---------------------------------------------------------------------------
# Hand-off of release 1.2: the ECO'd top's views with release 1.0's
# partition, written as for release 1.1 into a folder of its own. The
# partition's views equal release 1.0's file by file, the top's netlist
# equals release 1.1's and so do the signal pins of its LEF.
# ---------------------------------------------------------------------------

ECO2_HANDOFF_DIR = $(BUILD_DIR)/handoff_1.2
ECO2_HANDOFF_ARGS = HANDOFF_DIR=$(ECO2_HANDOFF_DIR) HANDOFF_WORK=$(BUILD_DIR)/handoff_work_1.2 \
	TOP_FINAL=$(ECO2_FINAL) TOP_SDC=$(ECO_SDC) HANDOFF_IR_DIR=$(ECO2_DIR)/ir_instances \
	HANDOFF_BUMPS="flow/pcl_top/bumps.txt $(ECO2_SOURCES) $(ECO2_CHECKS)/pad/sources.toml"

.PHONY: eco2-handoff eco2-handoff-check
ECO2_HANDOFF_TOP = $(ECO2_HANDOFF_DIR)/pcl_top

eco2-handoff:
	$(MAKE) handoff-release $(ECO2_HANDOFF_ARGS)
	mkdir -p $(ECO2_HANDOFF_TOP)/supply/ir_pad
	cp -r $(ECO2_DIR)/ir_instances_pad/. $(ECO2_HANDOFF_TOP)/supply/ir_pad/
	mv $(ECO2_HANDOFF_TOP)/supply/sources.toml $(ECO2_HANDOFF_TOP)/supply/pcl_top_pad16.sources.toml
	python3 scripts/changed_layers.py --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		--before $(ECO_FINAL)/pcl_top.def --after $(ECO2_FINAL)/pcl_top.def > $(ECO2_HANDOFF_TOP)/changed_layers.txt
	cp $(ECO2_REROUTE)/routed_nets.txt $(ECO2_HANDOFF_TOP)/rerouted_nets.txt
	printf '%s\n' "$$ECO2_GRID_NOTE" >> $(ECO2_HANDOFF_TOP)/supply/grid.txt
	sed -i '/^Supply$$/,$$d' $(ECO2_HANDOFF_TOP)/README.txt
	printf '%s\n' "$$ECO2_HANDOFF_NOTE" >> $(ECO2_HANDOFF_TOP)/README.txt

eco2-handoff-check:
	$(MAKE) handoff-release-check $(ECO2_HANDOFF_ARGS)
	@test -d $(HANDOFF_DIR)/pcl_field || { echo "eco2 handoff: no release 1.0 hand-off in $(HANDOFF_DIR) to compare with"; exit 1; }
	@diff -r -q $(HANDOFF_DIR)/pcl_field $(ECO2_HANDOFF_DIR)/pcl_field \
		&& echo "eco2 handoff: pcl_field views equal to release 1.0's, file by file" \
		|| { echo "eco2 handoff: pcl_field views differ from release 1.0's"; exit 1; }
	@test -f $(ECO_HANDOFF_DIR)/pcl_top/pcl_top.lef || { echo "eco2 handoff: no release 1.1 hand-off in $(ECO_HANDOFF_DIR) to compare with"; exit 1; }
	$(PYTHON_EXE) scripts/check_views.py pins $(ECO2_HANDOFF_DIR)/pcl_top/pcl_top.lef $(ECO_HANDOFF_DIR)/pcl_top/pcl_top.lef
	python3 scripts/compare_netlists.py $(ECO_HANDOFF_DIR)/pcl_top/pcl_top.v $(ECO2_HANDOFF_DIR)/pcl_top/pcl_top.v
	@for file in supply/ir_pad/drop_summary.csv supply/pcl_top_pad16.sources.toml supply/pcl_top_eco2.sources.toml \
		supply/grid.txt changed_layers.txt rerouted_nets.txt; do \
		test -s $(ECO2_HANDOFF_TOP)/$$file || { echo "eco2 handoff: missing $$file"; exit 1; }; done
	@grep -q '^Feed points of release 1.2' $(ECO2_HANDOFF_TOP)/supply/grid.txt \
		&& grep -q '^Release 1.2' $(ECO2_HANDOFF_TOP)/README.txt && grep -q '^M9 ' $(ECO2_HANDOFF_TOP)/changed_layers.txt \
		|| { echo "eco2 handoff: the feed case, the release note or the layer list is missing"; exit 1; }
	@echo "eco2 handoff: both feed cases' sources and drop maps, the feed case, the changed layers and nets are in the hand-off"

define ECO2_HANDOFF_NOTE
Supply
------

Supply enters only at the package bumps, on the M9 straps under them.
Release 1.2 is signed off with one feed point a bump, the case that does
not rest on the bump pad, which the package has not given yet.

| File                              | Contents                                  |
|-----------------------------------|-------------------------------------------|
| supply/grid.txt                   | every bump with its net and place, the    |
|                                   | top's straps on M3 to M9 and the          |
|                                   | partition's grid on M5 and M6             |
| supply/bumps.txt                  | bump array: pitch, first bump, net of     |
|                                   | each column, landing layer and pad        |
| supply/pcl_top_eco2.sources.toml  | one feed point a bump, on the M9 strap    |
|                                   | of its net at the bump's centre, as       |
|                                   | sign-off reads them                       |
| supply/pcl_top_pad16.sources.toml | feed points spread over an assumed 16 um  |
|                                   | pad                                       |
| supply/ir/                        | static drop of each partition copy, the   |
|                                   | top's and its own added, one feed point a |
|                                   | bump                                      |
| supply/ir_pad/                    | the same at the 16 um pad                 |

Release 1.2
-----------

This top is release 1.1's with a new supply grid, made in metal and vias
only. Every cell, its place and the netlist are release 1.1's, and so are
the signal pins and the clock wiring. The M8 and M9 straps are wider and
more (2.0 um M8 at a 6.0 um pair pitch, eleven 1.9 um M9 straps a bump
column), M7 drops with via stacks tie M8 to the rails in the spine's west
end, and the data nets that a drop met or came near were routed again
(rerouted_nets.txt). changed_layers.txt counts the shapes that differ from
release 1.1 on each layer. The rerouted nets' new pin vias touch M1 and V1,
so every metal and via mask from M1 to M9 changes and the base layers stay.
endef
export ECO2_HANDOFF_NOTE

define ECO2_GRID_NOTE

Feed points of release 1.2
  Sign-off feeds each bump at one point, on the M9 strap of its net at the
  bump's centre (pcl_top_eco2.sources.toml). The pad above is the assumed
  one, judged as an own check (pcl_top_pad16.sources.toml).
endef
export ECO2_GRID_NOTE

# Worst hold at FF and setup at SS of each port group and of key_parity,
# in both modes, on release 1.1's top and on release 1.2's
.PHONY: eco2-port-paths
eco2-port-paths: $(ECO2_FINAL)/pcl_top.def
	@mkdir -p $(ECO2_DIR)/port_paths
	for release in 1.1 1.2; do \
		dir=$$( [ $$release = 1.1 ] && echo $(ECO_FINAL) || echo $(ECO2_FINAL) ); \
		for mode in func shift; do \
			REPORT_DB=$$dir/pcl_top.odb REPORT_SPEF=$$dir/pcl_top.spef REPORT_MODE=$$mode \
			REPORT_FILE=$(ECO2_DIR)/port_paths/$${release}_$$mode.rpt $(ECO2_ENV) \
			$(call layout_read,scripts/report_port_holds.tcl,$(ECO2_DIR)/port_paths/$${release}_$$mode.log) || exit 1; \
		done; \
	done
	python3 scripts/port_path_table.py $(ECO2_DIR)/port_paths/1.1_func.rpt $(ECO2_DIR)/port_paths/1.1_shift.rpt \
		--after $(ECO2_DIR)/port_paths/1.2_func.rpt $(ECO2_DIR)/port_paths/1.2_shift.rpt > $(ECO2_DIR)/port_paths/table.txt
	@cat $(ECO2_DIR)/port_paths/table.txt

# Layout pictures for the documents: the whole top as for the release, and
# the spine's west end in release 1.1 and in release 1.2, with the drops and
# the nets routed again
.PHONY: eco2-picture
eco2-picture: doc/images/pcl_top_eco2_layout.png

$(ECO2_DIR)/picture.key: $(ECO2_FINAL)/pcl_top.def flow/pcl_top/picture.tcl flow/pcl_top_eco2/picture.tcl FORCE
	$(call update_key)

doc/images/pcl_top_eco2_layout.png: $(ECO2_DIR)/picture.key
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PICTURE_WIDTH=800 $(ECO2_ENV) \
		$(OPENROAD) -no_splash -exit flow/pcl_top/picture.tcl > $(ECO2_DIR)/picture.log 2>&1 \
		|| { tail -20 $(ECO2_DIR)/picture.log; exit 1; }
	for release in 1.1 1.2; do \
		def=$$( [ $$release = 1.1 ] && echo $(ECO_FINAL)/pcl_top.def || echo $(ECO2_FINAL)/pcl_top.def ); \
		nets=$$( [ $$release = 1.1 ] && echo "" || echo $(ECO2_REROUTE)/routed_nets.txt ); \
		QT_QPA_PLATFORM=offscreen PICTURE=doc/images/pcl_top_eco2_west_$$release.png PICTURE_DEF=$$def PICTURE_NETS=$$nets \
		$(ECO2_ENV) $(OPENROAD) -gui -no_splash -exit flow/pcl_top_eco2/picture.tcl > $(ECO2_DIR)/picture_west_$$release.log 2>&1 \
		|| { tail -20 $(ECO2_DIR)/picture_west_$$release.log; exit 1; }; \
		test -s doc/images/pcl_top_eco2_west_$$release.png || { echo "no picture of the west end of release $$release"; exit 1; }; \
	done

# The comparison scripts of release 1.2 on small inputs of their own, good
# and bad, for CI, which builds no layout
.PHONY: eco2-checks-selftest
eco2-checks-selftest:
	python3 scripts/eco2_checks_selftest.py

# The drop map of the worst partition copy at 1.25 times peak, one feed
# point a bump, from make eco2-ir-instances
.PHONY: eco2-ir-picture
eco2-ir-picture:
	@worst=$$(awk -F, '$$9 ~ /worst/ {print $$1}' $(ECO2_DIR)/ir_instances/drop_summary.csv | tr '[' _ | tr -d ']' | tr . _); \
	test -n "$$worst" || { echo "eco2 ir picture: no worst copy in $(ECO2_DIR)/ir_instances/drop_summary.csv"; exit 1; }; \
	cp $(ECO2_DIR)/ir_instances/$$worst.peak125.png doc/images/pcl_top_eco2_ir_worst_copy.png; \
	echo "eco2 ir picture: $$worst"
