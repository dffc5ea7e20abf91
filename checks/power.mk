# Power from gate-level activity of the final netlists

GATE_POWER_DIR = $(BUILD)/power-work
GATE_POWER_RUNS = workload idle two_tiles random_data
GATE_POWER_THREADS = 3
GATE_POWER_LAYOUT = $(GATE_POWER_DIR)/layout
GATE_POWER_NETLISTS = $(GATE_POWER_DIR)/minotaur_tile.v $(GATE_POWER_DIR)/minotaur_dg.v
GATE_POWER_OPENROAD = openroad -no_init -no_splash -exit -threads $(GATE_POWER_THREADS)

# Windows given by hand for trials, as RUN=FROM:TO in ns. The reports are
# then written, but the check fails.
GATE_POWER_GIVEN ?=

# GATE_POWER_KEEP_LAYOUT=1 reports again on the copies of the last run,
# while the flow rebuilds the layouts.
GATE_POWER_KEEP_LAYOUT ?=

$(GATE_POWER_LAYOUT)/layout.txt: FORCE
	@mkdir -p $(GATE_POWER_DIR)
	@if [ -n "$(GATE_POWER_KEEP_LAYOUT)" ] && [ -f $@ ]; then echo "layout kept"; else \
	  $(PYTHON) checks/gate_power.py layout --tile-dir $(OWN_TILE_DIR) --top-dir $(OWN_TOP_DIR) \
	    --tile-lef $(TOP_TILE_LEF) --out $(GATE_POWER_LAYOUT); \
	fi

# Netlists
#
# A netlist is written again only for a DEF of new content, so that new
# parasitics alone never rebuild the model.
#   $(call gate_power_netlist,DEF,LEFS)
define gate_power_netlist
hash=$$(sha256sum $(1) | cut -d ' ' -f 1); \
if [ -f $@ ] && [ "$$(cat $@.layout 2>/dev/null)" = "$$hash" ]; then exit 0; fi; \
rm -f $@ $@.layout; \
NETLIST_LEFS="$(2)" NETLIST_DEF=$(1) NETLIST_OUT=$@ $(GATE_POWER_OPENROAD) checks/write_netlist.tcl > $@.log 2>&1 \
  || { rm -f $@; tail -n 20 $@.log; exit 1; }; \
echo $$hash > $@.layout
endef

$(GATE_POWER_DIR)/minotaur_tile.v: $(GATE_POWER_LAYOUT)/layout.txt checks/write_netlist.tcl
	@$(call gate_power_netlist,$(GATE_POWER_LAYOUT)/tile.def,$(OWN_TECH_LEF) $(OWN_CELL_LEF))

$(GATE_POWER_DIR)/minotaur_dg.v: $(GATE_POWER_LAYOUT)/layout.txt checks/write_netlist.tcl
	@$(call gate_power_netlist,$(GATE_POWER_LAYOUT)/top.def,$(OWN_TECH_LEF) $(OWN_CELL_LEF) $(OWN_SRAM_LEF) \
	  $(GATE_POWER_LAYOUT)/minotaur_tile.lef)

# Gate-level model
#
# The kit's cell models and the own sequential models come in a copy for
# each threshold flavour. The build takes most of the check's time, so the
# file list carries a digest of every file and option, and the model is
# rebuilt only when one of them changes.
GATE_POWER_MODEL = $(GATE_POWER_DIR)/model/power_model
GATE_POWER_SOURCES = tb/mdg_model.sv tb/mdg_tb.sv $(GATE_POWER_NETLISTS) $(OWN_SRAM_MODELS) \
	tests/power_gates/window_saif.cpp
GATE_POWER_VERILATOR = verilator --cc --exe --build -j $(GATE_POWER_THREADS) --timing --trace-saif --trace-underscore \
	--prefix Vpower_model --top-module mdg_tb --x-initial unique --x-assign unique \
	-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY

$(GATE_POWER_DIR)/model.f: $(GATE_POWER_SOURCES) checks/models/asap7_seq.v checks/gate_power.py checks/scan_shift.py
	@$(PYTHON) checks/gate_power.py models --platform-models $(PLATFORM_DIR)/verilog/stdcell \
	  --models checks/models/asap7_seq.v --sources $(GATE_POWER_SOURCES) --settings "$(GATE_POWER_VERILATOR)" \
	  --work $(GATE_POWER_DIR) --out $@

