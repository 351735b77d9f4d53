# ECO 1 (release 1.1): key parity, on release 1.0's routed top

ECO_DIR = $(BUILD_DIR)/pcl_top_eco1
ECO_SRC = $(ECO_DIR)/src

# Patched copies of the sources. The patches apply in this order, each to
# the copy that the ones before it left.
ECO_PATCHES = eco/rtl.patch eco/constraints.patch eco/model.patch eco/cases.patch eco/tb.patch
ECO_COPIED = rtl tb model tests constraints
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES)) $(ECO_SRC)/rtl/pcl_parity_check.v
ECO_SDC = $(ECO_SRC)/constraints/pcl_top.sdc

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/key

$(ECO_DIR)/sources.key: $(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null) FORCE
	$(call update_key)

# The copy is made again only when a patch or a source changes.
$(ECO_SRC)/key: $(ECO_DIR)/sources.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	cp $< $@

# Synthesis of the patched RTL, as for the release
ECO_SYNTH = $(ECO_DIR)/synth

.PHONY: eco-synth eco-patch eco-final eco-gds
eco-synth: $(ECO_SYNTH)/pcl_top.v
eco-patch: $(ECO_DIR)/patch/patch.tcl
eco-final: $(ECO_DIR)/final/pcl_top.def
eco-gds: $(ECO_DIR)/final/pcl_top.gds

$(ECO_SYNTH)/key: $(ECO_SRC)/key tools/synth.tcl FORCE
	$(call update_key,$(ECO_SRC)/rtl $(ECO_SDC))

$(ECO_SYNTH)/pcl_top.v: RTL_DIR = $(ECO_SRC)/rtl
$(ECO_SYNTH)/pcl_top.v: $(ECO_SYNTH)/key
	$(call synthesize,pcl_top,$(ECO_SDC),$(ECO_SYNTH),pcl_field)

# The patch: new ports, registers and cones against release 1.0's netlist
ECO_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))

$(ECO_DIR)/patch/key: $(TOP_SYNTH)/pcl_top.v $(ECO_SYNTH)/pcl_top.v flow/pcl_top_eco1/patch.py FORCE
	$(call update_key)

$(ECO_DIR)/patch/patch.tcl: $(ECO_DIR)/patch/key
	python3 flow/pcl_top_eco1/patch.py --released $(TOP_SYNTH)/pcl_top.v --patched $(ECO_SYNTH)/pcl_top.v \
		--block pcl_field:match_vector,match_error,ring_out_valid,ring_out_data,scan_out \
		$(addprefix --liberty ,$(ECO_LIBERTY)) --tcl $@ --report $(@D)/patch.txt

# The ECO stage on release 1.0's routed top
ECO_FINAL = $(ECO_DIR)/final
ECO_ENV = RESULTS_DIR=$(ECO_DIR)/layout FINAL_DIR=$(ECO_FINAL) DESIGN_NAME=pcl_top \
	SDC_FILE=$(ECO_SDC) FIELD_LEF=$(TOP_FIELD_LEF) FIELD_LIB=$(FIELD_LIB) FIELD_FAST_LIB=$(FIELD_FAST_LIB) \
	START_DB=$(TOP_FINAL)/pcl_top.odb ECO_PATCH=$(ECO_DIR)/patch/patch.tcl RELEASED_SCAN_REPORT=$(TOP_LAYOUT)/scan_chains.txt
ECO_FLOW = flow/pcl_top_eco1/eco.tcl flow/pcl_top_eco1/patch_procs.tcl $(filter-out $(TOP_SDC),$(TOP_FLOW)) $(ECO_SDC)

$(ECO_FINAL)/key: $(TOP_FINAL)/pcl_top.def $(ECO_DIR)/patch/patch.tcl $(ECO_FLOW) FORCE
	$(call update_key)

$(ECO_FINAL)/pcl_top.def: $(ECO_FINAL)/key
	@mkdir -p $(ECO_FINAL) $(ECO_DIR)/layout
	$(ECO_ENV) $(call layout,flow/pcl_top_eco1/eco.tcl,$(ECO_FINAL)/eco,placement power_grid routed)

