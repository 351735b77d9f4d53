# Views for chip integration, one folder a level, from the build that make signoff leaves

HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_WORK = $(BUILD_DIR)/handoff_work
HANDOFF_FIELD = $(HANDOFF_DIR)/pcl_field
HANDOFF_TOP = $(HANDOFF_DIR)/pcl_top
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift

# Supply views from the grid and drop work: the bump array with the feed
# points on the M9 straps, and a folder with the drop map of every
# partition copy
HANDOFF_BUMPS ?= flow/pcl_top/bumps.txt signoff/pcl_top.sources.toml
HANDOFF_IR_DIR ?= $(TOP_DIR)/ir_instances

# The functional clock of the release, for the constraints' table
HANDOFF_CLK_PERIOD ?= 943 ps

# Built views and what each was made from. A view older than its source is
# stale, and the hand-off stops.
HANDOFF_SOURCES = \
	$(FIELD_FINAL)/pcl_field.gds:$(FIELD_FINAL)/pcl_field.odb \
	$(FIELD_VIEWS)/pcl_field.lef:$(FIELD_FINAL)/pcl_field.odb \
	$(TOP_FIELD_LEF):$(FIELD_VIEWS)/pcl_field.lef \
	$(foreach corner,ss tt ff,$(FIELD_VIEWS)/pcl_field_$(corner).lib:$(FIELD_FINAL)/pcl_field.odb) \
	$(TOP_FINAL)/pcl_top.gds:$(TOP_FINAL)/pcl_top.odb

# Each session reads a copy of the final database taken at the start, so
# that a layout rebuilt meanwhile can't mix two builds in one hand-off.
HANDOFF_FIELD_ENV = $(FIELD_ENV) RESULTS_DIR=$(HANDOFF_WORK)/pcl_field FINAL_DIR=$(HANDOFF_WORK)/pcl_field/final \
	HANDOFF_LEVEL_DIR=$(HANDOFF_FIELD)
HANDOFF_TOP_ENV = $(TOP_ENV) RESULTS_DIR=$(HANDOFF_WORK)/pcl_top FINAL_DIR=$(HANDOFF_WORK)/pcl_top/final \
	HANDOFF_LEVEL_DIR=$(HANDOFF_TOP)

define HANDOFF_README_CONSTRAINTS
Constraints
-----------

Each SDC sets its mode, states the release's clock periods and holds the
rest of the project's constraints, so it reads without our flow and the
same in any shell. Times are in ps and loads in fF. The clocks are
propagated, and the port delays are referred to the clock pin of the
register nearest the mean clock arrival, which the file's header names.

| Mode  | clk    | ring_clk | scan_en, test_mode |
|-------|--------|----------|--------------------|
| func  | $(HANDOFF_CLK_PERIOD) | 4 ns     | held at 0          |
| shift | 10 ns  | 10 ns    | held at 1          |
endef

define HANDOFF_FIELD_README
pcl_field hand-off views
========================

pcl_field is the field-lookup partition of the Borage-PCL packet
classifier. It is hardened once in ASAP7 and placed eight times in pcl_top
(instances g_field[0].u_field to g_field[7].u_field). Every view here
comes from the routed partition that pcl_top was built with.

Files
-----

| File                | View                                                |
|---------------------|-----------------------------------------------------|
| pcl_field.gds       | layout                                              |
| pcl_field.lef       | abstract that pcl_top was laid out with             |
| pcl_field_ss.lib    | timing model at SS (_tt at TT, _ff at FF)           |
| pcl_field.v         | netlist                                             |
| pcl_field_pg.v      | netlist with the VDD and VSS connections            |
| pcl_field.spef      | parasitics of the routed layout                     |
| pcl_field_func.sdc  | constraints of the functional mode                  |
| pcl_field_shift.sdc | constraints of scan shift                           |

The SRAMs (fakeram7_256x32, fakeram_256x64 and fakeram_256x128) have no
layout in the kit, so their cells in the GDS are empty. The chip must merge
the real SRAM layouts.

