# Project checks beside sign-off: power ratios, SLVT share and clock gating

CHECKS_DIR = $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_TILE_DEF = $(BUILD)/tile/6_place.def
CHECK_TOP_DEF = $(BUILD)/top/6_place.def
CHECK_TILE_LEF = $(BUILD)/top/tile/minotaur_tile.lef
CHECK_TILE_LIB = $(BUILD)/top/tile/minotaur_tile.slow.lib
CHECK_SRAMS = fakeram_256x128 fakeram_256x64
CHECK_LEF = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach sram,$(CHECK_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(CHECK_TILE_LEF)
CHECK_TILES = 0 1 2 3 4 5 6 7

# $(call check_timed,NAME,COMMAND) runs a command and prints its wall time
define check_timed
start=$$(date +%s); $(2) && rc=0 || rc=$$?; echo "$(1) $$(( $$(date +%s) - start )) s"; exit $$rc
endef

# SLVT share

.PHONY: slvt-share gating-share power-estimate checks-selftest

slvt-share: $(CHECK_TILE_DEF) $(CHECK_TOP_DEF)
	@mkdir -p $(CHECKS_DIR)
	@$(call check_timed,slvt-share,$(PYTHON) checks/slvt_share.py --tile-def $(CHECK_TILE_DEF) \
	  --top-def $(CHECK_TOP_DEF) --report $(CHECKS_DIR)/slvt_share.rpt)

# Clock gating share

gating-share: $(CHECK_TILE_DEF) $(CHECK_TOP_DEF) $(CHECK_TILE_LEF)
	@mkdir -p $(CHECKS_DIR)
	@$(call check_timed,gating-share,$(PYTHON) checks/gating_share.py --tile-def $(CHECK_TILE_DEF) \
	  --top-def $(CHECK_TOP_DEF) --lef $(CHECK_LEF) --report $(CHECKS_DIR)/gating_share.rpt)

# Power
#
# One bench run a window, dumped as VCD and reduced to the activity of
# every tile and of the top. The VCD is removed once read.

POWER_DIR = $(CHECKS_DIR)/power
POWER_RUNS = workload random_data idle two_tiles
POWER_PERIOD_NS = 0.909
TRACE_BINARY = $(CHECKS_DIR)/trace/Vtrace_top
TRACE_SOURCES = tb/mdg_model.sv tb/mdg_tb.sv \
	$(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
	models/fakeram_256x128.sv models/fakeram_256x64.sv models/ICGx1_ASAP7_75t_R.sv tests/power/trace_top.sv

$(TRACE_BINARY): $(TRACE_SOURCES)
	@mkdir -p $(CHECKS_DIR)
	verilator --binary --timing --trace -j $(CHECK_THREADS) -Wno-fatal --top-module trace_top \
	  -Mdir $(CHECKS_DIR)/trace -o Vtrace_top $^ > $(CHECKS_DIR)/trace.build.log 2>&1 \
	  || { tail -n 40 $(CHECKS_DIR)/trace.build.log; exit 1; }

CHECK_ACTIVITY_INPUTS = $(TRACE_BINARY) $(CHECK_TILE_DEF) $(CHECK_TOP_DEF) $(CHECK_TILE_LEF) \
	checks/activity.py checks/def_reader.py

$(POWER_DIR)/%.activity: $(CHECK_ACTIVITY_INPUTS)
	@mkdir -p $(POWER_DIR)
	$(TRACE_BINARY) +test=$* +period_ns=$(POWER_PERIOD_NS) +window=$(if $(filter idle,$*),idle,sustained) \
	  +vcd=$(POWER_DIR)/$*.vcd > $(POWER_DIR)/$*.sim.log 2>&1 || { tail -n 20 $(POWER_DIR)/$*.sim.log; exit 1; }
	$(PYTHON) checks/activity.py --vcd $(POWER_DIR)/$*.vcd --log $(POWER_DIR)/$*.sim.log --lef $(CHECK_LEF) \
	  --target $(CHECK_TOP_DEF) trace_top.mdg_tb.dut $(POWER_DIR)/$*_top.act \
	  $(foreach tile,$(CHECK_TILES),--target $(CHECK_TILE_DEF) trace_top.mdg_tb.dut.u_tile_$(tile) \
	    $(POWER_DIR)/$*_tile_$(tile).act) | tee $@.new
	rm -f $(POWER_DIR)/$*.vcd
	mv $@.new $@

POWER_ACTIVITIES = $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).activity)

# Four single-thread sessions side by side: three for the tiles, split by
# run, and one for the top.
POWER_TILE_GROUPS = workload random_data idle,two_tiles
POWER_OPENROAD = openroad -no_init -no_splash -exit -threads 1

