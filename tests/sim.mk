# Testbench runs: the top-level bench, its four-state runs and the tile at one and three data registers

TB_BUILD = $(BUILD)/tb
TB_SOURCES = tb/mdg_model.sv tb/mdg_tb.sv
TB_RTL = $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TB_MODELS = models/fakeram_256x128.sv models/fakeram_256x64.sv models/ICGx1_ASAP7_75t_R.sv
TB_PERIOD_NS = 0.909
TB_RUNS = workload random_data idle two_tiles random isolated tables resets_core resets_axi bist bist_stuck \
  tile_disable
TB_STUCK = +stuck_sram=u_map1,u_optable +stuck_row=5 +stuck_bit=9 +stuck_value=1
TB_X_RUNS = isolated resets_core

VERILATOR_BINARY = verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal

# A run passes when its last line of its own, ahead of the simulator's closing
# report, is BENCH PASS and nothing failed on the way.
define tb_verdict
! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $(1) && \
  [ "$$(grep -v -E '^- |^$$' $(1) | tail -n 1)" = "BENCH PASS" ]
endef

$(TB_BUILD)/bench/Vmdg_tb: $(TB_SOURCES) $(TB_RTL) $(TB_MODELS)
	mkdir -p $(TB_BUILD)
	$(VERILATOR_BINARY) --top-module mdg_tb -Mdir $(TB_BUILD)/bench -o Vmdg_tb $^ \
	  > $(TB_BUILD)/bench.build.log 2>&1 || { tail -n 40 $(TB_BUILD)/bench.build.log; exit 1; }

.PHONY: bench bench-x bench-selftest tile-regs

bench: $(TB_BUILD)/bench/Vmdg_tb
	@passed=0; failed=0; \
	for run in $(TB_RUNS); do \
	  args="+test=$$run"; \
	  [ $$run = bist_stuck ] && args="$$args $(TB_STUCK)"; \
	  log=$(TB_BUILD)/run_$$run.log; \
	  start=$$(date +%s.%N); \
	  $(TB_BUILD)/bench/Vmdg_tb $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1 && rc=0 || rc=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$rc = 0 ] && $(call tb_verdict,$$log); then \
	    passed=$$((passed + 1)); printf 'PASS %-14s %6.2f s\n' $$run $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL %-14s %6.2f s  %s\n' $$run $$seconds \
	      "$$(grep -m 1 -E 'ERROR|BENCH FAIL|%Error' $$log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# The bench must catch a wrong expectation, and a stuck SRAM bit outside BIST.
# The stored bit is random, so the stuck bit is tried at 0 and at 1 and one of
# the two must fail.
TB_SELFTEST_STUCK = +test=random_data +stuck_sram=u_map0 +stuck_row=0 +stuck_bit=0

bench-selftest: $(TB_BUILD)/bench/Vmdg_tb
	@passed=0; failed=0; log=$(TB_BUILD)/selftest.log; \
	$(TB_BUILD)/bench/Vmdg_tb +test=workload +inject_mismatch=500 +period_ns=$(TB_PERIOD_NS) > $$log 2>&1 || true; \
	if grep -q 'BENCH FAIL' $$log; then \
	  passed=$$((passed + 1)); echo "caught  wrong expectation: $$(grep -m 1 ERROR $$log)"; \
	else \
	  failed=$$((failed + 1)); echo "missed  wrong expectation"; \
	fi; \
	for value in 0 1; do \
	  $(TB_BUILD)/bench/Vmdg_tb $(TB_SELFTEST_STUCK) +stuck_value=$$value +period_ns=$(TB_PERIOD_NS) \
	    > $(TB_BUILD)/selftest_stuck_$$value.log 2>&1 || true; \
	done; \
	if grep -q 'BENCH FAIL' $(TB_BUILD)/selftest_stuck_0.log $(TB_BUILD)/selftest_stuck_1.log; then \
	  passed=$$((passed + 1)); \
	  echo "caught  stuck map bit: $$(grep -h -m 1 ERROR $(TB_BUILD)/selftest_stuck_?.log | head -n 1)"; \
	else \
	  failed=$$((failed + 1)); echo "missed  stuck map bit"; \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

$(TB_BUILD)/bench.f: $(TB_SOURCES) $(TB_RTL) $(TB_MODELS)
	mkdir -p $(TB_BUILD)
	printf '%s\n' $^ > $@

bench-x: $(TB_BUILD)/bench.f
	@passed=0; failed=0; \
	for run in $(TB_X_RUNS); do \
	  log=$(TB_BUILD)/x_$$run.log; \
	  $(SIM_FOUR_STATE) --top mdg_tb -f $(TB_BUILD)/bench.f +test=$$run +period_ns=$(TB_PERIOD_NS) \
	    > $$log 2>&1 && rc=0 || rc=$$?; \
	  if [ $$rc = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q -E 'BENCH FAIL|unknown' $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$run (four-state)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run (four-state): $$(grep -m 1 -E 'ERROR|BENCH FAIL|rror' $$log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

TILE_REGS_SOURCES = tb/mdg_model.sv tests/tile_regs/tile_regs_tb.sv \
  $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) models/ICGx1_ASAP7_75t_R.sv

$(TB_BUILD)/tile_regs_%/Vtile_regs: $(TILE_REGS_SOURCES)
	mkdir -p $(TB_BUILD)
	$(VERILATOR_BINARY) --top-module tile_regs_tb -GDATA_REGS=$* -Mdir $(TB_BUILD)/tile_regs_$* -o Vtile_regs \
	  $(TILE_REGS_SOURCES) > $(TB_BUILD)/tile_regs_$*.build.log 2>&1 || { tail -n 40 $(TB_BUILD)/tile_regs_$*.build.log; exit 1; }

tile-regs: $(TB_BUILD)/tile_regs_1/Vtile_regs $(TB_BUILD)/tile_regs_3/Vtile_regs
	@passed=0; failed=0; \
	for regs in 1 3; do \
	  log=$(TB_BUILD)/tile_regs_$$regs.log; \
	  $(TB_BUILD)/tile_regs_$$regs/Vtile_regs > $$log 2>&1 && rc=0 || rc=$$?; \
	  if [ $$rc = 0 ] && $(call tb_verdict,$$log); then \
	    passed=$$((passed + 1)); echo "PASS tile DATA_REGS=$$regs"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL tile DATA_REGS=$$regs: $$(grep -m 1 -E 'ERROR|BENCH FAIL' $$log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]