The abstract blocks M1 to M5 whole and M6 everywhere but in three reserved
bands, which the top's buses cross. Its VDD and VSS pins are the M6 straps
outside the bands, and are left clear of the blockage.

Each timing model was written in a session with its own corner alone, in
the functional mode, from the constraints without set_driving_cell, so the
chip's own drivers count at the inputs. Paths through the SRAMs rest on
their typical-only models and are estimates. The models leave out the
exceptions between clk and ring_clk, which only makes them tighter.

The kit's extraction rules hold one corner, so there is one SPEF, which
serves SS, TT and FF. It keeps the coupling capacitances.

$(HANDOFF_README_CONSTRAINTS)
endef

define HANDOFF_TOP_README
pcl_top hand-off views
======================

pcl_top is the Borage-PCL packet classifier as the chip places it: one
hardened block in ASAP7 that holds eight copies of the field-lookup
partition pcl_field (instances g_field[0].u_field to g_field[7].u_field),
whose views are in the pcl_field folder beside this one. Nothing of the
chip may be routed over the block.

Files
-----

| File                 | View                                               |
|----------------------|----------------------------------------------------|
| pcl_top.gds          | layout, with the partitions merged in              |
| pcl_top.lef          | abstract for the chip                              |
| pcl_top_ss.lib       | timing model at SS (_tt at TT, _ff at FF)          |
| pcl_top.v            | netlist, partitions as instances of pcl_field      |
| pcl_top_pg.v         | netlist with the VDD and VSS connections           |
| pcl_top.spef         | parasitics of the top, partitions as blocks        |
| pcl_top_func.sdc     | constraints of the functional mode                 |
| pcl_top_shift.sdc    | constraints of scan shift                          |
| supply/              | bump array, feed points and drop of each partition |
| liberty_vs_flat.txt  | slack at the partition pins, model against flat    |

The SRAMs inside the partitions have no layout in the kit, so their cells in
the GDS are empty. The chip must merge the real SRAM layouts.

The abstract has the signal pins on M4 and M6 at the die edges and the VDD
and VSS pins on the M8 and M9 straps. Every layer from M1 to M9 is blocked,
and on M8 and M9 the blockage leaves the straps clear for the chip's vias.

Each timing model was written in a session with its own corner alone, in
the functional mode, from the constraints without set_driving_cell. It
times the top on pcl_field's model of the same corner and on the kit's
libraries of that corner. Paths through the SRAMs rest on their
typical-only models and are estimates.

The kit's extraction rules hold one corner, so there is one SPEF, which
serves SS, TT and FF. It keeps the coupling capacitances. For a flat run,
read pcl_field.spef from the pcl_field folder with read_spef -path on each
copy.

$(HANDOFF_README_CONSTRAINTS)

Supply
------

Supply enters only at the package bumps, on the M9 straps under them.

| File                        | Contents                                       |
|-----------------------------|------------------------------------------------|
| supply/grid.txt             | every bump with its net and place, the pad and |
|                             | its reason, the top's straps on M3 to M9 and   |
|                             | the partition's grid on M5 and M6              |
| supply/bumps.txt            | bump array: pitch, first bump, net of each     |
|                             | column, landing layer and pad                  |
| supply/pcl_top.sources.toml | feed points on the M9 straps under every       |
|                             | supply bump, as sign-off reads them            |
| supply/ir/                  | static drop of each partition copy, the top's  |
|                             | and its own added                              |
endef

export HANDOFF_FIELD_README HANDOFF_TOP_README

.PHONY: handoff handoff-check handoff-release handoff-release-check

# make handoff writes the views of every release: release 1.0 into
# $(HANDOFF_DIR), release 1.1, the ECO'd top, into its own folder
# (flow/pcl_top_eco1/eco1.mk), release 1.2, the grid ECO, into another
# (flow/pcl_top_eco2/eco2.mk) and release 2.0, the 1.2 GHz grade, into a
# fourth (flow/grade.mk). make handoff-check reads them back.
handoff:
	$(MAKE) handoff-release
	$(MAKE) eco-handoff
	$(MAKE) eco2-handoff
	$(MAKE) grade-handoff

