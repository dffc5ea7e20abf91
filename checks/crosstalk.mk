# Crosstalk bound of the tile alone, the top alone and flat, in every mode
#
# Each level is read from the parasitics of its own sign-off run, once as
# sign-off reads them and once with the coupling taken twice on the late
# side and not at all on the early side (checks/crosstalk.py). Eight timer
# sessions run side by side with two threads each; a flat session under the
# bound holds about 6 GB.

.PHONY: crosstalk crosstalk-pulses crosstalk-selftest spef-flatten-selftest

XT_DIR = $(OWN_DIR)/crosstalk
XT_TIMER = sta -no_init -no_splash -exit -threads 2
XT_JOBS ?= 6
XT_LEVELS ?= tile top flat
XT_TOP_PARASITICS ?= $(BUILD)/signoff/minotaur_dg/parasitics
XT_TILE_PARASITICS ?= $(BUILD)/signoff/minotaur_tile/parasitics
XT_TILE_LIB ?= $(TILE_DIR)/minotaur_tile_CORNER.lib
XT_LATE ?= 2
XT_EARLY ?= 0
XT_ARGS = --timer "$(XT_TIMER)" --jobs $(XT_JOBS) --top-netlist $(OWN_TOP_NETLIST) \
	--tile-netlist $(OWN_TILE_NETLIST) --tile-lib $(XT_TILE_LIB) --levels $(XT_LEVELS)

crosstalk:
	@$(OWN_TILE_NETLIST_STEP)
	@$(if $(filter-out tile,$(XT_LEVELS)),$(OWN_TOP_NETLIST_STEP))
	@$(call check_timed,crosstalk,$(PYTHON) checks/crosstalk.py $(XT_ARGS) \
	  --top-parasitics $(XT_TOP_PARASITICS) --tile-parasitics $(XT_TILE_PARASITICS) \
	  --late-factor $(XT_LATE) --early-factor $(XT_EARLY) --work $(XT_DIR) --report $(XT_DIR)/crosstalk.rpt)

# Coupled pulses alone on the clock and data nets of the tile and the top:
# one func session at SS a level, as sign-off reads the parasitics
crosstalk-pulses:
	@$(OWN_TILE_NETLIST_STEP)
	@$(OWN_TOP_NETLIST_STEP)
	@$(call check_timed,crosstalk-pulses,$(PYTHON) checks/crosstalk.py $(XT_ARGS) --levels tile top --pulses-only \
	  --top-parasitics $(XT_TOP_PARASITICS) --tile-parasitics $(XT_TILE_PARASITICS) \
	  --work $(XT_DIR)-pulses --report $(XT_DIR)-pulses/crosstalk_pulses.rpt)

# Self-test on the built tile: the check must fail a factor that breaks the
# tile's paths (coupling taken six times on the late side), a missing
# parasitics folder, a session log without its summary line and a pending
# row that names no miss, and leave a miss that a pending row names open.
# The pulse estimate must fail a hand-written data net whose coupling is most
# of its capacitance, and leave it open under a glitch row. The open case
# holds a glitch row for the tile too, since the built tile has data nets
# over the threshold.
XT_CASE = $(PYTHON) checks/crosstalk.py --timer "$(XT_TIMER)" --jobs $(XT_JOBS) --levels tile \
	--tile-netlist $(OWN_TILE_NETLIST) --tile-parasitics $(XT_TILE_PARASITICS) --pending /dev/null

XT_PULSE_CASE = $(PYTHON) checks/crosstalk.py --timer "$(XT_TIMER)" --levels tile --pulses-only \
	--tile-netlist $(OWN_TILE_NETLIST) --tile-parasitics $(CASES)/crosstalk_pulses --from-logs $(CASES)/crosstalk_pulses

