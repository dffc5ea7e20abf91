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
	$(call ci_step,review-proof,$(MAKE) review-proof)
	$(call ci_step,review-proof-selftest,$(MAKE) review-proof-selftest)
	$(call ci_step,pair-bench,$(MAKE) pair-bench pair-bench-selftest power-pairs-selftest)
	$(call ci_step,spine-wires-selftest,$(MAKE) spine-wires-selftest)
	$(call ci_step,spef-flatten-selftest,$(MAKE) spef-flatten-selftest)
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
	@for file in $(TILE_DIR)/final.odb $(TILE_DIR)/final.gds $(TILE_DIR)/minotaur_tile.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(TILE_DIR)/minotaur_tile_$(corner).lib $(TILE_DIR)/abstract_$(corner).spef) \
	  $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TOP_DIR)/final.gds; do \
	  [ -s $$file ] || { echo "missing $$file: the hand-off reads the final layouts and never builds them"; exit 1; }; \
	done
	@for view in $(TILE_DIR)/final.gds $(TILE_DIR)/minotaur_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(TILE_DIR)/minotaur_tile_$(corner).lib); do \
	  [ $$view -nt $(TILE_DIR)/final.odb ] || { echo "$$view is older than the tile's final database"; exit 1; }; \
	done
	@for view in $(TOP_DIR)/final.spef $(TOP_DIR)/final.gds; do \
	  [ $$view -nt $(TOP_DIR)/final.odb ] || { echo "$$view is older than the top's final database"; exit 1; }; \
	done
	cmp $(TOP_DIR)/tile_final/minotaur_tile.lef $(TILE_DIR)/minotaur_tile.lef
	cmp $(TOP_DIR)/tile_final/minotaur_tile.slow.lib $(TILE_DIR)/minotaur_tile_SS.lib
	cmp $(TOP_DIR)/tile_final/minotaur_tile.fast.lib $(TILE_DIR)/minotaur_tile_FF.lib
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/logs
	$(KLAYOUT_PYTHON) flow/handoff/check_gds.py --top $(TOP_DIR)/final.gds --tile $(TILE_DIR)/final.gds \
	  | tee $(HANDOFF_DIR)/logs/check_gds.log
	sha256sum $(TILE_DIR)/final.def $(TILE_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.odb \
	  > $(HANDOFF_DIR)/logs/layouts.sha256

	@for corner in $(HANDOFF_CORNERS); do \
	  echo "views of the top at $$corner"; \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VT="$(HANDOFF_TOP_VT)" \
	  HANDOFF_DB=$(TOP_DIR)/final.odb HANDOFF_SDC=constraints/minotaur_dg.func.sdc HANDOFF_SPEF=$(TOP_DIR)/final.spef \
	  HANDOFF_TILE_LIB=$(TILE_DIR)/minotaur_tile_$$corner.lib HANDOFF_CLOCKS=$(HANDOFF_DIR)/logs/clocks_$$corner.rpt \
	  $(PNR_TCL) flow/handoff/views.tcl > $(HANDOFF_DIR)/logs/views_$$corner.log 2>&1 \
	    || { tail -30 $(HANDOFF_DIR)/logs/views_$$corner.log; exit 1; }; \
	done

	@for level in minotaur_dg:$(TOP_DIR) minotaur_tile:$(TILE_DIR); do \
	  design=$${level%%:*}; \
	  HANDOFF_DB=$${level#*:}/final.odb HANDOFF_NETLIST=$(HANDOFF_DIR)/$$design.v \
	  $(PNR_TCL) flow/handoff/netlist.tcl > $(HANDOFF_DIR)/logs/netlist_$$design.log 2>&1 \
	    || { tail -30 $(HANDOFF_DIR)/logs/netlist_$$design.log; exit 1; }; \
	  grep 'instances written' $(HANDOFF_DIR)/logs/netlist_$$design.log; \
	done

# Each mode's constraints are written one corner a session, with the port
# budgets as plain delays, and read back with every corner loaded in one
# session, which must give each corner the worst slacks of its own session.
	@for mode in func shift mbist; do \
	  log=$(HANDOFF_DIR)/logs/sdc_minotaur_dg_$$mode; \
	  export HANDOFF_VT="$(HANDOFF_TOP_VT)" HANDOFF_DB=$(TOP_DIR)/final.odb HANDOFF_TILE_DIR=$(TILE_DIR) \
	    HANDOFF_SPEF=$(TOP_DIR)/final.spef HANDOFF_MODE=$$mode HANDOFF_CORNERS="$(HANDOFF_CORNERS)"; \
	  for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_CORNER=$$corner HANDOFF_SDC=constraints/minotaur_dg.$$mode.sdc \
	    HANDOFF_SDC_OUT=$(HANDOFF_DIR)/minotaur_dg_$$corner.$$mode.sdc \
	    $(PNR_TCL) flow/handoff/sdc.tcl > $${log}_$$corner.log 2>&1 || { tail -30 $${log}_$$corner.log >&2; exit 1; }; \
	    grep '^worst slack at' $${log}_$$corner.log; \
	  done > $$log.slack || exit 1; \
	  HANDOFF_SDC=$(HANDOFF_DIR)/minotaur_dg_%s.$$mode.sdc HANDOFF_SLACK="$$(cat $$log.slack)" \
	  $(PNR_TCL) flow/handoff/sdc_corners.tcl > $${log}_corners.log 2>&1 || { tail -30 $${log}_corners.log; exit 1; }; \
	  echo "minotaur_dg $$mode, read back with $(HANDOFF_CORNERS) loaded:"; grep '^worst slack at\|^dq_' $${log}_corners.log; \
	done
	@for mode in func shift; do \
	  log=$(HANDOFF_DIR)/logs/sdc_minotaur_tile_$$mode; \
	  export HANDOFF_VT="$(HANDOFF_TILE_VT)" HANDOFF_DB=$(TILE_DIR)/final.odb \
	    HANDOFF_MODE=$$mode HANDOFF_CORNERS="$(HANDOFF_CORNERS)"; \
	  for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(TILE_DIR)/abstract_$$corner.spef HANDOFF_SDC=constraints/minotaur_tile.$$mode.sdc \
	    HANDOFF_SDC_OUT=$(HANDOFF_DIR)/minotaur_tile_$$corner.$$mode.sdc \
	    $(PNR_TCL) flow/handoff/sdc.tcl > $${log}_$$corner.log 2>&1 || { tail -30 $${log}_$$corner.log >&2; exit 1; }; \
	    grep '^worst slack at' $${log}_$$corner.log; \
	  done > $$log.slack || exit 1; \
	  HANDOFF_SDC=$(HANDOFF_DIR)/minotaur_tile_%s.$$mode.sdc HANDOFF_SPEF=$(TILE_DIR)/abstract_%s.spef \
	  HANDOFF_SLACK="$$(cat $$log.slack)" \
	  $(PNR_TCL) flow/handoff/sdc_corners.tcl > $${log}_corners.log 2>&1 || { tail -30 $${log}_corners.log; exit 1; }; \
	  echo "minotaur_tile $$mode, read back with $(HANDOFF_CORNERS) loaded:"; grep '^worst slack at\|^dq_' $${log}_corners.log; \
	done

# ASAP7 has one RC set, so every corner of a level takes the same extraction.
	cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/minotaur_dg.gds
	cp $(TILE_DIR)/final.gds $(HANDOFF_DIR)/minotaur_tile.gds
	cp $(TILE_DIR)/minotaur_tile.lef $(HANDOFF_DIR)/minotaur_tile.lef
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(TILE_DIR)/minotaur_tile_$$corner.lib $(HANDOFF_DIR)/minotaur_tile_$$corner.lib; \
	  cp $(TILE_DIR)/abstract_$$corner.spef $(HANDOFF_DIR)/minotaur_tile_$$corner.spef; \
	  cp $(TOP_DIR)/final.spef $(HANDOFF_DIR)/minotaur_dg_$$corner.spef; \
	done

	@cd $(HANDOFF_DIR) && missing=0; \
	for file in minotaur_dg.gds minotaur_tile.gds minotaur_dg.lef minotaur_tile.lef minotaur_dg.v minotaur_tile.v \
	  $(foreach corner,$(HANDOFF_CORNERS),minotaur_dg_$(corner).lib minotaur_tile_$(corner).lib) \
	  $(foreach corner,$(HANDOFF_CORNERS),minotaur_dg_$(corner).spef minotaur_tile_$(corner).spef) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,func shift mbist,minotaur_dg_$(corner).$(mode).sdc)) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,func shift,minotaur_tile_$(corner).$(mode).sdc)); do \
	  [ -s $$file ] || { echo "missing or empty: $$file"; missing=1; }; \
	done; \
	[ $$missing = 0 ] && sha256sum minotaur_* > SHA256SUMS && ls -l minotaur_*