handoff-check:
	$(MAKE) handoff-release-check
	$(MAKE) eco-handoff-check
	$(MAKE) eco2-handoff-check
	$(MAKE) grade-handoff-check

# One release's views, from the final databases and folders that the
# variables above name
handoff-release:
	@missing=0; \
	for pair in $(HANDOFF_SOURCES); do \
		view=$${pair%%:*}; source=$${pair#*:}; \
		if [ ! -s $$view ]; then echo "handoff: missing $$view"; missing=1; \
		elif [ $$view -ot $$source ]; then echo "handoff: $$view is older than $$source"; missing=1; fi; \
	done; \
	for file in $(HANDOFF_BUMPS); do \
		[ -s $$file ] || { echo "handoff: missing bump description $$file (HANDOFF_BUMPS)"; missing=1; }; \
	done; \
	for index in 0 1 2 3 4 5 6 7; do \
		ls $(HANDOFF_IR_DIR)/g_field_$${index}_* > /dev/null 2>&1 \
			|| { echo "handoff: no drop map of g_field[$$index] in $(HANDOFF_IR_DIR) (HANDOFF_IR_DIR)"; missing=1; }; \
	done; \
	exit $$missing
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_FIELD) $(HANDOFF_TOP)/supply/ir $(HANDOFF_WORK)/pcl_field/final \
		$(HANDOFF_WORK)/pcl_top/final $(HANDOFF_WORK)/ports
	cp $(FIELD_FINAL)/pcl_field.odb $(HANDOFF_WORK)/pcl_field/final/
	cp $(TOP_FINAL)/pcl_top.odb $(HANDOFF_WORK)/pcl_top/final/
	cp $(FIELD_FINAL)/pcl_field.gds $(FIELD_VIEWS)/pcl_field_ss.lib $(FIELD_VIEWS)/pcl_field_tt.lib \
		$(FIELD_VIEWS)/pcl_field_ff.lib $(HANDOFF_FIELD)/
	cp $(TOP_FIELD_LEF) $(HANDOFF_FIELD)/pcl_field.lef
	cp $(TOP_FINAL)/pcl_top.gds $(HANDOFF_TOP)/
	cp $(HANDOFF_BUMPS) $(HANDOFF_TOP)/supply/
	cp -r $(HANDOFF_IR_DIR)/. $(HANDOFF_TOP)/supply/ir/
	$(PYTHON_EXE) scripts/grid_description.py --bumps $(firstword $(HANDOFF_BUMPS)) \
		--top-def $(TOP_FINAL)/pcl_top.def --field-def $(FIELD_FINAL)/pcl_field.def --out $(HANDOFF_TOP)/supply/grid.txt

# Partition
	for mode in $(HANDOFF_MODES); do \
		HANDOFF_MODE=$$mode $(HANDOFF_FIELD_ENV) \
		$(call layout,flow/handoff.tcl,$(HANDOFF_WORK)/pcl_field/handoff_$$mode,) || exit 1; \
	done
	printf '%s\n' "$$HANDOFF_FIELD_README" > $(HANDOFF_FIELD)/README.txt

# Top
	for corner in $(HANDOFF_CORNERS); do \
		suffix=$$(echo $$corner | tr A-Z a-z); \
		VIEW_CORNER=$$corner VIEWS_DIR=$(HANDOFF_WORK)/pcl_top VIEW_FIELD_LIB=$(HANDOFF_FIELD)/pcl_field_$$suffix.lib \
		$(HANDOFF_TOP_ENV) $(call layout,flow/pcl_top/views.tcl,$(HANDOFF_WORK)/pcl_top/views_$$corner,) || exit 1; \
		cp $(HANDOFF_WORK)/pcl_top/pcl_top_$$suffix.lib $(HANDOFF_TOP)/ || exit 1; \
	done
	cp $(HANDOFF_WORK)/pcl_top/pcl_top.lef $(HANDOFF_TOP)/
	for mode in $(HANDOFF_MODES); do \
		HANDOFF_MODE=$$mode $(HANDOFF_TOP_ENV) \
		$(call layout,flow/handoff.tcl,$(HANDOFF_WORK)/pcl_top/handoff_$$mode,) || exit 1; \
	done
	printf '%s\n' "$$HANDOFF_TOP_README" > $(HANDOFF_TOP)/README.txt