$(GATE_POWER_MODEL): $(GATE_POWER_DIR)/model.f
	@rm -rf $(GATE_POWER_DIR)/model; start=$$(date +%s); \
	$(GATE_POWER_VERILATOR) -f $< -Mdir $(GATE_POWER_DIR)/model -o power_model > $(GATE_POWER_DIR)/model.log 2>&1 \
	  || { tail -n 40 $(GATE_POWER_DIR)/model.log; exit 1; }; \
	echo "gate-level model $$(( $$(date +%s) - start )) s"

# Runs
#
# Each bench run goes twice, because its window is known only from its own
# FIGURE lines: once plain, and once more with SAIF activity over the window.
# Registers without a reset start from the same random values both times.
GATE_POWER_PLUSARGS = +period_ns=$(POWER_PERIOD_NS) +verilator+rand+reset+2 +verilator+seed+7

$(GATE_POWER_DIR)/%.bench.log: $(GATE_POWER_MODEL)
	@$(GATE_POWER_MODEL) +test=$* $(GATE_POWER_PLUSARGS) > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	@mv $@.new $@

.SECONDARY: $(foreach run,$(GATE_POWER_RUNS),$(GATE_POWER_DIR)/$(run).bench.log)

$(GATE_POWER_DIR)/given.stamp: FORCE
	@mkdir -p $(GATE_POWER_DIR); echo "$(GATE_POWER_GIVEN)" > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GATE_POWER_DIR)/%.saif: $(GATE_POWER_DIR)/%.bench.log $(GATE_POWER_DIR)/given.stamp checks/gate_power.py
	@given="$(patsubst $*=%,%,$(filter $*=%,$(GATE_POWER_GIVEN)))"; \
	if [ -n "$$given" ]; then \
	  window=$$($(PYTHON) checks/gate_power.py window --run $* --given $$given) || exit 1; figures=""; \
	else \
	  window=$$($(PYTHON) checks/gate_power.py window --run $* --log $<) || exit 1; \
	  figures="--figures $<"; \
	fi; \
	start=$$(date +%s); \
	$(GATE_POWER_MODEL) +test=$* $(GATE_POWER_PLUSARGS) $$window +power_saif=$(GATE_POWER_DIR)/$* \
	  > $(GATE_POWER_DIR)/$*.traced.log 2>&1 || { tail -n 20 $(GATE_POWER_DIR)/$*.traced.log; exit 1; }; \
	$(PYTHON) checks/gate_power.py activity --run $* --log $(GATE_POWER_DIR)/$*.traced.log $$figures \
	  --start $(GATE_POWER_DIR)/$*.start.saif --window $(GATE_POWER_DIR)/$*.window.saif --out $@; \
	rm -f $(GATE_POWER_DIR)/$*.start.saif $(GATE_POWER_DIR)/$*.window.saif; \
	echo "$* $$window $$(( $$(date +%s) - start )) s"

# Power

GATE_POWER_ENV = FLAT_TOP=minotaur_dg FLAT_TILE=minotaur_tile FLAT_TILE_COUNT=$(words $(CHECK_TILES)) \
	FLAT_TOP_NETLIST=$(GATE_POWER_DIR)/minotaur_dg.v FLAT_TILE_NETLIST=$(GATE_POWER_DIR)/minotaur_tile.v \
	FLAT_TOP_SPEF=$(GATE_POWER_LAYOUT)/top.spef FLAT_TILE_SPEF=$(GATE_POWER_LAYOUT)/tile.spef \
	FLAT_VT="$(TOP_VT)" FLAT_MACROS="$(CHECK_SRAMS)" GATE_POWER_SDC=$(TOP_FUNC_SDC) \
	GATE_POWER_SCOPE=TOP/mdg_tb/dut GATE_POWER_UNANNOTATED=0.02 GATE_POWER_OUT=$(GATE_POWER_DIR)

