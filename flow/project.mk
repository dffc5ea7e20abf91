# Project checks: the CI test command and the sign-off runs

SIGNOFF_JOBS ?= 4
CI_LOG = $(BUILD)/ci

# $(call ci_step,NAME,COMMAND) runs one check, logs it and records its verdict
define ci_step
	@mkdir -p $(CI_LOG); start=$$(date +%s); \
	if $(2) > $(CI_LOG)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict $(1) $$(( $$(date +%s) - start )) s" | tee -a $(CI_LOG)/verdicts; \
	[ $$verdict = PASS ] || tail -n 25 $(CI_LOG)/$(1).log
endef

# Coverage joins the function checks from the RTL freeze on
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test ci-tile-function ci-top-function ci-tile-early ci-top-early
test:
	@rm -f $(CI_LOG)/verdicts
	$(call ci_step,tile-function,signoff run signoff/minotaur_tile.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/ci-tile -j $(SIGNOFF_JOBS))
	$(call ci_step,top-function,signoff run signoff/minotaur_dg.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/ci-top -j $(SIGNOFF_JOBS))
	$(call ci_step,tile-flow,$(MAKE) tile-gpl-ci tile-place)
	$(call ci_step,tile-equiv,$(MAKE) tile-equiv)
	$(call ci_step,tile-check,$(MAKE) tile-check)
	$(call ci_step,tile-check-bad,$(MAKE) tile-check-bad)
	$(call ci_step,review-tests,$(MAKE) review-tests)
	$(call ci_step,tile-early,signoff run signoff/minotaur_tile.toml --early $(TILE_PLACED_DEF) --out $(BUILD)/signoff/ci-tile-early -j $(SIGNOFF_JOBS))
	$(call ci_step,top-synth,$(MAKE) synth-top)
	$(call ci_step,top-early,signoff run signoff/minotaur_dg.toml --early $(TOP_NETLIST) --out $(BUILD)/signoff/ci-top-early -j $(SIGNOFF_JOBS))
	@passed=$$(grep -c '^PASS' $(CI_LOG)/verdicts || true); failed=$$(grep -c '^FAIL' $(CI_LOG)/verdicts || true); \
	echo "$$passed passed, $$failed failed"; [ $$failed = 0 ]

# Hand-off views
#
# The top's timing views come one corner a session from its final database,
# with each corner's view of the tile. The GDS already holds the tiles and
# SRAMs, and both levels' parasitics are the layout flow's own extraction.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_TOP_VT = RVT LVT SLVT
HANDOFF_TILE_VT = RVT LVT

.PHONY: handoff
handoff:
	$(MAKE) tile-final tile-views
	$(MAKE) top-final
	@mkdir -p $(HANDOFF_DIR)
	@for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VT="$(HANDOFF_TOP_VT)" \
	  HANDOFF_DB=$(BUILD)/top/final.odb HANDOFF_SDC=constraints/minotaur_dg.func.sdc \
	  HANDOFF_SPEF=$(BUILD)/top/final.spef HANDOFF_TILE_LEF=$(BUILD)/tile/minotaur_tile.lef \
	  HANDOFF_TILE_LIB=$(BUILD)/tile/minotaur_tile_$$corner.lib \
	  $(PNR_TCL) flow/handoff/views.tcl > $(HANDOFF_DIR)/views_$$corner.log 2>&1 \
	    || { tail -30 $(HANDOFF_DIR)/views_$$corner.log; exit 1; }; \
	done
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VT="$(HANDOFF_TILE_VT)" HANDOFF_DB=$(BUILD)/tile/final.odb \
	  $(PNR_TCL) flow/handoff/tile_netlist.tcl > $(HANDOFF_DIR)/tile_netlist.log 2>&1 \
	    || { tail -30 $(HANDOFF_DIR)/tile_netlist.log; exit 1; }
	cp $(BUILD)/top/final.gds $(HANDOFF_DIR)/minotaur_dg.gds
	cp $(BUILD)/top/final.spef $(HANDOFF_DIR)/minotaur_dg.spef
	cp $(BUILD)/tile/abstract_SS.spef $(HANDOFF_DIR)/minotaur_tile.spef
	cp $(BUILD)/tile/minotaur_tile.lef $(HANDOFF_DIR)/
	cp constraints/*.sdc $(HANDOFF_DIR)/
	@ls -l $(HANDOFF_DIR)

# Sign-off
#
# Both levels are rebuilt to GDS (the ECO rounds included), the tile is
# signed off before the top, whose levels check reads the tile's run, and
# then the project's own checks run. Only SIGNOFF PASS counts for a level.
SIGNOFF_LOG = $(BUILD)/signoff-all
OWN_SIGNOFF_CHECKS = tile-check top-check scan-shift flat-timing clock-skew clock-slew \
	slvt-share gating-share power-estimate ir-pictures bench-x tile-regs

# $(call signoff_level,NAME,TARGET) runs a level's sign-off and passes only on SIGNOFF PASS
define signoff_level
	@mkdir -p $(SIGNOFF_LOG); $(MAKE) $(2) > $(SIGNOFF_LOG)/$(1).log 2>&1 || true; \
	if grep -q '^SIGNOFF PASS' $(SIGNOFF_LOG)/$(1).log; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict $(1): $$(grep '^SIGNOFF' $(SIGNOFF_LOG)/$(1).log | tail -n 1)" | tee -a $(SIGNOFF_LOG)/verdicts
endef

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOG); rm -f $(SIGNOFF_LOG)/verdicts
	$(MAKE) tile-final tile-views
	$(call signoff_level,minotaur_tile,tile-signoff)
	$(MAKE) top-final
	$(call signoff_level,minotaur_dg,top-signoff)
	@for check in $(OWN_SIGNOFF_CHECKS); do \
	  if $(MAKE) $$check > $(SIGNOFF_LOG)/$$check.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict $$check" | tee -a $(SIGNOFF_LOG)/verdicts; \
	done
	@passed=$$(grep -c '^PASS' $(SIGNOFF_LOG)/verdicts || true); failed=$$(grep -c '^FAIL' $(SIGNOFF_LOG)/verdicts || true); \
	echo "$$passed passed, $$failed failed"; [ $$failed = 0 ]
