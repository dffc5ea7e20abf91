# Project checks beside sign-off: power ratios, SLVT share and clock gating

CHECKS_DIR = $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_TILE_DEF = $(BUILD)/tile/6_place.def
CHECK_TOP_DEF = $(BUILD)/top/6_place.def
# the shares are judged on the final layouts once they exist
SHARE_TILE_DEF = $(firstword $(wildcard $(BUILD)/tile/final.def) $(CHECK_TILE_DEF))
SHARE_TOP_DEF = $(firstword $(wildcard $(BUILD)/top/final.def) $(CHECK_TOP_DEF))
CHECK_TILE_LEF = $(TOP_TILE_LEF)
CHECK_TILE_LIB = $(TOP_TILE_SLOW)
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

slvt-share:
	@mkdir -p $(CHECKS_DIR)
	@$(call check_timed,slvt-share,$(PYTHON) checks/slvt_share.py --tile-def $(SHARE_TILE_DEF) \
	  --top-def $(SHARE_TOP_DEF) --report $(CHECKS_DIR)/slvt_share.rpt)

# Clock gating share

gating-share:
	@mkdir -p $(CHECKS_DIR)
	@$(call check_timed,gating-share,$(PYTHON) checks/gating_share.py --tile-def $(SHARE_TILE_DEF) \
	  --top-def $(SHARE_TOP_DEF) --lef $(CHECK_LEF) --report $(CHECKS_DIR)/gating_share.rpt)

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

# The layouts are read as they stand and never rebuilt from here. They are
# copied first, so that a stage rerun elsewhere during the reports cannot
# mix two layouts, and a missing one stops the check.
POWER_LAYOUT = $(POWER_DIR)/layout
POWER_LEF = $(filter-out $(CHECK_TILE_LEF),$(CHECK_LEF)) $(POWER_LAYOUT)/minotaur_tile.lef

$(POWER_DIR)/layout.stamp: FORCE
	@rm -rf $(POWER_LAYOUT).new; mkdir -p $(POWER_LAYOUT).new; \
	cp $(CHECK_TILE_DEF) $(POWER_LAYOUT).new/tile.def; cp $(CHECK_TOP_DEF) $(POWER_LAYOUT).new/top.def; \
	cp $(CHECK_TILE_LEF) $(CHECK_TILE_LIB) $(POWER_LAYOUT).new/; \
	(cd $(POWER_LAYOUT).new && sha256sum *) > $@.new; \
	if cmp -s $@.new $@; then rm -rf $@.new $(POWER_LAYOUT).new; \
	else rm -rf $(POWER_LAYOUT); mv $(POWER_LAYOUT).new $(POWER_LAYOUT); mv $@.new $@; fi

$(POWER_DIR)/%.activity: $(TRACE_BINARY) $(POWER_DIR)/layout.stamp checks/activity.py checks/def_reader.py
	@mkdir -p $(POWER_DIR)
	$(TRACE_BINARY) +test=$* +period_ns=$(POWER_PERIOD_NS) +window=$(if $(filter idle,$*),idle,sustained) \
	  +vcd=$(POWER_DIR)/$*.vcd > $(POWER_DIR)/$*.sim.log 2>&1 || { tail -n 20 $(POWER_DIR)/$*.sim.log; exit 1; }
	$(PYTHON) checks/activity.py --vcd $(POWER_DIR)/$*.vcd --log $(POWER_DIR)/$*.sim.log --lef $(POWER_LEF) \
	  --target $(POWER_LAYOUT)/top.def trace_top.mdg_tb.dut $(POWER_DIR)/$*_top.act \
	  $(foreach tile,$(CHECK_TILES),--target $(POWER_LAYOUT)/tile.def trace_top.mdg_tb.dut.u_tile_$(tile) \
	    $(POWER_DIR)/$*_tile_$(tile).act) | tee $@.new
	rm -f $(POWER_DIR)/$*.vcd
	mv $@.new $@

POWER_ACTIVITIES = $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).activity)