# The router's timer reads the flat design and reports in seconds, where sta
# took six minutes for the first report.
$(GATE_POWER_DIR)/levels.done: PNR_THREADS = $(GATE_POWER_THREADS)
$(GATE_POWER_DIR)/levels.done: $(foreach run,$(GATE_POWER_RUNS),$(GATE_POWER_DIR)/$(run).saif) \
		$(GATE_POWER_LAYOUT)/layout.txt checks/gate_power.tcl checks/flat_load.tcl
	@rm -f $@; start=$$(date +%s); \
	$(GATE_POWER_ENV) GATE_POWER_RUNS="$(foreach run,$(GATE_POWER_RUNS),$(run) $(GATE_POWER_DIR)/$(run).saif)" \
	  $(PNR_TCL) checks/gate_power.tcl > $(GATE_POWER_DIR)/power.log 2>&1 \
	  || { grep -E '^FAIL|Error' $(GATE_POWER_DIR)/power.log || tail -n 20 $(GATE_POWER_DIR)/power.log; exit 1; }; \
	echo "power session $$(( $$(date +%s) - start )) s"
	@touch $@

.PHONY: power-report
power-report:
	@start=$$(date +%s); $(MAKE) --no-print-directory $(GATE_POWER_DIR)/levels.done && rc=0 || rc=$$?; \
	if [ $$rc = 0 ]; then \
	  $(PYTHON) checks/gate_power.py report --runs $(GATE_POWER_RUNS) --tiles $(words $(CHECK_TILES)) \
	    --levels $(GATE_POWER_DIR) --layout $(GATE_POWER_LAYOUT)/layout.txt --period-ns $(POWER_PERIOD_NS) \
	    --sram-mw fakeram_256x128=4.0 fakeram_256x64=2.5 \
	    --table-out $(GATE_POWER_DIR)/power.csv --report $(GATE_POWER_DIR)/power.rpt && rc=0 || rc=$$?; \
	else \
	  echo "FAIL the power reports were not made"; \
	fi; \
	echo "power-report $$(( $$(date +%s) - start )) s"; exit $$rc

# Breakdown of the top's own cells
#
# It reads what power-report left and never remakes it, so a missing file
# fails the breakdown instead of starting the simulations again.
GATE_POWER_BREAKDOWN = $(GATE_POWER_DIR)/breakdown