# The read-back must fail when one corner's file times differently. The bad
# input moves the FF file's dq_* hold budget, and needs the top's func files
# of a finished hand-off.
HANDOFF_BAD_SDC = tests/cases/handoff_shifted_reference.sdc

.PHONY: handoff-bad
handoff-bad:
	@log=$(HANDOFF_DIR)/logs/sdc_bad; \
	if HANDOFF_VT="$(HANDOFF_TOP_VT)" HANDOFF_DB=$(TOP_DIR)/final.odb HANDOFF_TILE_DIR=$(TILE_DIR) \
	  HANDOFF_SPEF=$(TOP_DIR)/final.spef HANDOFF_MODE=func HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  HANDOFF_SDC=$(HANDOFF_DIR)/minotaur_dg_%s.func.sdc HANDOFF_SDC_ADD="FF:$(HANDOFF_BAD_SDC)" \
	  HANDOFF_SLACK="$$(cat $(HANDOFF_DIR)/logs/sdc_minotaur_dg_func.slack)" \
	  $(PNR_TCL) flow/handoff/sdc_corners.tcl > $$log.log 2>&1; then \
	  echo "missed: the read-back passed $(HANDOFF_BAD_SDC)"; exit 1; \
	fi; \
	grep -q 'FF times differently from the session that wrote its file' $$log.log || { echo "missed: the read-back failed otherwise"; tail -5 $$log.log; exit 1; }; \
	echo "caught $(HANDOFF_BAD_SDC):"; grep '^worst slack at FF' $$log.log