# A tile report takes over a minute in one thread. Four sessions share the
# 32 tile reports, two tiles each, and the top follows in one more.
POWER_TILE_GROUPS = 0,1 2,3 4,5 6,7
POWER_OPENROAD = openroad -no_init -no_splash -exit -threads 1

$(POWER_DIR)/reports.done: $(POWER_ACTIVITIES) $(POWER_DIR)/layout.stamp checks/power.tcl flow/common/load.tcl
	@rm -f $(POWER_DIR)/*.json $(POWER_DIR)/*.annotation; start=$$(date +%s); pids=""; \
	for group in $(POWER_TILE_GROUPS); do \
	  runs=""; \
	  for run in $(POWER_RUNS); do \
	    for tile in $${group//,/ }; do runs="$$runs $${run}_tile_$$tile $(POWER_DIR)/$${run}_tile_$$tile.act"; done; \
	  done; \
	  POWER_DEF=$(POWER_LAYOUT)/tile.def POWER_SDC=$(TILE_FUNC_SDC) POWER_MACROS="" POWER_ABSTRACTS="" \
	  POWER_OUT=$(POWER_DIR) POWER_RUNS="$$runs" \
	    $(POWER_OPENROAD) checks/power.tcl > $(POWER_DIR)/tile_$${group//,/_}.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed = 1 ]; then tail -n 5 $(POWER_DIR)/tile_*.log; exit 1; fi; \
	POWER_DEF=$(POWER_LAYOUT)/top.def POWER_SDC=$(TOP_FUNC_SDC) POWER_MACROS="$(CHECK_SRAMS)" \
	POWER_ABSTRACTS="$(POWER_LAYOUT)/minotaur_tile.lef $(POWER_LAYOUT)/minotaur_tile.slow.lib" POWER_OUT=$(POWER_DIR) \
	POWER_RUNS="$(foreach run,$(POWER_RUNS),$(run)_top $(POWER_DIR)/$(run)_top.act)" \
	  $(POWER_OPENROAD) checks/power.tcl > $(POWER_DIR)/top.log 2>&1 || { tail -n 5 $(POWER_DIR)/top.log; exit 1; }; \
	echo "power reports $$(( $$(date +%s) - start )) s"
	touch $@

power-estimate: $(POWER_DIR)/reports.done
	@$(call check_timed,power-estimate,$(PYTHON) checks/power_ratios.py --reports $(POWER_DIR) \
	  --runs $(POWER_RUNS) --tiles $(words $(CHECK_TILES)) --top-def $(POWER_LAYOUT)/top.def \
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
	$(call check_case,slvt_missing_def,$(PYTHON) checks/slvt_share.py --tile-def $(CASES)/no_such_tile.def \
	  --top-def $(CASES)/slvt_top_light.def,No such file) \
	$(call check_case,gating_ungated,$(PYTHON) checks/gating_share.py --tile-def $(CASES)/gating_tile_80.def \
	  --top-def $(CASES)/gating_top.def --lef $(CASE_LEF),^FAIL chip: 10 of 12) \
	$(call check_case,gating_tied_gate,$(PYTHON) checks/gating_share.py --tile-def $(CASES)/gating_tile_80.def \
	  --top-def $(CASES)/gating_top_tied.def --lef $(CASE_LEF),^FAIL chip: 10 of 12) \
	$(call check_case,gating_no_nets,$(PYTHON) checks/gating_share.py --tile-def $(CASES)/slvt_tile_40.def \
	  --top-def $(CASES)/gating_top.def --lef $(CASE_LEF),has no NETS section) \
	$(call check_case,power_idle,$(PYTHON) checks/power_ratios.py --table $(CASES)/power_idle_20.csv,^FAIL idle at 20.0%) \
	$(call check_case,power_unreadable,$(PYTHON) checks/power_ratios.py --reports $(CASES)/power_broken \
	  --top-def $(CASES)/gating_top.def --table-out $(CHECKS_DIR)/selftest_power.csv,unreadable power report) \
	$(call check_case,gate_power_no_window,$(PYTHON) checks/gate_power.py window --run workload \
	  --log $(CASES)/gate_power_no_window.log,no FIGURE full_load_from_ns) \
	$(call check_case,gate_power_two_tiles,$(PYTHON) checks/gate_power.py report \
	  --table $(CASES)/gate_power_two_tiles_40.csv,^FAIL two_tiles at 40.0%) \
	$(call check_case,gate_power_start_dump,$(PYTHON) checks/gate_power.py activity --run workload \
	  --log $(CASES)/gate_power_traced.log --figures $(CASES)/gate_power_traced.log \
	  --start $(CASES)/gate_power_start.saif --window $(CASES)/gate_power_window.saif \
	  --out $(CHECKS_DIR)/selftest_gate_power.saif,QN toggles 2 times in the start file) \
	$(call check_case,power_breakdown_sums,$(PYTHON) checks/power_breakdown.py --runs workload \
	  --work $(CASES)/power_breakdown --levels $(CASES)/power_breakdown --def $(CASES)/power_breakdown/top.def \
	  --tile-lef $(CASES)/power_breakdown/tile.lef,^FAIL workload: own cells of the top sum to 0.0914 mW) \
	$(call check_case,activity_unnamed,$(PYTHON) checks/activity.py --vcd $(CASES)/activity_unnamed.vcd \
	  --log $(CASES)/activity_window.txt --lef $(CASE_LEF) \
	  --target $(CASES)/gating_tile_80.def tb.dut $(CHECKS_DIR)/selftest_activity.act,0 of 10 flip-flop outputs) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# Own sign-off checks of the final layouts: scan shift, flat timing, clock
# skew and slew, and the top's floorplan
#
# Netlists are written from the final DEFs by OpenROAD. The top's placed
# layout stands in for scan shift and the floorplan until its final one
# exists.

OWN_DIR = $(BUILD)/owncheck
OWN_THREADS = 4
OWN_OPENROAD = openroad -no_init -no_splash -exit -threads $(OWN_THREADS)
OWN_TILE_DIR = $(BUILD)/tile
OWN_TOP_DIR = $(BUILD)/top
OWN_TOP_DEF = $(firstword $(wildcard $(OWN_TOP_DIR)/final.def) $(OWN_TOP_DIR)/6_place.def)
OWN_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
OWN_CELL_LEF = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
OWN_SRAM_LEF = $(foreach sram,$(CHECK_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
OWN_TILE_NETLIST = $(OWN_DIR)/minotaur_tile.v
OWN_TOP_NETLIST = $(OWN_DIR)/minotaur_dg.v

# $(call own_netlist,DEF,LEFS,NETLIST) writes the netlist unless it is newer
# than the DEF, and the DEF's hash beside it for the reports
define own_netlist
test -f $(1) || { echo "FAIL missing file $(1)"; exit 1; }; mkdir -p $(OWN_DIR); \
[ $(3) -nt $(1) ] || { sha256sum $(1) > $(3).layout && NETLIST_LEFS="$(2)" NETLIST_DEF=$(1) NETLIST_OUT=$(3) \
  $(OWN_OPENROAD) checks/write_netlist.tcl > $(3).log 2>&1; } || { rm -f $(3); tail -n 20 $(3).log; exit 1; }
endef

OWN_TILE_NETLIST_STEP = $(call own_netlist,$(OWN_TILE_DIR)/final.def,$(OWN_TECH_LEF) $(OWN_CELL_LEF),$(OWN_TILE_NETLIST))
OWN_TOP_NETLIST_STEP = $(call own_netlist,$(OWN_TOP_DEF),$(OWN_TECH_LEF) $(OWN_CELL_LEF) $(OWN_SRAM_LEF) \
	$(TOP_TILE_LEF),$(OWN_TOP_NETLIST))

.PHONY: scan-shift flat-timing clock-skew clock-slew top-check own-checks-selftest

# Scan shift

OWN_SCAN_MODELS = --platform-models $(PLATFORM_DIR)/verilog/stdcell --models checks/models/asap7_seq.v
OWN_SRAM_MODELS = $(foreach sram,$(CHECK_SRAMS),models/$(sram).sv)

scan-shift:
	@$(OWN_TILE_NETLIST_STEP)
	@$(OWN_TOP_NETLIST_STEP)
	@$(call check_timed,scan-shift-tile,$(PYTHON) checks/scan_shift.py --top minotaur_tile \
	  --netlist $(OWN_TILE_NETLIST) --chains $(OWN_TILE_DIR)/scan_chains.txt $(OWN_SCAN_MODELS) \
	  --work $(OWN_DIR)/scan_tile --threads $(OWN_THREADS) --report $(OWN_DIR)/scan_tile.rpt)
	@$(call check_timed,scan-shift-top,$(PYTHON) checks/scan_shift.py --top minotaur_dg \
	  --netlist $(OWN_TOP_NETLIST) $(OWN_TILE_NETLIST) --chains $(OWN_TOP_DIR)/reports/scan_chains.txt \
	  --block-chains $(OWN_TILE_DIR)/scan_chains.txt --blocks 8 $(OWN_SCAN_MODELS) --extra $(OWN_SRAM_MODELS) \
	  --work $(OWN_DIR)/scan_top --threads $(OWN_THREADS) --report $(OWN_DIR)/scan_top.rpt)

# Flat timing, clock skew and clock slew
#
# Two timer sessions run side by side with two threads each. A flat session
# of the whole top took about 4 minutes and 3.7 GB.
OWN_TIMER = sta -no_init -no_splash -exit -threads 2
OWN_TIMER_JOBS = 2
OWN_FLAT_ARGS = --timer "$(OWN_TIMER)" --jobs $(OWN_TIMER_JOBS) --top-netlist $(OWN_TOP_NETLIST) \
	--tile-netlist $(OWN_TILE_NETLIST) --top-dir $(OWN_TOP_DIR) --tile-dir $(OWN_TILE_DIR)

flat-timing:
	@$(OWN_TILE_NETLIST_STEP)
	@$(OWN_TOP_NETLIST_STEP)
	@$(call check_timed,flat-timing,$(PYTHON) checks/flat_timing.py $(OWN_FLAT_ARGS) \
	  --work $(OWN_DIR)/flat_timing --report $(OWN_DIR)/flat_timing.rpt)

# Case analysis on scan_en and test_mode differs by mode, so each mode's
# constraints get a run of their own.
OWN_SKEW_MODES = func shift mbist

clock-skew:
	@$(OWN_TILE_NETLIST_STEP)
	@$(OWN_TOP_NETLIST_STEP)
	@failed=0; for mode in $(OWN_SKEW_MODES); do \
	  start=$$(date +%s); \
	  $(PYTHON) checks/clock_skew.py $(OWN_FLAT_ARGS) --sdc constraints/minotaur_dg.$$mode.sdc \
	    --work $(OWN_DIR)/clock_skew_$$mode --report $(OWN_DIR)/clock_skew_$$mode.rpt || failed=1; \
	  echo "clock-skew $$mode $$(( $$(date +%s) - start )) s"; \
	done; [ $$failed = 0 ]

# Without a -clock_path limit in the constraints this only says so.
clock-slew:
	@mkdir -p $(OWN_DIR)
	@$(call check_timed,clock-slew,$(PYTHON) checks/clock_slew.py $(OWN_FLAT_ARGS) \
	  --work $(OWN_DIR)/clock_slew --report $(OWN_DIR)/clock_slew.rpt)

# The top's floorplan

OWN_TOP_CHECK = $(PYTHON) checks/check_top.py --tile-lef $(TOP_TILE_LEF) --lef $(OWN_CELL_LEF) $(OWN_SRAM_LEF) \
	--chains $(OWN_TOP_DIR)/reports/scan_chains.txt

top-check:
	@mkdir -p $(OWN_DIR)
	@$(call check_timed,top-check,$(OWN_TOP_CHECK) --def $(OWN_TOP_DEF) \
	  $(if $(wildcard $(OWN_TOP_DIR)/final.def),--placed-def $(OWN_TOP_DIR)/6_place.def) --report $(OWN_DIR)/top_check.rpt)

# Self-test
#
# Every check must fail on its bad input, and for the reason expected. The
# flat cases use a netlist of two small blocks, the second one clocked
# eight buffers late.
OWN_PAIR_ARGS = --timer "$(OWN_TIMER)" --jobs $(OWN_TIMER_JOBS) --top flat_pair --tile flat_leaf --tiles 2 \
	--top-netlist $(CASES)/flat_pair.v --tile-netlist $(CASES)/flat_leaf.v --top-spef $(CASES)/flat_pair.spef \
	--tile-spef $(CASES)/flat_leaf.spef --vt RVT --macros ""
OWN_SELFTEST = $(OWN_DIR)/selftest

define own_case
log=$(OWN_SELFTEST)/$(1).log; \
if $(2) > $$log 2>&1; then \
  failed=$$((failed + 1)); echo "missed $(1): the check passed"; \
elif grep -q -E '$(3)' $$log; then \
  passed=$$((passed + 1)); echo "caught $(1): $$(grep -m 1 -E '$(3)' $$log)"; \
else \
  failed=$$((failed + 1)); echo "missed $(1): failed otherwise, $$(tail -n 1 $$log)"; \
fi;
endef

own-checks-selftest:
	@mkdir -p $(OWN_SELFTEST); passed=0; failed=0; \
	$(call own_case,scan_inverted,$(PYTHON) checks/scan_shift.py --top scan_pair \
	  --netlist $(CASES)/scan_inverted.v --chains $(CASES)/scan_inverted_chains.txt $(OWN_SCAN_MODELS) \
	  --work $(OWN_SELFTEST)/scan_inverted --threads $(OWN_THREADS),^scan_in.1.*FAIL) \
	$(call own_case,scan_no_chains,$(PYTHON) checks/scan_shift.py --top scan_pair \
	  --netlist $(CASES)/scan_inverted.v --chains $(CASES)/scan_chains_absent.txt $(OWN_SCAN_MODELS) \
	  --work $(OWN_SELFTEST)/scan_no_chains,^FAIL missing file) \
	$(call own_case,flat_negative,$(PYTHON) checks/flat_timing.py $(OWN_PAIR_ARGS) \
	  --sdc-pattern "$(CASES)/flat_pair.%s.sdc" --modes func --work $(OWN_SELFTEST)/flat_negative,^FAIL func_slow: setup slack) \
	$(call own_case,flat_no_layout,$(PYTHON) checks/flat_timing.py --timer "$(OWN_TIMER)" \
	  --top-netlist $(CASES)/flat_pair.v --tile-netlist $(CASES)/flat_leaf.v --top-dir $(CASES) \
	  --tile-dir $(CASES) --work $(OWN_SELFTEST)/flat_no_layout,^FAIL missing file) \
	$(call own_case,skew_late_block,$(PYTHON) checks/clock_skew.py $(OWN_PAIR_ARGS) \
	  --sdc $(CASES)/flat_pair.func.sdc --work $(OWN_SELFTEST)/skew_late_block,^FAIL slow: a port register) \
	$(call own_case,slew_clock_limit,$(PYTHON) checks/clock_slew.py $(OWN_PAIR_ARGS) \
	  --sdc-glob $(CASES)/flat_pair.func.sdc --sdc-pattern "$(CASES)/flat_pair.%s.sdc" --modes func \
	  --work $(OWN_SELFTEST)/slew_clock_limit,^FAIL func_slow: [0-9]+ clock pins over) \
	$(call own_case,top_misplaced,$(OWN_TOP_CHECK) --def $(OWN_TOP_DEF) --override $(CASES)/top_misplaced.def,tiles not R0: u_tile_5 FN) \
	$(call own_case,top_no_def,$(OWN_TOP_CHECK) --def $(CASES)/top_absent.def,missing file) \
	cp $(CASES)/ir_other_run.json $(OWN_SELFTEST)/ir_other_run.json; \
	touch -d @$$(( $$(stat -c %Y $(CASES)/ir_voltages.csv) + 1 )) $(OWN_SELFTEST)/ir_other_run.json; \
	$(call own_case,ir_other_run,$(PYTHON) checks/ir_pictures.py --voltages $(CASES)/ir_voltages.csv --net VDD \
	  --supply $(OWN_SUPPLY) --def $(CASES)/ir_small.def --signoff-report $(OWN_SELFTEST)/ir_other_run.json --budget-mv 5 \
	  --pixel-um 0.05 --title CASE --source CASE --out $(OWN_SELFTEST)/ir_other_run.png,read another layout) \
	$(call own_case,ir_cut_file,$(PYTHON) checks/ir_pictures.py --voltages $(CASES)/ir_voltages_cut.csv --net VDD \
	  --supply $(OWN_SUPPLY) --def $(CASES)/ir_small.def --budget-mv 5 --pixel-um 0.05 --title CASE --source CASE \
	  --out $(OWN_SELFTEST)/ir_cut_file.png,ir_voltages_cut.csv:3: unparsed line) \
	$(call own_case,ir_report_over,$(PYTHON) checks/ir_report.py --tile-run $(CASES)/ir_tile_run \
	  --tile-def $(CASES)/ir_tile.def --top-run $(CASES)/ir_top_run --top-def $(CASES)/ir_top.def $(OWN_IR_ARGS) \
	  --report $(OWN_SELFTEST)/ir_report_over.rpt --table $(OWN_SELFTEST)/ir_report_over.csv,^FAIL VDD tile plus top 3.17%) \
	$(call own_case,ir_report_stale,$(PYTHON) checks/ir_report.py --tile-run $(CASES)/ir_tile_run \
	  --tile-def $(CASES)/ir_stale/ir_tile.def --top-run $(CASES)/ir_top_run --top-def $(CASES)/ir_top.def \
	  $(OWN_IR_ARGS) --report $(OWN_SELFTEST)/ir_report_stale.rpt --table $(OWN_SELFTEST)/ir_report_stale.csv,read another layout) \
	$(call own_case,ir_report_no_run,$(PYTHON) checks/ir_report.py --tile-run $(CASES)/ir_tile_run \
	  --tile-def $(CASES)/ir_tile.def --top-run $(CASES)/ir_no_top_run --top-def $(CASES)/ir_top.def $(OWN_IR_ARGS) \
	  --report $(OWN_SELFTEST)/ir_report_no_run.rpt --table $(OWN_SELFTEST)/ir_report_no_run.csv,^FAIL missing file) \
	$(call own_case,bumps_under_pitch,$(PYTHON) flow/top/bump_sources.py --def $(CASES)/ir_top.def \
	  --tile-lef $(CASES)/gating_tile.lef --check $(CASES)/bumps_25um.rpt \
	  --out $(OWN_SELFTEST)/bumps_under_pitch.toml,are 25.000 um apart) \
	$(call own_case,ir_layers_cut,$(PYTHON) checks/ir_layers.py --maps $(CASES)/ir_layers --net VSS \
	  --def $(CASES)/ir_top.def --tile-lef $(CASES)/gating_tile.lef --source CASE \
	  --report $(OWN_SELFTEST)/ir_layers_cut.rpt,VSS_M9.csv:3: unparsed line) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# IR drop at 1.25 times full load
#
# Both levels are read from their sign-off runs, each of which must have read
# the final DEF. A run in another folder (such as one made with --only) can be
# given as OWN_TILE_RUN or OWN_TOP_RUN. A missing run fails the report, which
# never falls back to an estimate.
OWN_IR_DIR = $(OWN_DIR)/ir
OWN_TILE_RUN = $(BUILD)/signoff/minotaur_tile
OWN_TOP_RUN = $(BUILD)/signoff/minotaur_dg
OWN_IR_TILE_DEF = $(OWN_TILE_DIR)/final.def
OWN_IR_TOP_DEF = $(OWN_TOP_DIR)/final.def
OWN_SUPPLY = 0.63
OWN_IR_LOAD = 1.25
OWN_IR_LIMIT = 2.4
OWN_IR_TILE_SHARE = 0.8
OWN_IR_TOP_SHARE = 1.6
OWN_IR_ARGS = --supply $(OWN_SUPPLY) --load $(OWN_IR_LOAD) --limit-pct $(OWN_IR_LIMIT) \
	--tile-share-pct $(OWN_IR_TILE_SHARE) --top-share-pct $(OWN_IR_TOP_SHARE)
OWN_PICTURES = runs/pictures
OWN_IR_TITLE = STATIC IR DROP AT $(OWN_IR_LOAD) X FULL LOAD

.PHONY: ir-report ir-pictures ir-top-estimate
ir-pictures: ir-report

# The pictures are drawn after a missed limit too, but not when the report
# could not read a run (exit status 2).
ir-report:
	@mkdir -p $(OWN_IR_DIR) $(OWN_PICTURES)
	@start=$$(date +%s); \
	$(PYTHON) checks/ir_report.py --tile-run $(OWN_TILE_RUN) --tile-def $(OWN_IR_TILE_DEF) \
	  --top-run $(OWN_TOP_RUN) --top-def $(OWN_IR_TOP_DEF) $(OWN_IR_ARGS) \
	  --report $(OWN_IR_DIR)/ir_report.rpt --table $(OWN_IR_DIR)/ir_report.csv && rc=0 || rc=$$?; \
	if [ $$rc -le 1 ]; then \
	  for net in VDD VSS; do \
	    $(PYTHON) checks/ir_pictures.py --voltages $(OWN_TILE_RUN)/ir/$$net.voltage.csv --net $$net \
	      --supply $(OWN_SUPPLY) --def $(OWN_IR_TILE_DEF) --signoff-report $(OWN_TILE_RUN)/report.json \
	      --budget-pct $(OWN_IR_TILE_SHARE) --load-scale $(OWN_IR_LOAD) --pixel-um 0.125 --dot-um 0.5 \
	      --title "MINOTAUR_TILE $$net $(OWN_IR_TITLE)" --source "SIGN-OFF RUN $(OWN_TILE_RUN) AT SS" \
	      --out $(OWN_PICTURES)/ir_tile_$$net.png || rc=1; \
	    $(PYTHON) checks/ir_pictures.py --voltages $(OWN_TOP_RUN)/ir/$$net.voltage.csv --net $$net \
	      --supply $(OWN_SUPPLY) --def $(OWN_IR_TOP_DEF) --lef $(TOP_TILE_LEF) $(OWN_SRAM_LEF) \
	      --signoff-report $(OWN_TOP_RUN)/report.json --bumps $(OWN_TOP_DIR)/reports/bumps.rpt \
	      --budget-pct $(OWN_IR_TOP_SHARE) --load-scale $(OWN_IR_LOAD) --pixel-um 1 --dot-um 2 \
	      --title "MINOTAUR_DG $$net $(OWN_IR_TITLE)" \
	      --source "SIGN-OFF RUN $(OWN_TOP_RUN) AT SS" --out $(OWN_PICTURES)/ir_top_$$net.png || rc=1; \
	  done; \
	fi; \
	echo "ir-report $$(( $$(date +%s) - start )) s"; exit $$rc

# The top's grid analysis with 10 mW a tile, fed at the bumps (about 16
# minutes). It is an estimate for a top without a sign-off run, so it stays
# out of ir-report and its pictures stay in the build folder.
OWN_IR_ESTIMATE = $(OWN_IR_DIR)/estimate
OWN_IR_ENV = IR_VT="$(TOP_VT)" IR_TILE_LEF=$(TOP_TILE_LEF) IR_TILE_SLOW=$(TOP_TILE_SLOW) IR_TILE_FAST=$(TOP_TILE_FAST) \
	IR_DEF=$(OWN_TOP_DIR)/final.def IR_SDC=$(TOP_FUNC_SDC) IR_SPEF=$(OWN_TOP_DIR)/final.spef \
	IR_LIMITS=signoff/minotaur_dg.limits.toml IR_BUMPS=$(OWN_TOP_DIR)/reports/bumps.rpt IR_SUPPLY=$(OWN_SUPPLY) \
	IR_OUT=$(OWN_IR_ESTIMATE)

ir-top-estimate:
	@mkdir -p $(OWN_IR_ESTIMATE)
	@start=$$(date +%s); \
	$(OWN_IR_ENV) $(OWN_OPENROAD) checks/ir_top.tcl > $(OWN_IR_ESTIMATE)/top.log 2>&1 \
	  || { tail -n 20 $(OWN_IR_ESTIMATE)/top.log; exit 1; }; \
	echo "grid analysis of the top $$(( $$(date +%s) - start )) s"
	@for net in VDD VSS; do \
	  $(PYTHON) checks/ir_pictures.py --voltages $(OWN_IR_ESTIMATE)/top_$$net.csv --net $$net --supply $(OWN_SUPPLY) \
	    --def $(OWN_TOP_DIR)/final.def --lef $(TOP_TILE_LEF) $(OWN_SRAM_LEF) --budget-pct $(OWN_IR_TOP_SHARE) \
	    --pixel-um 1 --dot-um 2 --title "MINOTAUR_DG $$net STATIC IR DROP, ESTIMATE" \
	    --source "OPENROAD GRID ANALYSIS OF THE FINAL TOP AT SS WITH 0.01 W A TILE, FED AT THE BUMPS" \
	    --out $(OWN_IR_ESTIMATE)/ir_top_$$net.png || exit 1; \
	done

# The top's drop on each layer, for finding where it lies: the final top fed
# at the bumps with the sign-off run's powers, about 12 minutes a net. The
# heat maps fill only in a GUI session, which runs offscreen here.
OWN_IR_LAYERS = $(OWN_IR_DIR)/layers
OWN_IR_LAYERS_NETS = VDD VSS
OWN_IR_LAYERS_BUMPS = $(OWN_TOP_DIR)/reports/bumps.rpt
OWN_IR_LAYERS_ENV = IR_TILE_LEF=$(TOP_TILE_LEF) IR_DEF=$(OWN_IR_TOP_DEF) IR_POWER=$(OWN_TOP_RUN)/power/instances.tsv \
	IR_TILE_REPORT=$(OWN_TILE_RUN)/report.json IR_LIMITS=signoff/minotaur_dg.limits.toml IR_BUMPS=$(OWN_IR_LAYERS_BUMPS) \
	IR_SUPPLY=$(OWN_SUPPLY) IR_BIN_UM=2 IR_OUT=$(OWN_IR_LAYERS)

.PHONY: ir-layers
ir-layers:
	@mkdir -p $(OWN_IR_LAYERS)
	@for net in $(OWN_IR_LAYERS_NETS); do \
	  rm -f $(OWN_IR_LAYERS)/$${net}_*.csv; start=$$(date +%s); \
	  $(OWN_IR_LAYERS_ENV) IR_NET=$$net QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -no_splash -threads $(OWN_THREADS) checks/ir_layers.tcl > $(OWN_IR_LAYERS)/$$net.log 2>&1; \
	  grep -h '^FAIL\|^power\|Worstcase IR drop' $(OWN_IR_LAYERS)/$$net.log; \
	  echo "grid analysis of $$net $$(( $$(date +%s) - start )) s"; \
	  $(PYTHON) checks/ir_layers.py --maps $(OWN_IR_LAYERS) --net $$net --def $(OWN_IR_TOP_DEF) --tile-lef $(TOP_TILE_LEF) \
	    --source "powers of $(OWN_TOP_RUN), bumps of $(OWN_IR_LAYERS_BUMPS)" --report $(OWN_IR_LAYERS)/$$net.rpt || exit 1; \
	done

include checks/power.mk
include checks/spine_wires.mk
include checks/crosstalk.mk
include checks/crosstalk_split.mk
