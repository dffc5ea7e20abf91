# Review tests, and hand-made mutants that show the bench's checks can fail

REVIEW_BUILD = $(BUILD)/review
REVIEW_TILE_RTL = $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
REVIEW_TILE_SOURCES = tests/review/tile_reset_tb.sv $(REVIEW_TILE_RTL) models/ICGx1_ASAP7_75t_R.sv

$(REVIEW_BUILD)/tile_reset/Vtile_reset: $(REVIEW_TILE_SOURCES)
	mkdir -p $(REVIEW_BUILD)
	$(VERILATOR_BINARY) --top-module tile_reset_tb -Mdir $(@D) -o $(@F) $^ \
	  > $(REVIEW_BUILD)/tile_reset.build.log 2>&1 || { tail -n 40 $(REVIEW_BUILD)/tile_reset.build.log; exit 1; }

.PHONY: review-tests review-mutants

review-tests: $(REVIEW_BUILD)/tile_reset/Vtile_reset
	@log=$(REVIEW_BUILD)/tile_reset.log; \
	$< > $$log 2>&1 && rc=0 || rc=$$?; \
	if [ $$rc = 0 ] && $(call tb_verdict,$$log); then \
	  echo "PASS tile_reset"; echo "1 passed, 0 failed"; \
	else \
	  echo "FAIL tile_reset: $$(grep -m 1 -E 'ERROR|BENCH FAIL|%Error' $$log)"; echo "0 passed, 1 failed"; exit 1; \
	fi

# Hand-made mutants
#
# Each is a copy of the RTL with one line changed, built into the bench that
# must catch it. A mutant passes this target only when its run fails. The top
# benches are compiled without optimization, which builds them in about a
# minute instead of six, while a single run takes a few seconds longer.
REVIEW_MUTANTS = request_valid drain_count bist_active half_clear tile_resp_decerr tile_resp_slverr