# Slack at the partition pins, on the partition's model and flat, in
# OpenSTA as make flat-timing runs it, on the netlists and parasitics of
# this hand-off
	for corner in SS FF; do \
		for timing in model flat; do \
			CHECK_STEP=ports CHECK_TIMING=$$timing CHECK_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
			CHECK_RESULT=$(HANDOFF_WORK)/ports/$${timing}_$$corner.txt \
			FLAT_MODE=func FLAT_CORNER=$$corner FLAT_REPORT=$(HANDOFF_WORK)/ports/flat_$$corner.rpt \
			TOP_NETLIST=$(HANDOFF_TOP)/pcl_top.v FIELD_NETLIST=$(HANDOFF_FIELD)/pcl_field.v \
			TOP_SPEF=$(HANDOFF_TOP)/pcl_top.spef FIELD_SPEF=$(HANDOFF_FIELD)/pcl_field.spef SDC_FILE=$(TOP_SDC) \
			$(STA) -no_splash -exit scripts/check_views.tcl > $(HANDOFF_WORK)/ports/$${timing}_$$corner.log 2>&1 \
			|| { tail -30 $(HANDOFF_WORK)/ports/$${timing}_$$corner.log; exit 1; }; \
		done; \
	done
	$(PYTHON_EXE) scripts/check_views.py compare $(HANDOFF_WORK)/ports $(HANDOFF_TOP)/liberty_vs_flat.txt
	@cat $(HANDOFF_TOP)/liberty_vs_flat.txt

# Read-back of every view, each session under the layout tool's own checks,
# so that anything dropped or guessed stops it. Every session runs, and the
# summary judges them from their run records and results. The sessions run
# without GRADE, as the chip team's shell has none, and each SDC must give
# the release's clk period (HANDOFF_CLK_PERIOD) read so and with GRADE set
# to either grade.
HANDOFF_CHECK_DIR ?= $(HANDOFF_WORK)/check
HANDOFF_CHECK_ENV = LAYOUT_VIEW_CHECK=1 HANDOFF_DIR=$(HANDOFF_DIR)

handoff-release-check:
	rm -rf $(HANDOFF_CHECK_DIR) && mkdir -p $(HANDOFF_CHECK_DIR)
	-@unset GRADE; \
	for corner in $(HANDOFF_CORNERS); do \
		( CHECK_STEP=top CHECK_CORNER=$$corner CHECK_RESULT=$(HANDOFF_CHECK_DIR)/top_$$corner.txt $(HANDOFF_CHECK_ENV) \
		$(call layout,scripts/check_views.tcl,$(HANDOFF_CHECK_DIR)/top_$$corner,) ) > /dev/null; \
	done; \
	( CHECK_STEP=field CHECK_RESULT=$(HANDOFF_CHECK_DIR)/field.txt $(HANDOFF_CHECK_ENV) \
	$(call layout,scripts/check_views.tcl,$(HANDOFF_CHECK_DIR)/field,) ) > /dev/null; \
	for level in pcl_field pcl_top; do \
		( CHECK_STEP=supply CHECK_LEVEL=$$level CHECK_RESULT=$(HANDOFF_CHECK_DIR)/supply_$$level.txt $(HANDOFF_CHECK_ENV) \
		$(call layout,scripts/check_views.tcl,$(HANDOFF_CHECK_DIR)/supply_$$level,) ) > /dev/null; \
	done
	$(PYTHON_EXE) scripts/check_views.py check $(HANDOFF_DIR) $(HANDOFF_CHECK_DIR) $(firstword $(HANDOFF_CLK_PERIOD))