# GDS of the ECO'd top with release 1.0's partition GDS
$(ECO_FINAL)/gds.key: $(ECO_FINAL)/pcl_top.def $(FIELD_FINAL)/pcl_field.gds flow/merge_gds.py scripts/check_gds.py FORCE
	$(call update_key)

$(ECO_FINAL)/pcl_top.gds: $(ECO_FINAL)/gds.key
	$(PYTHON_EXE) flow/merge_gds.py --def $(ECO_FINAL)/pcl_top.def \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TOP_LEFS) --gds $(FIELD_CELL_GDS) $(FIELD_FINAL)/pcl_field.gds \
		--out $@ > $(ECO_FINAL)/gds.log 2>&1 || { tail -20 $(ECO_FINAL)/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/check_gds.py $@ --kit $(FIELD_CELL_GDS) --allow-empty '^fakeram' \
		>> $(ECO_FINAL)/gds.log 2>&1 || { tail -1 $(ECO_FINAL)/gds.log; exit 1; }
	@tail -2 $(ECO_FINAL)/gds.log

# Sign-off of the ECO'd top, after both levels of release 1.0
ECO_SIGNOFF_OUT = $(BUILD_DIR)/signoff/pcl_top_eco1

.PHONY: eco-signoff eco-own-checks eco-top-check eco-top-scan eco-xcheck-rtl eco-xcheck-netlist \
	eco-flat-timing eco-ir-instances eco-exception-endpoints bench-check-eco eco-early

eco-signoff: eco-gds eco-sources sram-views top-sources field-views
	$(SIGNOFF) run signoff/pcl_top_eco1.toml --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# The project's own checks, each as for the released top, on the ECO'd one
ECO_OWN_CHECKS = eco-top-check eco-top-scan eco-xcheck-rtl eco-xcheck-netlist eco-flat-timing \
	eco-ir-instances eco-exception-endpoints

eco-own-checks: $(ECO_OWN_CHECKS)

eco-top-check: $(ECO_FINAL)/pcl_top.def
	$(ECO_ENV) PLACED_DEF=$(ECO_FINAL)/pcl_top.def \
	$(call layout_read,scripts/check_top_floorplan.tcl,$(ECO_DIR)/check_top_floorplan.log)
	@tail -1 $(ECO_DIR)/check_top_floorplan.log

eco-top-scan: $(ECO_FINAL)/pcl_top.def
	$(MAKE) top-scan CHECKS_SCAN_DIR=$(ECO_DIR)/checks_scan \
		SCAN_TOP_NETLIST=$(ECO_FINAL)/pcl_top.v SCAN_TOP_REPORT=$(ECO_FINAL)/scan_chains.txt

eco-xcheck-rtl: eco-sources
	$(MAKE) xcheck-rtl CHECKS_SCAN_DIR=$(ECO_DIR)/checks_scan RTL_DIR=$(ECO_SRC)/rtl \
		XCHECK_BENCH=$(ECO_SRC)/tb/pcl_xcheck_tb.sv

eco-xcheck-netlist: eco-sources $(ECO_FINAL)/pcl_top.def
	$(MAKE) xcheck-netlist CHECKS_SCAN_DIR=$(ECO_DIR)/checks_scan RTL_DIR=$(ECO_SRC)/rtl \
		XCHECK_BENCH=$(ECO_SRC)/tb/pcl_xcheck_tb.sv XCHECK_TOP_NETLIST=$(ECO_FINAL)/pcl_top.v

eco-flat-timing: $(ECO_FINAL)/pcl_top.def
	$(MAKE) flat-timing FLAT_DIR=$(ECO_DIR)/flat FLAT_TOP_NETLIST=$(ECO_FINAL)/pcl_top.v \
		FLAT_TOP_SPEF=$(ECO_FINAL)/pcl_top.spef FLAT_SDC=$(ECO_SDC)

eco-ir-instances: $(ECO_FINAL)/pcl_top.def
	$(MAKE) ir-instances TOP_IR_DIR=$(ECO_SIGNOFF_OUT)/ir IR_TOP_DEF=$(ECO_FINAL)/pcl_top.def \
		IR_OUT=$(ECO_DIR)/ir_instances

eco-exception-endpoints: $(ECO_FINAL)/pcl_top.def
	$(MAKE) exception-endpoints EXCEPTION_DIR=$(ECO_DIR)/exceptions EXCEPTION_TOP_NETLIST=$(ECO_FINAL)/pcl_top.v \
		EXCEPTION_TOP_SPEF=$(ECO_FINAL)/pcl_top.spef EXCEPTION_TOP_SDC=$(ECO_SDC)

# Landing checks of the ECO configuration: its sources, bench, coverage and
# mutants, and the early sign-off of its synthesized netlist
bench-check-eco: eco-sources sram-views
	$(SIGNOFF) run signoff/pcl_top_eco1.toml --only $(BENCH_CHECKS) --out $(CHECK_DIR)/eco_bench

eco-early: eco-synth sram-views
	$(SIGNOFF) run signoff/pcl_top_eco1.toml --early $(ECO_SYNTH)/pcl_top.v --out $(CHECK_DIR)/eco_early

# Hand-off of release 1.1: the ECO'd top's views with release 1.0's
# partition, written as for 1.0 into a folder of its own. The partition's
# views must come out equal to release 1.0's, file by file.
ECO_HANDOFF_DIR = $(BUILD_DIR)/handoff_1.1
ECO_HANDOFF_ARGS = HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_WORK=$(BUILD_DIR)/handoff_work_1.1 \
	TOP_FINAL=$(ECO_FINAL) TOP_SDC=$(ECO_SDC) HANDOFF_IR_DIR=$(ECO_DIR)/ir_instances

.PHONY: eco-handoff eco-handoff-check
eco-handoff:
	$(MAKE) handoff-release $(ECO_HANDOFF_ARGS)

eco-handoff-check:
	$(MAKE) handoff-release-check $(ECO_HANDOFF_ARGS)
	@test -d $(HANDOFF_DIR)/pcl_field || { echo "eco handoff: no release 1.0 hand-off in $(HANDOFF_DIR) to compare with"; exit 1; }
	@diff -r -q $(HANDOFF_DIR)/pcl_field $(ECO_HANDOFF_DIR)/pcl_field \
		&& echo "eco handoff: pcl_field views equal to release 1.0's, file by file" \
		|| { echo "eco handoff: pcl_field views differ from release 1.0's"; exit 1; }

# The patched model, cases and bench, as tb/sim.mk runs the release's, with
# the parity run added
.PHONY: eco-model-check eco-cases-check eco-sim
eco-model-check: eco-sources
	python3 $(ECO_SRC)/model/pcl_model.py selfcheck

eco-cases-check: eco-sources
	rm -rf $(ECO_DIR)/cases
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_DIR)/cases
	diff -r $(ECO_DIR)/cases $(ECO_SRC)/tests/cases

