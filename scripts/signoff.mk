# Whole sign-off of every level and release, and the project's own checks

SIGNOFF_DIR = $(BUILD_DIR)/signoff

# Each level's sign-off, one after the other, and then every own check:
# the 1.2 GHz grade first (flow/grade.mk), then release 1.0's two levels,
# the ECO'd top of release 1.1 and the grid ECO of release 1.2. The sub-make keeps going past a failure, so
# every item is reported, and fails at the end if anything failed.
# SIGNOFF_FLAGS=--record renews the recorded figures in runs/signoff.csv.
OWN_CHECKS = released-check field-check top-check field-scan top-scan xcheck-rtl xcheck-netlist flat-timing \
	ir-instances exception-endpoints $(ECO_OWN_CHECKS) $(ECO2_OWN_CHECKS)

.PHONY: signoff signoff-levels own-checks

signoff:
	$(MAKE) -k grade-signoff-levels grade-own-checks signoff-levels own-checks

signoff-levels: field-gds field-views top-gds sram-views top-sources eco-gds eco-sources eco2-gds eco2-sources
	status=0; \
	$(SIGNOFF) run signoff/pcl_field.toml --out $(SIGNOFF_DIR)/pcl_field $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/pcl_top.toml --out $(SIGNOFF_DIR)/pcl_top $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/pcl_top_eco1.toml --out $(SIGNOFF_DIR)/pcl_top_eco1 $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/pcl_top_eco2.toml --out $(SIGNOFF_DIR)/pcl_top_eco2 $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

# Releases 1.0, 1.1 and 2.0 rebuild byte for byte: their final netlists,
# DEF and GDS against the hashes of the build that signed off release 2.0
# (run 306), whose files of releases 1.0 and 1.1 equal those of the build
# that signed off release 1.1 (run 213). make released-hashes
# RELEASED_BUILD=DIR writes the file from such a build.
RELEASED_HASHES = signoff/released.sha256
RELEASED_FILES = pcl_field/final/pcl_field.v pcl_field/final/pcl_field.def pcl_field/final/pcl_field.gds \
	pcl_top/final/pcl_top.v pcl_top/final/pcl_top.def pcl_top/final/pcl_top.gds \
	pcl_top_eco1/final/pcl_top.v pcl_top_eco1/final/pcl_top.def pcl_top_eco1/final/pcl_top.gds \
	pcl_field_1200/final/pcl_field.v pcl_field_1200/final/pcl_field.def pcl_field_1200/final/pcl_field.gds \
	pcl_top_1200/final/pcl_top.v pcl_top_1200/final/pcl_top.def pcl_top_1200/final/pcl_top.gds

.PHONY: released-hashes released-check

released-hashes:
	@test -n "$(RELEASED_BUILD)" || { echo "released-hashes: give RELEASED_BUILD"; exit 1; }
	python3 scripts/release_hashes.py write --build $(RELEASED_BUILD) --hashes $(RELEASED_HASHES) \
		--label "the build of run 306" $(RELEASED_FILES)

released-check: field-gds top-gds eco-gds grade-build
	python3 scripts/release_hashes.py check --build $(BUILD_DIR) --hashes $(RELEASED_HASHES)
