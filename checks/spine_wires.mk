# Spine wires and repeater reach
#
# Both reports read the final top and its sign-off parasitics as they stand
# and never rebuild them. The sign-off run must have read the same DEF.

SPINE_WIRES_DIR = $(CHECKS_DIR)/spine_wires
SPINE_WIRES_DEF = $(BUILD)/top/final.def
SPINE_WIRES_RUN = $(BUILD)/signoff/minotaur_dg
SPINE_WIRES_SPEF = $(SPINE_WIRES_RUN)/parasitics/SS.spef
SPINE_WIRES_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
SPINE_WIRES_SET_RC = $(PLATFORM_DIR)/setRC.tcl
SPINE_WIRES_ESTIMATE = --set-rc $(SPINE_WIRES_SET_RC) --lib $(SPINE_WIRES_LIB)

.PHONY: spine-wires spine-wires-selftest

spine-wires:
	@mkdir -p $(SPINE_WIRES_DIR)
	@$(call check_timed,spine-wires,$(PYTHON) checks/spine_wires.py --def $(SPINE_WIRES_DEF) \
	  --spef $(SPINE_WIRES_SPEF) --corner SS --signoff-report $(SPINE_WIRES_RUN)/report.json $(SPINE_WIRES_ESTIMATE) \
	  --layers-out $(SPINE_WIRES_DIR)/layers.csv --report $(SPINE_WIRES_DIR)/spine_wires.rpt)
	@$(call check_timed,repeater-reach,$(PYTHON) checks/repeater_reach.py --lib $(SPINE_WIRES_LIB) \
	  --extracted $(SPINE_WIRES_DIR)/layers.csv --set-rc $(SPINE_WIRES_SET_RC) \
	  --report $(SPINE_WIRES_DIR)/repeater_reach.rpt)

# Self-test
#
# The miniature top must pass, and every bad input must fail for the reason
# expected.
SPINE_CASE = $(PYTHON) checks/spine_wires.py $(SPINE_WIRES_ESTIMATE)

spine-wires-selftest:
	@mkdir -p $(CHECKS_DIR); passed=0; failed=0; \
	if $(SPINE_CASE) --def $(CASES)/spine_wires.def --spef $(CASES)/spine_wires.spef \
	  > $(CHECKS_DIR)/selftest_spine_clean.log 2>&1; then \
	  passed=$$((passed + 1)); echo "passed spine_clean"; \
	else \
	  failed=$$((failed + 1)); echo "missed spine_clean: $$(tail -n 1 $(CHECKS_DIR)/selftest_spine_clean.log)"; \
	fi; \
	$(call check_case,spine_cut_spef,$(SPINE_CASE) --def $(CASES)/spine_wires.def \
	  --spef $(CASES)/spine_wires_cut.spef,^FAIL .*the last .D_NET .line [0-9]+. has no .END) \
	$(call check_case,spine_net_missing,$(SPINE_CASE) --def $(CASES)/spine_wires.def \
	  --spef $(CASES)/spine_wires_no_net.spef,^FAIL net _009_ of the DEF is missing in the SPEF) \
	$(call check_case,spine_cut_route,$(SPINE_CASE) --def $(CASES)/spine_wires_route.def \
	  --spef $(CASES)/spine_wires.spef,^FAIL .*net _001_: unparsed point) \
	$(call check_case,spine_empty_class,$(SPINE_CASE) --def $(CASES)/spine_wires_no_dq.def \
	  --spef $(CASES)/spine_wires.spef,^FAIL class dq outputs has no sinks) \
	$(call check_case,reach_no_layer,$(PYTHON) checks/repeater_reach.py --lib $(SPINE_WIRES_LIB) \
	  --extracted $(CASES)/spine_wires_layers_no_m6.csv,^FAIL .*has no fit for M6) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]
