# Whole sign-off of both levels and the project's own checks

SIGNOFF_DIR = $(BUILD_DIR)/signoff

# Each level's sign-off and the ECO'd top's, one after the other, and then
# every own check of both tops. The sub-make keeps going past a failure, so
# every item is reported, and fails at the end if anything failed. SIGNOFF_FLAGS=--record renews the recorded
# figures in runs/signoff.csv.
OWN_CHECKS = field-check top-check field-scan top-scan xcheck-rtl xcheck-netlist flat-timing \
	ir-instances exception-endpoints $(ECO_OWN_CHECKS)

.PHONY: signoff signoff-levels own-checks

signoff:
	$(MAKE) -k signoff-levels own-checks

signoff-levels: field-gds field-views top-gds sram-views top-sources eco-gds eco-sources
	status=0; \
	$(SIGNOFF) run signoff/pcl_field.toml --out $(SIGNOFF_DIR)/pcl_field $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/pcl_top.toml --out $(SIGNOFF_DIR)/pcl_top $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/pcl_top_eco1.toml --out $(SIGNOFF_DIR)/pcl_top_eco1 $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)