# Sign-off
#
# Both levels are rebuilt to GDS (the ECO rounds included), the tile is
# signed off while the top is laid out, the top is signed off once both are
# done, since its levels check reads the tile's run, and then the project's
# own checks run. Only SIGNOFF PASS counts for a level.
#
# The own checks run in three groups side by side, each group in its order:
# the crosstalk check, the power reports with the IR report, and the rest.
# The groups share no files but the own netlists of the final layouts, which
# are written once before them. Each check leaves its verdict in a file, and
# the verdicts are listed in the order of OWN_SIGNOFF_CHECKS; a check that
# left none, or that no group holds, fails. One after another the checks
# took 4 hours 35 minutes on the first release run of d3900ce
# (runs/release-1.5-01.rst), the crosstalk check 1 hour 38 minutes of it.
SIGNOFF_LOG = $(BUILD)/signoff-all
OWN_CHECKS_CROSSTALK = crosstalk
OWN_CHECKS_POWER = power-report power-breakdown power-pairs ir-report
OWN_CHECKS_REST = tile-check top-check scan-shift flat-timing clock-skew clock-slew slvt-share gating-share \
	bist-gates bench-x tile-regs review-tests review-bist spine-wires
OWN_SIGNOFF_CHECKS = tile-check top-check scan-shift flat-timing crosstalk clock-skew clock-slew \
	slvt-share gating-share power-report power-breakdown power-pairs ir-report bist-gates bench-x tile-regs \
	review-tests review-bist spine-wires

# Both levels' runs write runs/signoff.csv; CI cannot record, so only this
# target does.
SIGNOFF_RECORD ?= --record