$(POWER_DIR)/reports.done: $(POWER_ACTIVITIES) checks/power.tcl flow/common/load.tcl $(CHECK_TILE_LIB)
	@rm -f $(POWER_DIR)/*.json $(POWER_DIR)/*.annotation; pids=""; \
	for group in $(POWER_TILE_GROUPS); do \
	  runs=""; \
	  for run in $${group//,/ }; do \
	    for tile in $(CHECK_TILES); do runs="$$runs $${run}_tile_$$tile $(POWER_DIR)/$${run}_tile_$$tile.act"; done; \
	  done; \
	  POWER_DEF=$(CHECK_TILE_DEF) POWER_SDC=$(TILE_FUNC_SDC) POWER_MACROS="" POWER_ABSTRACTS="" \
	  POWER_OUT=$(POWER_DIR) POWER_RUNS="$$runs" \
	    $(POWER_OPENROAD) checks/power.tcl > $(POWER_DIR)/tile_$${group//,/_}.log 2>&1 & pids="$$pids $$!"; \
	done; \
	POWER_DEF=$(CHECK_TOP_DEF) POWER_SDC=$(TOP_FUNC_SDC) POWER_MACROS="$(CHECK_SRAMS)" \
	POWER_ABSTRACTS="$(CHECK_TILE_LEF) $(CHECK_TILE_LIB)" POWER_OUT=$(POWER_DIR) \
	POWER_RUNS="$(foreach run,$(POWER_RUNS),$(run)_top $(POWER_DIR)/$(run)_top.act)" \
	  $(POWER_OPENROAD) checks/power.tcl > $(POWER_DIR)/top.log 2>&1 & pids="$$pids $$!"; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed = 1 ]; then tail -n 5 $(POWER_DIR)/tile_*.log $(POWER_DIR)/top.log; exit 1; fi
	touch $@

power-estimate: $(POWER_DIR)/reports.done
	@$(call check_timed,power-estimate,$(PYTHON) checks/power_ratios.py --reports $(POWER_DIR) \
	  --runs $(POWER_RUNS) --tiles $(words $(CHECK_TILES)) --top-def $(CHECK_TOP_DEF) \
	  --sram-mw fakeram_256x128=4.0 fakeram_256x64=2.5 --table-out $(POWER_DIR)/power.csv \
	  --report $(CHECKS_DIR)/power.rpt)

# Self-test
#
# Every check must fail on its bad input, and for the reason expected.
CASES = tests/cases
CASE_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(CASES)/gating_tile.lef

define check_case
log=$(CHECKS_DIR)/selftest_$(1).log; \
if $(2) > $$log 2>&1; then \
  failed=$$((failed + 1)); echo "missed $(1): the check passed"; \
elif grep -q -E '$(3)' $$log; then \
  passed=$$((passed + 1)); echo "caught $(1): $$(grep -m 1 -E '$(3)' $$log)"; \
else \
  failed=$$((failed + 1)); echo "missed $(1): failed otherwise, $$(tail -n 1 $$log)"; \
fi;
endef

checks-selftest:
	@mkdir -p $(CHECKS_DIR); passed=0; failed=0; \
	$(call check_case,slvt_tile,$(PYTHON) checks/slvt_share.py --tile-def $(CASES)/slvt_tile_40.def \
	  --top-def $(CASES)/slvt_top_light.def,^FAIL tile SLVT 40.00%) \
	$(call check_case,slvt_chip,$(PYTHON) checks/slvt_share.py --tile-def $(CASES)/slvt_tile_clean.def \
	  --top-def $(CASES)/slvt_top_heavy.def,^FAIL chip SLVT 40.00%) \
	$(call check_case,gating_ungated,$(PYTHON) checks/gating_share.py --tile-def $(CASES)/gating_tile_80.def \
	  --top-def $(CASES)/gating_top.def --lef $(CASE_LEF),^FAIL chip: 10 of 12) \
	$(call check_case,gating_tied_gate,$(PYTHON) checks/gating_share.py --tile-def $(CASES)/gating_tile_80.def \
	  --top-def $(CASES)/gating_top_tied.def --lef $(CASE_LEF),^FAIL chip: 10 of 12) \
	$(call check_case,gating_no_nets,$(PYTHON) checks/gating_share.py --tile-def $(CASES)/slvt_tile_40.def \
	  --top-def $(CASES)/gating_top.def --lef $(CASE_LEF),has no NETS section) \
	$(call check_case,power_idle,$(PYTHON) checks/power_ratios.py --table $(CASES)/power_idle_20.csv,^FAIL idle at 20.0%) \
	$(call check_case,power_unreadable,$(PYTHON) checks/power_ratios.py --reports $(CASES)/power_broken \
	  --top-def $(CASES)/gating_top.def --table-out $(CHECKS_DIR)/selftest_power.csv,unreadable power report) \
	$(call check_case,activity_unnamed,$(PYTHON) checks/activity.py --vcd $(CASES)/activity_unnamed.vcd \
	  --log $(CASES)/activity_window.txt --lef $(CASE_LEF) \
	  --target $(CASES)/gating_tile_80.def tb.dut $(CHECKS_DIR)/selftest_activity.act,0 of 10 flip-flop outputs) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]