eco-sim: eco-sources
	$(MAKE) sim TB_BUILD=$(ECO_DIR)/tb RTL_DIR=$(ECO_SRC)/rtl TB_BENCH=$(ECO_SRC)/tb/pcl_tb.sv TB_EXTRA_RUNS=parity

# Layout pictures of the ECO'd top for the documents: the whole top as for
# the release, and the west half of the spine with the new cells highlighted
.PHONY: eco-picture
eco-picture: doc/images/pcl_top_eco1_layout.png

$(ECO_DIR)/picture.key: $(ECO_FINAL)/pcl_top.def flow/pcl_top/picture.tcl flow/pcl_top_eco1/picture.tcl FORCE
	$(call update_key)

doc/images/pcl_top_eco1_layout.png: $(ECO_DIR)/picture.key
	@mkdir -p $(@D)
	@rm -f doc/images/pcl_top_eco1_west.png
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PICTURE_WIDTH=800 $(ECO_ENV) \
		$(OPENROAD) -no_splash -exit flow/pcl_top/picture.tcl > $(ECO_DIR)/picture.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE=doc/images/pcl_top_eco1_west.png $(ECO_ENV) \
		$(OPENROAD) -gui -no_splash -exit flow/pcl_top_eco1/picture.tcl > $(ECO_DIR)/picture_west.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/picture_west.log; exit 1; }
	@test -s doc/images/pcl_top_eco1_west.png || { echo "no picture of the west spine, see $(ECO_DIR)/picture_west.log"; exit 1; }