# $(call signoff_level,NAME,TARGET) runs a level's sign-off and passes only
# on SIGNOFF PASS; the verdict goes to NAME.verdict
define signoff_level
mkdir -p $(SIGNOFF_LOG); $(MAKE) $(2) > $(SIGNOFF_LOG)/$(1).log 2>&1 || true; \
if grep -q '^SIGNOFF PASS' $(SIGNOFF_LOG)/$(1).log; then verdict=PASS; else verdict=FAIL; fi; \
echo "$$verdict $(1): $$(grep '^SIGNOFF' $(SIGNOFF_LOG)/$(1).log | tail -n 1)" > $(SIGNOFF_LOG)/$(1).verdict
endef

# $(call own_check_group,CHECKS) runs own checks one after another, each
# with its log and its verdict file
define own_check_group
for check in $(1); do \
  if $(MAKE) $$check > $(SIGNOFF_LOG)/$$check.log 2>&1; then \
    if grep -q '^OPEN ' $(SIGNOFF_LOG)/$$check.log; then verdict=OPEN; else verdict=PASS; fi; \
  else verdict=FAIL; fi; \
  echo "$$verdict $$check" | tee $(SIGNOFF_LOG)/$$check.verdict; \
done
endef

.PHONY: signoff own-netlists own-signoff-checks
signoff:
	@mkdir -p $(SIGNOFF_LOG); rm -f $(SIGNOFF_LOG)/verdicts $(SIGNOFF_LOG)/*.verdict
	$(MAKE) tile-final tile-views
	@{ $(call signoff_level,minotaur_tile,tile-signoff TILE_SIGNOFF_ARGS=$(SIGNOFF_RECORD)); } & tile=$$!; \
	$(MAKE) top-final top-sources && rc=0 || rc=$$?; wait $$tile; \
	cat $(SIGNOFF_LOG)/minotaur_tile.verdict | tee -a $(SIGNOFF_LOG)/verdicts; exit $$rc
	@$(call signoff_level,minotaur_dg,top-signoff TOP_SIGNOFF_FLAGS=$(SIGNOFF_RECORD)); \
	cat $(SIGNOFF_LOG)/minotaur_dg.verdict | tee -a $(SIGNOFF_LOG)/verdicts
	$(MAKE) own-signoff-checks
	@passed=$$(grep -c '^PASS' $(SIGNOFF_LOG)/verdicts || true); open=$$(grep -c '^OPEN' $(SIGNOFF_LOG)/verdicts || true); \
	failed=$$(grep -c '^FAIL' $(SIGNOFF_LOG)/verdicts || true); \
	echo "$$passed passed, $$open open on the pending list, $$failed failed"; [ $$failed = 0 ]

# The own netlists of the final layouts, written once for the checks that
# share them
own-netlists:
	@$(OWN_TILE_NETLIST_STEP)
	@$(OWN_TOP_NETLIST_STEP)

own-signoff-checks: own-netlists
	@mkdir -p $(SIGNOFF_LOG); rm -f $(addprefix $(SIGNOFF_LOG)/,$(addsuffix .verdict,$(OWN_SIGNOFF_CHECKS)))
	@{ $(call own_check_group,$(OWN_CHECKS_CROSSTALK)); } & crosstalk=$$!; \
	{ $(call own_check_group,$(OWN_CHECKS_POWER)); } & power=$$!; \
	{ $(call own_check_group,$(OWN_CHECKS_REST)); } & rest=$$!; \
	wait $$crosstalk $$power $$rest; \
	groups=" $(OWN_CHECKS_CROSSTALK) $(OWN_CHECKS_POWER) $(OWN_CHECKS_REST) "; \
	for check in $(OWN_SIGNOFF_CHECKS); do \
	  case "$$groups" in *" $$check "*) ;; *) echo "FAIL $$check: in no group"; continue;; esac; \
	  if [ -s $(SIGNOFF_LOG)/$$check.verdict ]; then cat $(SIGNOFF_LOG)/$$check.verdict; \
	  else echo "FAIL $$check: no verdict"; fi; \
	done >> $(SIGNOFF_LOG)/verdicts
