# RUNBIST on the final netlists of the top and its eight tiles

BIST_GATES_DIR = $(BUILD)/bist-work
BIST_GATES_LAYOUT = $(BIST_GATES_DIR)/layout
BIST_GATES_TILE_DIR = $(BUILD)/tile
BIST_GATES_TOP_DIR = $(BUILD)/top
BIST_GATES_OPENROAD = openroad -no_init -no_splash -exit -threads 2
BIST_GATES_BENCH = tests/bist_gates/bist_gates_tb.sv
BIST_GATES_SRAMS = models/fakeram_256x128.sv models/fakeram_256x64.sv

# Layout
#
# The final DEFs, their parasitics and the tile abstract that the top was
# built with are copied first, so that a layout rebuilt during the runs cannot
# mix into them. Netlists and SDF are written again only when a copy's hash
# changes.
$(BIST_GATES_DIR)/layout.stamp: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) tests/bist_gates/snapshot.py --tile-dir $(BIST_GATES_TILE_DIR) --top-dir $(BIST_GATES_TOP_DIR) \
	  --tile-lef $(TOP_TILE_LEF) --out $(BIST_GATES_LAYOUT) --stamp $@

$(BIST_GATES_DIR)/minotaur_tile.v: $(BIST_GATES_DIR)/layout.stamp checks/write_netlist.tcl
	NETLIST_LEFS="$(OWN_TECH_LEF) $(OWN_CELL_LEF)" NETLIST_DEF=$(BIST_GATES_LAYOUT)/tile.def NETLIST_OUT=$@ \
	  $(BIST_GATES_OPENROAD) checks/write_netlist.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

$(BIST_GATES_DIR)/minotaur_dg.v: $(BIST_GATES_DIR)/layout.stamp checks/write_netlist.tcl
	NETLIST_LEFS="$(OWN_TECH_LEF) $(OWN_CELL_LEF) $(OWN_SRAM_LEF) $(BIST_GATES_LAYOUT)/minotaur_tile.lef" \
	  NETLIST_DEF=$(BIST_GATES_LAYOUT)/top.def NETLIST_OUT=$@ \
	  $(BIST_GATES_OPENROAD) checks/write_netlist.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

# SDF at SS and FF
#
# Each corner takes a timer session of about 4 minutes and 3.7 GB, with the
# tile's parasitics read into every tile instance. The two run side by side.
BIST_GATES_SDF = $(BIST_GATES_DIR)/sdf
BIST_GATES_TIMER = sta -no_init -no_splash -exit -threads 1
BIST_GATES_SDF_ENV = FLAT_TOP=minotaur_dg FLAT_TILE=minotaur_tile FLAT_TILE_COUNT=8 \
	FLAT_TOP_NETLIST=$(BIST_GATES_DIR)/minotaur_dg.v FLAT_TILE_NETLIST=$(BIST_GATES_DIR)/minotaur_tile.v \
	FLAT_TOP_SPEF=$(BIST_GATES_LAYOUT)/top.spef FLAT_TILE_SPEF=$(BIST_GATES_LAYOUT)/tile.spef \
	FLAT_VT="RVT LVT SLVT" FLAT_MACROS="$(CHECK_SRAMS)" FLAT_SDC=constraints/minotaur_dg.mbist.sdc

