# The two-tile workload on other pairs of tiles

PAIR_BUILD = $(BUILD)/pairs
PAIR_BENCH = $(PAIR_BUILD)/mdg_tb.sv
# tile_enable of every pair of the eight tiles, in lower-case hex
PAIR_TILES = 03 05 06 09 0a 0c 11 12 14 18 21 22 24 28 30 41 42 44 48 50 60 81 82 84 88 90 a0 c0

# Derived bench
#
# It is written into the build folder at every change of the bench and never
# kept in the repository, so that the pairs always run the workload of the
# locked two_tiles run.
$(PAIR_BENCH): tb/mdg_tb.sv tests/pairs/derive_bench.py
	@mkdir -p $(@D)
	@$(PYTHON) tests/pairs/derive_bench.py --bench tb/mdg_tb.sv --out $@

# RTL runs

$(PAIR_BUILD)/bench/Vmdg_tb: tb/mdg_model.sv $(PAIR_BENCH) $(TB_RTL) $(TB_MODELS)
	@mkdir -p $(PAIR_BUILD)
	$(VERILATOR_BINARY) --top-module mdg_tb -Mdir $(PAIR_BUILD)/bench -o Vmdg_tb $^ \
	  > $(PAIR_BUILD)/bench.build.log 2>&1 || { tail -n 40 $(PAIR_BUILD)/bench.build.log; exit 1; }

.PHONY: pair-bench
pair-bench: $(PAIR_BUILD)/bench/Vmdg_tb
	@passed=0; failed=0; \
	for pair in $(PAIR_TILES); do \
	  log=$(PAIR_BUILD)/run_pair_$$pair.log; \
	  start=$$(date +%s.%N); \
	  $(PAIR_BUILD)/bench/Vmdg_tb +test=two_tiles +pair_tiles=$$pair +period_ns=$(TB_PERIOD_NS) > $$log 2>&1 \
	    && rc=0 || rc=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$rc = 0 ] && $(call tb_verdict,$$log) && grep -q "^FIGURE pair_$${pair}_to_ns " $$log; then \
	    passed=$$((passed + 1)); printf 'PASS pair_%s %6.2f s\n' $$pair $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL pair_%s %6.2f s  %s\n' $$pair $$seconds \
	      "$$(grep -m 1 -E 'ERROR|BENCH FAIL|%Error|Fatal' $$log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# A tile enable with three tiles must stop the bench
.PHONY: pair-bench-selftest
pair-bench-selftest: $(PAIR_BUILD)/bench/Vmdg_tb
	@log=$(PAIR_BUILD)/selftest_pair_07.log; \
	$(PAIR_BUILD)/bench/Vmdg_tb +test=two_tiles +pair_tiles=07 +period_ns=$(TB_PERIOD_NS) > $$log 2>&1 || true; \
	if $(call tb_verdict,$$log) || ! grep -q 'exactly two bits set' $$log; then \
	  echo "missed  three tiles: $$(tail -n 1 $$log)"; echo "0 passed, 1 failed"; exit 1; \
	fi; \
	echo "caught  three tiles: $$(grep -m 1 'exactly two bits set' $$log)"; echo "1 passed, 0 failed"
