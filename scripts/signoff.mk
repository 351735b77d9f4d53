# Whole sign-off of both levels, the project's own checks, and the hand-off views

SIGNOFF_DIR = $(BUILD_DIR)/signoff
HANDOFF_DIR = $(BUILD_DIR)/handoff

# Each level's sign-off, one after the other, and then every own check. The
# sub-make keeps going past a failure, so every item is reported, and fails
# at the end if anything failed.
OWN_CHECKS = field-check top-check field-scan top-scan xcheck-rtl xcheck-netlist flat-timing ir-instances

.PHONY: signoff signoff-levels own-checks handoff

signoff:
	$(MAKE) -k signoff-levels own-checks

signoff-levels: field-gds field-views top-gds sram-views top-sources
	status=0; \
	$(SIGNOFF) run signoff/pcl_field.toml --out $(SIGNOFF_DIR)/pcl_field || status=1; \
	$(SIGNOFF) run signoff/pcl_top.toml --out $(SIGNOFF_DIR)/pcl_top || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

# Views for chip integration, copied from the builds
handoff: field-gds field-views top-gds
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/pcl_field $(HANDOFF_DIR)/pcl_top
	cp $(FIELD_FINAL)/pcl_field.gds $(FIELD_FINAL)/pcl_field.v $(FIELD_FINAL)/pcl_field.spef \
		$(FIELD_VIEWS)/pcl_field.lef $(FIELD_VIEWS)/pcl_field_ss.lib $(FIELD_VIEWS)/pcl_field_tt.lib \
		$(FIELD_VIEWS)/pcl_field_ff.lib $(HANDOFF_DIR)/pcl_field/
	cp constraints/pcl_field.sdc $(HANDOFF_DIR)/pcl_field/
	cp $(TOP_FINAL)/pcl_top.gds $(TOP_FINAL)/pcl_top.v $(HANDOFF_DIR)/pcl_top/
	cp constraints/pcl_top.sdc flow/pcl_top/bumps.txt signoff/pcl_top.sources.toml $(HANDOFF_DIR)/pcl_top/
	@ls -R $(HANDOFF_DIR)