$(BIST_GATES_SDF)/slow.sdf $(BIST_GATES_SDF)/fast.sdf &: $(BIST_GATES_DIR)/minotaur_dg.v $(BIST_GATES_DIR)/minotaur_tile.v \
		tests/bist_gates/write_sdf.tcl checks/flat_load.tcl flow/common/load.tcl $(TOP_SDC_FILES)
	@mkdir -p $(BIST_GATES_SDF); rm -f $(BIST_GATES_SDF)/*.sdf; start=$$(date +%s); pids=""; \
	for corner in slow fast; do \
	  $(BIST_GATES_SDF_ENV) FLAT_CORNER=$$corner SDF_OUT=$(BIST_GATES_SDF)/$$corner.sdf \
	    $(BIST_GATES_TIMER) tests/bist_gates/write_sdf.tcl > $(BIST_GATES_SDF)/$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in slow fast; do \
	  grep -q '^summary ' $(BIST_GATES_SDF)/$$corner.log || failed=1; \
	done; \
	if [ $$failed = 1 ]; then grep -h -m 1 -E '^FAIL|rror' $(BIST_GATES_SDF)/*.log; rm -f $(BIST_GATES_SDF)/*.sdf; exit 1; fi; \
	echo "SDF at SS and FF $$(( $$(date +%s) - start )) s"

# Cell models
#
# Combinational cells take the kit's models. Flip-flops, latches and clock
# gates take either the project's zero-delay models, which update in the
# nonblocking region and so stay free of races along the clock tree, or the
# kit's own. The kit names its RVT cells only, so each file is copied for the
# LVT and SLVT names.
BIST_GATES_STDCELL = $(PLATFORM_DIR)/verilog/stdcell
BIST_GATES_MODELS = $(BIST_GATES_DIR)/models

$(BIST_GATES_DIR)/models.stamp: checks/models/asap7_seq.v
	@rm -rf $(BIST_GATES_MODELS); mkdir -p $(BIST_GATES_MODELS)
	@for group in AO INVBUF OA SIMPLE SEQ; do \
	  found=$$(ls $(BIST_GATES_STDCELL)/asap7sc7p5t_$${group}_RVT_*.v 2> /dev/null || true); \
	  [ $$(echo $$found | wc -w) = 1 ] || { echo "FAIL expected one $$group model under $(BIST_GATES_STDCELL)"; exit 1; }; \
	  for vt in R L SL; do sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$found > $(BIST_GATES_MODELS)/kit_$${group}_$$vt.v; done; \
	done
	@for vt in R L SL; do \
	  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" checks/models/asap7_seq.v > $(BIST_GATES_MODELS)/own_SEQ_$$vt.v; \
	done
	@touch $@

# File lists: the RTL as reference, and the netlists with either set of sequential models
BIST_GATES_NETLISTS = $(BIST_GATES_DIR)/minotaur_dg.v $(BIST_GATES_DIR)/minotaur_tile.v

$(BIST_GATES_DIR)/probe_gates.sv: $(BIST_GATES_DIR)/minotaur_dg.v tests/bist_gates/done_probe.py
	$(PYTHON) tests/bist_gates/done_probe.py --netlist $< --out $@

$(BIST_GATES_DIR)/probe_rtl.sv: tests/bist_gates/done_probe.py
	@mkdir -p $(@D)
	$(PYTHON) tests/bist_gates/done_probe.py --out $@

$(BIST_GATES_DIR)/rtl.f: $(BIST_GATES_BENCH) $(BIST_GATES_DIR)/probe_rtl.sv $(TB_RTL) $(BIST_GATES_SRAMS) \
		models/ICGx1_ASAP7_75t_R.sv
	printf '%s\n' $^ > $@

$(BIST_GATES_DIR)/gates_%.f: $(BIST_GATES_BENCH) $(BIST_GATES_DIR)/probe_gates.sv $(BIST_GATES_NETLISTS) \
		$(BIST_GATES_DIR)/models.stamp
	{ printf '%s\n' $(BIST_GATES_BENCH) $(BIST_GATES_DIR)/probe_gates.sv $(BIST_GATES_NETLISTS) $(BIST_GATES_SRAMS); \
	  ls $(BIST_GATES_MODELS)/kit_{AO,INVBUF,OA,SIMPLE}_*.v $(BIST_GATES_MODELS)/$*_SEQ_*.v; } > $@

# Runs
#
# Each case runs on the RTL first. Its done cycle is then asked of the
# netlist runs: in zero delay they must finish on exactly the RTL's clk cycle,
# and with SDF within one cycle of it, because the delays move the tck edge
# against the clk edges at the request's synchronizer. The SDF runs take the
# kit's sequential models, which carry the timing, the maximum delays at SS and
# the minimum delays at FF.
BIST_GATES_CASES = clean map0 map1 optable
BIST_GATES_STUCK_clean =
BIST_GATES_STUCK_map0 = +stuck_sram=u_map0 +stuck_row=17 +stuck_bit=100 +stuck_value=0
BIST_GATES_STUCK_map1 = +stuck_sram=u_map1 +stuck_row=200 +stuck_bit=127 +stuck_value=1
BIST_GATES_STUCK_optable = +stuck_sram=u_optable +stuck_row=255 +stuck_bit=63 +stuck_value=0
BIST_GATES_EXPECT_clean = 0001
BIST_GATES_EXPECT_map0 = 0011
BIST_GATES_EXPECT_map1 = 0101
BIST_GATES_EXPECT_optable = 1001
BIST_GATES_PERIOD_NS = 0.909
BIST_GATES_LISTS = $(BIST_GATES_DIR)/rtl.f $(BIST_GATES_DIR)/gates_own.f $(BIST_GATES_DIR)/gates_kit.f

# The asynchronous inputs of the synchronizers may see violations.
BIST_GATES_ASYNC = u_bist_request_sync.first_stage u_bist_status_sync.first_stage u_core_reset. u_axi_reset.
BIST_GATES_SCOPE = bist_gates_tb.dut
BIST_GATES_TIMING_ss = $(call sim_sdf,max,$(BIST_GATES_SCOPE),$(BIST_GATES_SDF)/slow.sdf,$(BIST_GATES_DIR)/$(1).violations)
BIST_GATES_TIMING_ff = $(call sim_sdf,min,$(BIST_GATES_SCOPE),$(BIST_GATES_SDF)/fast.sdf,$(BIST_GATES_DIR)/$(1).violations)

# A run passes when the bench says BENCH PASS and nothing failed on the way.
# The simulator's own summaries of SDF and timing checks may follow.
define bist_gates_verdict
! grep -q -E 'BENCH FAIL|^ERROR|%Error|Assertion failed' $(1) && grep -q '^BENCH PASS$$' $(1)
endef

# $(call bist_gates_run,NAME,LIST,PLUSARGS,TIMING) runs the bench once into
# NAME.log, zero-delay without TIMING, and sets ok, result, note and seconds
define bist_gates_run
log=$(BIST_GATES_DIR)/$(1).log; start=$$(date +%s.%N); note=""; \
$(SIM_FOUR_STATE) $(if $(4),$(4),$(SIM_ZERO_DELAY)) --top bist_gates_tb -f $(2) +period_ns=$(BIST_GATES_PERIOD_NS) $(3) \
  > $$log 2>&1 && rc=0 || rc=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
result=$$(grep -m 1 '^result ' $$log || true); \
if [ $$rc = 0 ] && [ -n "$$result" ] && $(call bist_gates_verdict,$$log); then ok=1; else ok=0; fi; \
$(if $(4),note=$$($(SIM_TIMING_VERDICT) --log $$log --report $(BIST_GATES_DIR)/$(1).violations \
  --allow $(BIST_GATES_ASYNC)) || ok=0;) \
[ $$ok = 1 ] || note="$$note $$(grep -m 1 -E 'ERROR|BENCH FAIL|%Error|error:' $$log || true)"
endef

# $(call bist_gates_line,NAME) prints the PASS or FAIL line of the last run
define bist_gates_line
if [ $$ok = 1 ]; then passed=$$((passed + 1)); verdict=PASS; else failed=$$((failed + 1)); verdict=FAIL; fi; \
set -- $$result; \
printf '%s %-18s status %-4s  done at clk %-5s  tdo at tck %-3s %5.1f s  %s\n' $$verdict $(1) "$${3:-?}" \
  "$${7:-?}" "$${9:-?}" $$seconds "$$note" | tee -a $(BIST_GATES_DIR)/bist_gates.rpt
endef

# $(call bist_gates_case,CASE) runs one case on the RTL and on the netlists
define bist_gates_case
$(call bist_gates_run,$(1)_rtl,$(BIST_GATES_DIR)/rtl.f,+expect=$(BIST_GATES_EXPECT_$(1)) $(BIST_GATES_STUCK_$(1))); \
$(call bist_gates_line,$(1)_rtl); \
done_clk=$$(set -- $$result; echo $${7:-unknown}); \
$(foreach models,own kit,\
  $(call bist_gates_run,$(1)_zero_$(models),$(BIST_GATES_DIR)/gates_$(models).f,+expect=$(BIST_GATES_EXPECT_$(1)) \
    +expect_done_clk=$$done_clk $(BIST_GATES_STUCK_$(1))); \
  $(call bist_gates_line,$(1)_zero_$(models));) \
$(foreach corner,ss ff,\
  $(call bist_gates_run,$(1)_$(corner),$(BIST_GATES_DIR)/gates_kit.f,+expect=$(BIST_GATES_EXPECT_$(1)) \
    +expect_done_clk=$$done_clk +done_clk_tolerance=1 $(BIST_GATES_STUCK_$(1)),$(call BIST_GATES_TIMING_$(corner),$(1)_$(corner))); \
  $(call bist_gates_line,$(1)_$(corner));)
endef

.PHONY: bist-gates bist-gates-selftest
bist-gates bist-gates-selftest: SIM_THREADS = 3

bist-gates: $(BIST_GATES_LISTS) $(BIST_GATES_SDF)/slow.sdf $(BIST_GATES_SDF)/fast.sdf
	@passed=0; failed=0; start_all=$$(date +%s); \
	{ echo "RUNBIST through the TAP with clk at $(BIST_GATES_PERIOD_NS) ns and tck at 40 ns: RTL, netlists in zero delay"; \
	  echo "(cell models without timing) with two sets of flip-flop models, and netlists with SDF at SS and FF"; \
	  awk '{print "layout", $$1, $$3}' $(BIST_GATES_DIR)/layout.stamp; } | tee $(BIST_GATES_DIR)/bist_gates.rpt; \
	$(foreach case,$(BIST_GATES_CASES),$(call bist_gates_case,$(case)) \
	) \
	echo "$$passed passed, $$failed failed, $$(( $$(date +%s) - start_all )) s" | tee -a $(BIST_GATES_DIR)/bist_gates.rpt; \
	[ $$failed = 0 ]

# Self-test
#
# The target must fail on a wrong expectation, on a done cycle that differs
# from the RTL's, on a clock too fast for the SS corner, and on a missing
# layout.
define bist_gates_case_fails
log=$(BIST_GATES_DIR)/selftest_$(1).log; \
if $(2) > $$log 2>&1 && ! grep -q -E 'BENCH FAIL|^FAIL' $$log; then \
  failed=$$((failed + 1)); echo "missed $(1): the run passed"; \
elif grep -q -E '$(3)' $$log; then \
  passed=$$((passed + 1)); echo "caught $(1): $$(grep -m 1 -E '$(3)' $$log)"; \
else \
  failed=$$((failed + 1)); echo "missed $(1): failed otherwise, $$(tail -n 1 $$log)"; \
fi;
endef

BIST_GATES_SELFTEST_RUN = $(SIM_FOUR_STATE) $(SIM_ZERO_DELAY) --top bist_gates_tb -f $(BIST_GATES_DIR)/gates_own.f \
	+period_ns=$(BIST_GATES_PERIOD_NS)

# At SS the netlist cannot run with clk at 0.45 ns, and the timing checks must say so.
BIST_GATES_FAST_CLOCK = $(BIST_GATES_DIR)/selftest_fast_clock
BIST_GATES_SELFTEST_FAST = $(SIM_FOUR_STATE) \
	$(call sim_sdf,max,$(BIST_GATES_SCOPE),$(BIST_GATES_SDF)/slow.sdf,$(BIST_GATES_FAST_CLOCK).violations) \
	--top bist_gates_tb -f $(BIST_GATES_DIR)/gates_kit.f +period_ns=0.45 > $(BIST_GATES_FAST_CLOCK).sim.log 2>&1; \
	$(SIM_TIMING_VERDICT) --log $(BIST_GATES_FAST_CLOCK).sim.log --report $(BIST_GATES_FAST_CLOCK).violations \
	--allow $(BIST_GATES_ASYNC)

bist-gates-selftest: $(BIST_GATES_LISTS) $(BIST_GATES_SDF)/slow.sdf
	@passed=0; failed=0; \
	$(call bist_gates_case_fails,stuck_map0_expected_clean,$(BIST_GATES_SELFTEST_RUN) +expect=0001 \
	  $(BIST_GATES_STUCK_map0),status on tdo 0011. expected 0001) \
	$(call bist_gates_case_fails,done_one_cycle_early,$(BIST_GATES_SELFTEST_RUN) +expect=0001 \
	  +expect_done_clk=2566,cycles after the request. expected 2566) \
	$(call bist_gates_case_fails,ss_clock_at_0.45_ns,$(BIST_GATES_SELFTEST_FAST),^FAIL .* [0-9]+ timing-check violations) \
	$(call bist_gates_case_fails,missing_top_def,$(MAKE) --no-print-directory BIST_GATES_DIR=$(BIST_GATES_DIR)/selftest \
	  BIST_GATES_TOP_DIR=$(BIST_GATES_DIR)/no_such_top $(BIST_GATES_DIR)/selftest/layout.stamp,^FAIL missing file) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# Review case S5
#
# The BIST status is polled through the TAP on the RTL while RUNBIST stays
# current, clean and with a stuck map-1 bit, which must stay set.
REVIEW_BIST_DIR = $(BIST_GATES_DIR)/review_bist
REVIEW_BIST_SOURCES = tests/review_bist/review_bist_tb.sv $(TB_RTL) $(TB_MODELS)
REVIEW_BIST_CASES = clean map1

$(REVIEW_BIST_DIR)/Vreview_bist: $(REVIEW_BIST_SOURCES)
	@mkdir -p $(REVIEW_BIST_DIR)
	$(VERILATOR_BINARY) --top-module review_bist_tb -Mdir $(REVIEW_BIST_DIR)/obj -o ../Vreview_bist $^ \
	  > $(REVIEW_BIST_DIR)/build.log 2>&1 || { tail -n 40 $(REVIEW_BIST_DIR)/build.log; exit 1; }

.PHONY: review-bist
review-bist: SIM_THREADS = 3

# $(call review_bist_run,CASE) runs the bench with the stuck bit and status of a case
define review_bist_run
log=$(REVIEW_BIST_DIR)/$(1).log; \
$(REVIEW_BIST_DIR)/Vreview_bist +expect=$(BIST_GATES_EXPECT_$(1)) $(BIST_GATES_STUCK_$(1)) > $$log 2>&1 && rc=0 || rc=$$?; \
if [ $$rc = 0 ] && $(call tb_verdict,$$log); then \
  passed=$$((passed + 1)); echo "PASS S5 $(1): $$(grep -h '^first run' $$log)"; \
else \
  failed=$$((failed + 1)); echo "FAIL S5 $(1): $$(grep -m 1 -E 'ERROR|%Error' $$log)"; \
fi;
endef

review-bist: $(REVIEW_BIST_DIR)/Vreview_bist
	@passed=0; failed=0; \
	$(foreach case,$(REVIEW_BIST_CASES),$(call review_bist_run,$(case))) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# The S5 bench must catch a TAP whose request falls in every Capture-DR, so
# that each poll restarts the run. The mutant is a copy in the build folder.
REVIEW_BIST_MUTANT = $(REVIEW_BIST_DIR)/mutant/mdg_tap.sv

$(REVIEW_BIST_MUTANT): rtl/top/mdg_tap.sv
	@mkdir -p $(@D)
	sed 's/state == TEST_LOGIC_RESET || state == UPDATE_IR/& || state == CAPTURE_DR/' $< > $@
	@! cmp -s $< $@ || { echo "FAIL the mutant of $< is unchanged"; rm -f $@; exit 1; }

$(REVIEW_BIST_DIR)/Vreview_bist_mutant: $(filter-out rtl/top/mdg_tap.sv,$(REVIEW_BIST_SOURCES)) $(REVIEW_BIST_MUTANT)
	$(VERILATOR_BINARY) --top-module review_bist_tb -Mdir $(REVIEW_BIST_DIR)/obj_mutant -o ../Vreview_bist_mutant $^ \
	  > $(REVIEW_BIST_DIR)/build_mutant.log 2>&1 || { tail -n 40 $(REVIEW_BIST_DIR)/build_mutant.log; exit 1; }

.PHONY: review-bist-selftest
review-bist-selftest: SIM_THREADS = 3

review-bist-selftest: $(REVIEW_BIST_DIR)/Vreview_bist_mutant
	@log=$(REVIEW_BIST_DIR)/selftest_mutant.log; \
	$< +expect=0001 > $$log 2>&1 || true; \
	if grep -q 'BENCH FAIL' $$log && grep -q 'run starts' $$log; then \
	  echo "caught request falling in Capture-DR: $$(grep -m 1 ERROR $$log)"; echo "1 passed, 0 failed"; \
	else \
	  echo "missed request falling in Capture-DR"; echo "0 passed, 1 failed"; exit 1; \
	fi