REVIEW_FILE_request_valid = rtl/tile/mdg_tile_registers.sv
REVIEW_EDIT_request_valid = 58s/if (!rst_n) begin/if (1'b0) begin/
REVIEW_RUN_request_valid = tile_reset

REVIEW_FILE_drain_count = rtl/top/mdg_mbist.sv
REVIEW_EDIT_drain_count = 110s/drain_count <= 2'd0;/drain_count <= 2'd2;/
REVIEW_RUN_drain_count = bist

REVIEW_FILE_bist_active = rtl/top/mdg_mbist.sv
REVIEW_EDIT_bist_active = 79s/active <= 1'b0;/active <= 1'b1;/
REVIEW_RUN_bist_active = bist

REVIEW_FILE_half_clear = rtl/top/mdg_scrambler.sv
REVIEW_EDIT_half_clear = 77s/if (rst || half_clear) begin/if (rst) begin/
REVIEW_RUN_half_clear = isolated

# A tile access no longer sets its response to OKAY, so it repeats the response
# of the register-file access before it. Each run must catch it on its own.
REVIEW_FILE_tile_resp_decerr = rtl/top/mdg_regfile.sv
REVIEW_EDIT_tile_resp_decerr = 231s/ack_resp <= RESP_OKAY;/;/
REVIEW_RUN_tile_resp_decerr = isolated

REVIEW_FILE_tile_resp_slverr = rtl/top/mdg_regfile.sv
REVIEW_EDIT_tile_resp_slverr = 231s/ack_resp <= RESP_OKAY;/;/
REVIEW_RUN_tile_resp_slverr = bist

REVIEW_FAST_BUILD = --output-split 20000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

REVIEW_MUTANT_BENCHES = $(foreach mutant,$(REVIEW_MUTANTS),$(REVIEW_BUILD)/mutant_$(mutant)/obj/Vbench)
REVIEW_MUTANT_STAMPS = $(foreach mutant,$(REVIEW_MUTANTS),$(REVIEW_BUILD)/mutant_$(mutant)/rtl.stamp)

$(REVIEW_MUTANT_STAMPS): $(REVIEW_BUILD)/mutant_%/rtl.stamp: $(TB_RTL) tests/review/review.mk
	rm -rf $(@D)/rtl; mkdir -p $(@D)/rtl
	cp -r rtl/lib rtl/tile rtl/top $(@D)/rtl/
	sed -i -e "$(REVIEW_EDIT_$*)" $(@D)/$(REVIEW_FILE_$*)
	@changed=$$(diff $(REVIEW_FILE_$*) $(@D)/$(REVIEW_FILE_$*) | grep -c '^>' || true); \
	[ "$$changed" = 1 ] || { echo "FAIL mutant $* changes $$changed lines, not one"; exit 1; }
	touch $@

$(REVIEW_MUTANT_BENCHES): $(REVIEW_BUILD)/mutant_%/obj/Vbench: $(REVIEW_BUILD)/mutant_%/rtl.stamp $(TB_SOURCES) $(TB_MODELS) tests/review/tile_reset_tb.sv
	$(VERILATOR_BINARY) -Mdir $(@D) -o Vbench \
	  $(if $(filter tile_reset,$(REVIEW_RUN_$*)), \
	    --top-module tile_reset_tb tests/review/tile_reset_tb.sv $(addprefix $(REVIEW_BUILD)/mutant_$*/,$(REVIEW_TILE_RTL)) \
	      models/ICGx1_ASAP7_75t_R.sv, \
	    --top-module mdg_tb $(REVIEW_FAST_BUILD) $(TB_SOURCES) $(addprefix $(REVIEW_BUILD)/mutant_$*/,$(TB_RTL)) $(TB_MODELS)) \
	  > $(REVIEW_BUILD)/mutant_$*/build.log 2>&1 || { tail -n 40 $(REVIEW_BUILD)/mutant_$*/build.log; exit 1; }

review-mutants: $(REVIEW_MUTANT_BENCHES)
	@caught=0; missed=0; \
	for pair in $(foreach mutant,$(REVIEW_MUTANTS),$(mutant):$(REVIEW_RUN_$(mutant))); do \
	  mutant=$${pair%%:*}; run=$${pair#*:}; log=$(REVIEW_BUILD)/mutant_$$mutant/run.log; \
	  $(REVIEW_BUILD)/mutant_$$mutant/obj/Vbench +test=$$run +period_ns=$(TB_PERIOD_NS) > $$log 2>&1 || true; \
	  if $(call tb_verdict,$$log); then \
	    missed=$$((missed + 1)); echo "missed  $$mutant: run $$run passed"; \
	  else \
	    caught=$$((caught + 1)); echo "caught  $$mutant by $$run: $$(grep -m 1 -E 'ERROR|BENCH FAIL|%Error' $$log)"; \
	  fi; \
	done; \
	echo "$$caught passed, $$missed failed"; \
	[ $$missed = 0 ]

# Proof that the root gates' tile_reset term changes no tile output
#
# The gates task is a prove run per tile on the top's control logic, both
# gate copies and the original tile. The idle and resume tasks are one-edge
# runs on two tiles, and their cover twins show that the start state they
# assume exists. Any result but PASS fails the target.
REVIEW_PROOF_EDIT = 43s/| tile_reset |/| 8'd0 |/
REVIEW_PROOF_TILES = 0 1 2 3 4 5 6 7
REVIEW_PROOF_STEPS = idle resume idle_cover resume_cover

# $(call review_proof_setup,FOLDER,SED_ARGUMENTS) copies the gates with one
# line changed into FOLDER, renamed for the miter
define review_proof_setup
rm -rf $(1); mkdir -p $(1); ln -s $(CURDIR) $(1)/root; \
sed $(2) rtl/top/mdg_tile_gates.sv > $(1)/changed.sv; \
changed=$$(diff rtl/top/mdg_tile_gates.sv $(1)/changed.sv | grep -c '^>' || true); \
[ "$$changed" = 1 ] || { echo "FAIL the edit changes $$changed lines of rtl/top/mdg_tile_gates.sv, not one"; exit 1; }; \
sed 's/^module mdg_tile_gates (/module mdg_tile_gates_mutant (/' $(1)/changed.sv > $(1)/mdg_tile_gates_mutant.sv; \
grep -q '^module mdg_tile_gates_mutant (' $(1)/mdg_tile_gates_mutant.sv || { echo "FAIL module header of mdg_tile_gates not found"; exit 1; }
endef

REVIEW_PROOF_JOBS = $(foreach tile,$(REVIEW_PROOF_TILES),gates_tile$(tile):$(tile):gates) \
  $(foreach step,$(REVIEW_PROOF_STEPS),$(step):0:$(step))

# Each job is NAME:TILE:TASK. The jobs run SIM_THREADS at a time.
review-proof:
	@dir=$(REVIEW_BUILD)/proof; $(call review_proof_setup,$$dir,-e "$(REVIEW_PROOF_EDIT)"); \
	run() { \
	  sed "s/-G TILE=0 /-G TILE=$$2 /" tests/review/tile_gates_proof.sby > $$dir/$$1.sby; \
	  start=$$(date +%s); \
	  (cd $$dir && TMPDIR=/tmp sby -f $$1.sby $$3) > $$dir/$$1.log 2>&1 && rc=0 || rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$rc = 0 ] && grep -q 'DONE (PASS, rc=0)' $$dir/$$1.log; then \
	    echo "PASS $$1 ($$seconds s)"; \
	  else \
	    echo "FAIL $$1 ($$seconds s): $$(grep -m 1 -E 'DONE|ERROR' $$dir/$$1.log)"; \
	  fi > $$dir/$$1.verdict; \
	}; \
	running=0; \
	for job in $(REVIEW_PROOF_JOBS); do \
	  name=$${job%%:*}; rest=$${job#*:}; \
	  run $$name $${rest%%:*} $${rest#*:} & \
	  running=$$((running + 1)); \
	  if [ $$running -ge $(SIM_THREADS) ]; then wait; running=0; fi; \
	done; \
	wait; \
	passed=0; failed=0; \
	for job in $(REVIEW_PROOF_JOBS); do \
	  verdict=$$dir/$${job%%:*}.verdict; \
	  if [ -s $$verdict ]; then cat $$verdict; else echo "FAIL $${job%%:*}: no verdict"; fi; \
	  if grep -q '^PASS' $$verdict 2>/dev/null; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# The bad input holds the cfg_open term at 0 instead, which loses a register
# access to an idle tile. The gates task must find the counterexample.
review-proof-selftest:
	@dir=$(REVIEW_BUILD)/proof_selftest; $(call review_proof_setup,$$dir,-f tests/cases/gate_cfg_open.sed); \
	cp tests/review/tile_gates_proof.sby $$dir/gates.sby; \
	(cd $$dir && TMPDIR=/tmp sby -f gates.sby gates) > $$dir/gates.log 2>&1 && rc=0 || rc=$$?; \
	if [ $$rc = 2 ] && grep -q 'DONE (FAIL, rc=2)' $$dir/gates.log; then \
	  echo "caught  gate_cfg_open: $$(grep -m 1 'failed assertion' $$dir/gates.log | sed 's/.*summary: *//')"; \
	  echo "1 passed, 0 failed"; \
	else \
	  echo "missed  gate_cfg_open: $$(grep -m 1 -E 'DONE|ERROR' $$dir/gates.log)"; echo "0 passed, 1 failed"; exit 1; \
	fi
