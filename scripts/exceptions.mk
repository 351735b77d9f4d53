# Endpoints of every timing exception, both levels in both modes, on the
# final layouts unless other netlists are given

EXCEPTION_DIR ?= $(BUILD_DIR)/exceptions
EXCEPTION_FIELD_NETLIST ?= $(FIELD_FINAL)/pcl_field.v
EXCEPTION_FIELD_SPEF ?= $(FIELD_FINAL)/pcl_field.spef
EXCEPTION_FIELD_SDC ?= $(FIELD_SDC)
EXCEPTION_TOP_NETLIST ?= $(TOP_FINAL)/pcl_top.v
EXCEPTION_TOP_SPEF ?= $(TOP_FINAL)/pcl_top.spef
EXCEPTION_TOP_SDC ?= $(TOP_SDC)
EXCEPTION_FIELD_LIB ?= $(FIELD_LIB)
EXCEPTION_RUNS = pcl_field_func pcl_field_shift pcl_top_func pcl_top_shift

.PHONY: exception-endpoints
exception-endpoints:
	@mkdir -p $(EXCEPTION_DIR)
	@rm -f $(foreach run,$(EXCEPTION_RUNS),$(EXCEPTION_DIR)/$(run).rpt $(EXCEPTION_DIR)/$(run).endpoints)
	@for mode in func shift; do \
		EXCEPTION_LEVEL=pcl_field EXCEPTION_MODE=$$mode EXCEPTION_NETLIST=$(EXCEPTION_FIELD_NETLIST) \
		EXCEPTION_SPEF=$(EXCEPTION_FIELD_SPEF) EXCEPTION_SDC=$(EXCEPTION_FIELD_SDC) \
		EXCEPTION_REPORT=$(EXCEPTION_DIR)/pcl_field_$$mode.rpt \
		$(STA) -no_splash -exit scripts/exception_endpoints.tcl > $(EXCEPTION_DIR)/pcl_field_$$mode.log 2>&1; \
		EXCEPTION_LEVEL=pcl_top EXCEPTION_MODE=$$mode EXCEPTION_NETLIST=$(EXCEPTION_TOP_NETLIST) \
		EXCEPTION_SPEF=$(EXCEPTION_TOP_SPEF) EXCEPTION_SDC=$(EXCEPTION_TOP_SDC) FIELD_LIB=$(EXCEPTION_FIELD_LIB) \
		EXCEPTION_REPORT=$(EXCEPTION_DIR)/pcl_top_$$mode.rpt \
		$(STA) -no_splash -exit scripts/exception_endpoints.tcl > $(EXCEPTION_DIR)/pcl_top_$$mode.log 2>&1; \
	done; true
	@status=0; for run in $(EXCEPTION_RUNS); do \
		report=$(EXCEPTION_DIR)/$$run.rpt; \
		if [ -f $$report ] && tail -1 $$report | grep -q '^exception endpoints: .* pass, '; then \
			tail -1 $$report; \
		else \
			status=1; echo "exception endpoints: FAIL $$run, see $(EXCEPTION_DIR)/$$run.log"; \
			grep -h -m5 -e '^exception endpoints: FAIL' -e '^Error' $(EXCEPTION_DIR)/$$run.log; \
		fi; \
	done; exit $$status