.PHONY: power-breakdown
power-breakdown: PNR_THREADS = $(GATE_POWER_THREADS)
power-breakdown:
	@start=$$(date +%s); mkdir -p $(GATE_POWER_BREAKDOWN); \
	rm -f $(GATE_POWER_BREAKDOWN)/cells.txt $(GATE_POWER_BREAKDOWN)/*.power $(GATE_POWER_DIR)/breakdown.rpt; \
	$(GATE_POWER_ENV) POWER_BREAKDOWN_OUT=$(GATE_POWER_BREAKDOWN) \
	  GATE_POWER_RUNS="$(foreach run,$(GATE_POWER_RUNS),$(run) $(GATE_POWER_DIR)/$(run).saif)" \
	  $(PNR_TCL) checks/power_breakdown.tcl > $(GATE_POWER_BREAKDOWN)/session.log 2>&1 \
	  || { grep -E '^FAIL|Error' $(GATE_POWER_BREAKDOWN)/session.log || tail -n 20 $(GATE_POWER_BREAKDOWN)/session.log; \
	    echo "FAIL the power session of the breakdown"; exit 1; }; \
	$(PYTHON) checks/power_breakdown.py --runs $(GATE_POWER_RUNS) --work $(GATE_POWER_BREAKDOWN) \
	  --levels $(GATE_POWER_DIR) --def $(GATE_POWER_LAYOUT)/top.def --tile-lef $(GATE_POWER_LAYOUT)/minotaur_tile.lef \
	  --layout $(GATE_POWER_LAYOUT)/layout.txt --report $(GATE_POWER_DIR)/breakdown.rpt > /dev/null && rc=0 || rc=$$?; \
	if [ -f $(GATE_POWER_DIR)/breakdown.rpt ]; then grep -E '^(FAIL|PASS)' $(GATE_POWER_DIR)/breakdown.rpt; fi; \
	echo "power-breakdown $$(( $$(date +%s) - start )) s"; exit $$rc

# Other pairs of tiles
#
# The two-tile workload on each pair of tests/pairs, from the bench derived
# there. The pairs share one gate-level model of their own. Their power
# session reads full load and two_tiles from power-report's activity, which
# make takes as it stands and builds only when it is missing or stale.
include tests/pairs/pairs.mk

PAIR_POWER_DIR = $(GATE_POWER_DIR)/pairs
PAIR_POWER_MODEL = $(PAIR_POWER_DIR)/model/power_model
PAIR_POWER_SOURCES = $(patsubst tb/mdg_tb.sv,$(PAIR_BENCH),$(GATE_POWER_SOURCES))
PAIR_POWER_RUNS = $(foreach pair,$(PAIR_TILES),pair_$(pair))
PAIR_POWER_SAME = $(if $(filter 03,$(PAIR_TILES)),--same pair_03=two_tiles)

$(PAIR_POWER_DIR)/model.f: $(PAIR_POWER_SOURCES) checks/models/asap7_seq.v checks/gate_power.py checks/scan_shift.py
	@mkdir -p $(PAIR_POWER_DIR)
	@$(PYTHON) checks/gate_power.py models --platform-models $(PLATFORM_DIR)/verilog/stdcell \
	  --models checks/models/asap7_seq.v --sources $(PAIR_POWER_SOURCES) --settings "$(GATE_POWER_VERILATOR)" \
	  --work $(PAIR_POWER_DIR) --out $@

$(PAIR_POWER_MODEL): $(PAIR_POWER_DIR)/model.f
	@rm -rf $(PAIR_POWER_DIR)/model; start=$$(date +%s); \
	$(GATE_POWER_VERILATOR) -f $< -Mdir $(PAIR_POWER_DIR)/model -o power_model > $(PAIR_POWER_DIR)/model.log 2>&1 \
	  || { tail -n 40 $(PAIR_POWER_DIR)/model.log; exit 1; }; \
	echo "gate-level model of the pairs $$(( $$(date +%s) - start )) s"

$(PAIR_POWER_DIR)/pair_%.bench.log: $(PAIR_POWER_MODEL)
	@$(PAIR_POWER_MODEL) +test=two_tiles +pair_tiles=$* $(GATE_POWER_PLUSARGS) > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	@mv $@.new $@

.SECONDARY: $(foreach run,$(PAIR_POWER_RUNS),$(PAIR_POWER_DIR)/$(run).bench.log)

$(PAIR_POWER_DIR)/pair_%.saif: $(PAIR_POWER_DIR)/pair_%.bench.log checks/gate_power.py checks/power_pairs.py
	@window=$$($(PYTHON) checks/power_pairs.py window --run pair_$* --log $<) || exit 1; \
	start=$$(date +%s); \
	$(PAIR_POWER_MODEL) +test=two_tiles +pair_tiles=$* $(GATE_POWER_PLUSARGS) $$window \
	  +power_saif=$(PAIR_POWER_DIR)/pair_$* > $(PAIR_POWER_DIR)/pair_$*.traced.log 2>&1 \
	  || { tail -n 20 $(PAIR_POWER_DIR)/pair_$*.traced.log; exit 1; }; \
	$(PYTHON) checks/power_pairs.py activity --run pair_$* --log $(PAIR_POWER_DIR)/pair_$*.traced.log --figures $< \
	  --start $(PAIR_POWER_DIR)/pair_$*.start.saif --window $(PAIR_POWER_DIR)/pair_$*.window.saif --out $@; \
	rm -f $(PAIR_POWER_DIR)/pair_$*.start.saif $(PAIR_POWER_DIR)/pair_$*.window.saif; \
	echo "pair_$* $$window $$(( $$(date +%s) - start )) s"

# Full load and two_tiles come into the session as power-report left them.
# The session stalled on a run whose activity repeated the run before it
# (pair_03 after two_tiles, 26 minutes without a result where a run takes
# seconds), so full load goes between them. A stalled session fails at the
# time-out.
PAIR_POWER_SESSION_RUNS = two_tiles $(GATE_POWER_DIR)/two_tiles.saif workload $(GATE_POWER_DIR)/workload.saif \
	$(foreach run,$(PAIR_POWER_RUNS),$(run) $(PAIR_POWER_DIR)/$(run).saif)
PAIR_POWER_TIMEOUT = 1800

$(PAIR_POWER_DIR)/levels.done: PNR_THREADS = $(GATE_POWER_THREADS)
$(PAIR_POWER_DIR)/levels.done: $(GATE_POWER_DIR)/workload.saif $(GATE_POWER_DIR)/two_tiles.saif \
		$(foreach run,$(PAIR_POWER_RUNS),$(PAIR_POWER_DIR)/$(run).saif) \
		$(GATE_POWER_LAYOUT)/layout.txt checks/gate_power.tcl checks/flat_load.tcl
	@rm -f $@; start=$$(date +%s); \
	$(GATE_POWER_ENV) GATE_POWER_OUT=$(PAIR_POWER_DIR) GATE_POWER_RUNS="$(PAIR_POWER_SESSION_RUNS)" \
	  timeout $(PAIR_POWER_TIMEOUT) $(PNR_TCL) checks/gate_power.tcl > $(PAIR_POWER_DIR)/power.log 2>&1 && rc=0 || rc=$$?; \
	if [ $$rc = 124 ]; then echo "FAIL the power session of the pairs ran past $(PAIR_POWER_TIMEOUT) s"; exit 1; fi; \
	if [ $$rc != 0 ]; then \
	  grep -E '^FAIL|Error' $(PAIR_POWER_DIR)/power.log || tail -n 20 $(PAIR_POWER_DIR)/power.log; exit 1; \
	fi; \
	echo "power session of the pairs $$(( $$(date +%s) - start )) s"
	@touch $@

PAIR_POWER_REPORT = $(PYTHON) checks/power_pairs.py report --full workload --tiles $(words $(CHECK_TILES)) \
	--period-ns $(POWER_PERIOD_NS)

.PHONY: power-pairs power-pairs-selftest
power-pairs:
	@start=$$(date +%s); $(MAKE) --no-print-directory $(PAIR_POWER_DIR)/levels.done && rc=0 || rc=$$?; \
	if [ $$rc = 0 ]; then \
	  $(PAIR_POWER_REPORT) --runs two_tiles $(PAIR_POWER_RUNS) --levels $(PAIR_POWER_DIR) \
	    --activity $(GATE_POWER_DIR) $(PAIR_POWER_DIR) --layout $(GATE_POWER_LAYOUT)/layout.txt $(PAIR_POWER_SAME) \
	    --report $(PAIR_POWER_DIR)/pairs.rpt && rc=0 || rc=$$?; \
	else \
	  echo "FAIL the power reports of the pairs were not made"; \
	fi; \
	echo "power-pairs $$(( $$(date +%s) - start )) s"; exit $$rc

# Self-test of the pairs
#
# The report must fail a pair over the limit and a pair_03 whose activity is
# not that of two_tiles, and the derivation a bench whose two-tile run sets
# the tile enable twice.
PAIR_CASES = $(CASES)/power_pairs
PAIR_CASE_ARGS = --levels $(PAIR_CASES) --activity $(PAIR_CASES) --layout $(PAIR_CASES)/layout.txt

power-pairs-selftest:
	@mkdir -p $(CHECKS_DIR); passed=0; failed=0; \
	$(call check_case,power_pairs_over,$(PAIR_POWER_REPORT) --runs pair_81 $(PAIR_CASE_ARGS),^FAIL pair_81 at 40.0%) \
	$(call check_case,power_pairs_control,$(PAIR_POWER_REPORT) --runs two_tiles pair_03 --same pair_03=two_tiles \
	  $(PAIR_CASE_ARGS),^FAIL pair_03 does not repeat two_tiles) \
	$(call check_case,power_pairs_missing,$(PAIR_POWER_REPORT) --runs pair_18 $(PAIR_CASE_ARGS),^FAIL 0 window records of pair_18) \
	$(call check_case,pairs_bench_twice,$(PYTHON) tests/pairs/derive_bench.py --bench $(CASES)/pairs_bench_twice.sv \
	  --out $(CHECKS_DIR)/selftest_pairs_bench.sv,holds .reg_write.16.h0000. 32.h03.;. 2 times) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]
