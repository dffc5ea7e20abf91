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

SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants

.PHONY: test ci-tile-function ci-top-function ci-tile-early ci-top-early
test:
	@rm -f $(CI_LOG)/verdicts
	$(call ci_step,tile-function,signoff run signoff/minotaur_tile.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/ci-tile -j $(SIGNOFF_JOBS))
	$(call ci_step,top-function,signoff run signoff/minotaur_dg.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/ci-top -j $(SIGNOFF_JOBS))
	$(call ci_step,tile-flow,$(MAKE) tile-gpl-ci tile-place)
	$(call ci_step,tile-equiv,$(MAKE) tile-equiv)
	$(call ci_step,tile-check,$(MAKE) tile-check)
	$(call ci_step,tile-check-bad,$(MAKE) tile-check-bad)
	$(call ci_step,tile-early,signoff run signoff/minotaur_tile.toml --early $(TILE_PLACED_DEF) --out $(BUILD)/signoff/ci-tile-early -j $(SIGNOFF_JOBS))
	$(call ci_step,top-synth,$(MAKE) synth-top)
	$(call ci_step,top-early,signoff run signoff/minotaur_dg.toml --early $(TOP_NETLIST) --out $(BUILD)/signoff/ci-top-early -j $(SIGNOFF_JOBS))
	@passed=$$(grep -c '^PASS' $(CI_LOG)/verdicts || true); failed=$$(grep -c '^FAIL' $(CI_LOG)/verdicts || true); \
	echo "$$passed passed, $$failed failed"; [ $$failed = 0 ]