crosstalk-selftest:
	@$(OWN_TILE_NETLIST_STEP)
	@mkdir -p $(CHECKS_DIR) $(XT_DIR)-selftest/logs; passed=0; failed=0; \
	$(call check_case,crosstalk_factor_6,$(XT_CASE) --late-factor 6 --work $(XT_DIR)-selftest/factor_6,^FAIL tile func SS: setup under the bound) \
	$(call check_case,crosstalk_no_parasitics,$(PYTHON) checks/crosstalk.py --timer "$(XT_TIMER)" --levels tile \
	  --tile-netlist $(OWN_TILE_NETLIST) --tile-parasitics $(XT_DIR)-selftest/no_such_folder \
	  --work $(XT_DIR)-selftest/missing,missing file .*no_such_folder/SS.spef) \
	rm -f $(XT_DIR)-selftest/logs/*; cp $(XT_DIR)-selftest/factor_6/*.log $(XT_DIR)-selftest/logs/; \
	sed -i '/^summary /d' $(XT_DIR)-selftest/logs/tile_func_slow_bound.log; \
	$(call check_case,crosstalk_no_summary,$(XT_CASE) --from-logs $(XT_DIR)-selftest/logs \
	  --work $(XT_DIR)-selftest/unread,tile_func_slow_bound: no summary line) \
	printf 'crosstalk:tile:*  [held *_SS_setup -1000, *_FF_hold -1000, *_SS_slew 100000, *_SS_capacitance 100000] self-test row\nglitch:tile:*  [held nets 100000] self-test row\n' > $(XT_DIR)-selftest/pending_open; \
	if $(XT_CASE) --from-logs $(XT_DIR)-selftest/factor_6 --pending $(XT_DIR)-selftest/pending_open \
	  --work $(XT_DIR)-selftest/open > $(CHECKS_DIR)/selftest_crosstalk_open.log 2>&1 \
	  && grep -q '^OPEN tile func SS: setup under the bound' $(CHECKS_DIR)/selftest_crosstalk_open.log; then \
	  passed=$$((passed + 1)); echo "passed crosstalk_open: $$(grep -m 1 '^OPEN' $(CHECKS_DIR)/selftest_crosstalk_open.log)"; \
	else \
	  failed=$$((failed + 1)); echo "missed crosstalk_open: $$(tail -n 1 $(CHECKS_DIR)/selftest_crosstalk_open.log)"; \
	fi; \
	printf 'crosstalk:tile:*  [held *_SS_setup -0.01, *_FF_hold -1000, *_SS_slew 100000, *_SS_capacitance 100000] self-test row\nglitch:tile:*  [held nets 100000] self-test row\n' > $(XT_DIR)-selftest/pending_held; \
	$(call check_case,crosstalk_held_worse,$(XT_CASE) --from-logs $(XT_DIR)-selftest/factor_6 --pending $(XT_DIR)-selftest/pending_held \
	  --work $(XT_DIR)-selftest/held_worse,^FAIL tile func SS: setup under the bound .* worse than the -0.01 ps) \
	printf 'crosstalk:tile:*  self-test row that holds no figure\nglitch:tile:*  [held nets 100000] self-test row\n' > $(XT_DIR)-selftest/pending_unheld; \
	$(call check_case,crosstalk_held_none,$(XT_CASE) --from-logs $(XT_DIR)-selftest/factor_6 --pending $(XT_DIR)-selftest/pending_unheld \
	  --work $(XT_DIR)-selftest/held_none,^FAIL pending row crosstalk:tile:. holds its misses to no figure) \
	printf 'crosstalk:tile:mbist_*  self-test row that names no miss\n' > $(XT_DIR)-selftest/pending_stale; \
	$(call check_case,crosstalk_stale_row,$(XT_CASE) --from-logs $(XT_DIR)-selftest/factor_6 --pending $(XT_DIR)-selftest/pending_stale \
	  --work $(XT_DIR)-selftest/stale,pending row crosstalk:tile:mbist_. names no miss) \
	$(call check_case,crosstalk_data_pulse,$(XT_PULSE_CASE) --pending /dev/null --work $(XT_DIR)-selftest/pulse,^FAIL tile data net d_over .* 76% of the supply) \
	printf 'glitch:tile:*  [held nets 0] self-test row\n' > $(XT_DIR)-selftest/pending_pulse_held; \
	$(call check_case,crosstalk_data_held,$(XT_PULSE_CASE) --pending $(XT_DIR)-selftest/pending_pulse_held \
	  --work $(XT_DIR)-selftest/pulse_held,^FAIL pending row glitch:tile:.: 1 data nets at or over the switching threshold. more than the 0) \
	printf 'glitch:tile:d_over  [held nets 1] self-test row\n' > $(XT_DIR)-selftest/pending_pulse; \
	if $(XT_PULSE_CASE) --pending $(XT_DIR)-selftest/pending_pulse --work $(XT_DIR)-selftest/pulse_open \
	  > $(CHECKS_DIR)/selftest_crosstalk_data_open.log 2>&1 \
	  && grep -q '^OPEN tile data net d_over' $(CHECKS_DIR)/selftest_crosstalk_data_open.log; then \
	  passed=$$((passed + 1)); echo "passed crosstalk_data_open: $$(grep -m 1 '^OPEN' $(CHECKS_DIR)/selftest_crosstalk_data_open.log)"; \
	else \
	  failed=$$((failed + 1)); echo "missed crosstalk_data_open: $$(tail -n 1 $(CHECKS_DIR)/selftest_crosstalk_data_open.log)"; \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# Self-test of the flat SPEF, on small hand-written files: a net that
# crosses the tile's edge is joined into one network, and a tile net that
# reaches two nets of the top stops it.
SPEF_CASES = $(CASES)/spef_flatten

spef-flatten-selftest:
	@mkdir -p $(CHECKS_DIR); passed=0; failed=0; \
	if $(PYTHON) checks/spef_flatten.py --top $(SPEF_CASES)/top.spef --block $(SPEF_CASES)/tile.spef \
	  --instances u_tile_0 --out $(CHECKS_DIR)/selftest_flat.spef > $(CHECKS_DIR)/selftest_spef_join.log 2>&1 \
	  && grep -q '1 joined at tile pins' $(CHECKS_DIR)/selftest_spef_join.log \
	  && grep -q '^3 u_tile_0:a u_tile_0/i1:A 5$$' $(CHECKS_DIR)/selftest_flat.spef; then \
	  passed=$$((passed + 1)); echo "passed spef_join"; \
	else \
	  failed=$$((failed + 1)); echo "missed spef_join: $$(tail -n 1 $(CHECKS_DIR)/selftest_spef_join.log)"; \
	fi; \
	$(call check_case,spef_two_nets,$(PYTHON) checks/spef_flatten.py --top $(SPEF_CASES)/top_two.spef \
	  --block $(SPEF_CASES)/tile_two_ports.spef --instances u_tile_0 --out $(CHECKS_DIR)/selftest_flat_two.spef,^FAIL u_tile_0/a reaches 2 nets of the top) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]
