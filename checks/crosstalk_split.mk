# Split of the crosstalk bound's loss into its clock and data parts
#
# Reads the misses from the crosstalk check's report and times the worst
# paths of each missing class under both readings (checks/crosstalk_split.py).
# A bound session and its sign-off session run as a pair, one thread each;
# at most one flat pair runs at a time, since a flat session holds about
# 6.7 GB.

.PHONY: crosstalk-split crosstalk-split-selftest

XS_DIR = $(OWN_DIR)/crosstalk_split
XS_TIMER = sta -no_init -no_splash -exit -threads 1
XS_JOBS ?= 4
XS_LEVELS ?= tile top flat
XS_MODES ?= func
XS_COUNT ?= 10
# a folder of finished sessions' logs, to write the report again without the timer
XS_FROM_LOGS ?=
XS_REPORT_IN ?= $(XT_DIR)/crosstalk.rpt
XS_TOP_NETLIST ?= $(OWN_TOP_NETLIST)
XS_TILE_NETLIST ?= $(OWN_TILE_NETLIST)
XS_TOP_PARASITICS ?= $(XT_TOP_PARASITICS)
XS_TILE_PARASITICS ?= $(XT_TILE_PARASITICS)
XS_FLAT_PARASITICS ?= $(XT_DIR)/inputs
XS_TILE_LIB ?= $(XT_TILE_LIB)
XS_TOP_DEF ?= $(BUILD)/signoff/minotaur_dg/layout/final.def
XS_TILE_DEF ?= $(BUILD)/signoff/minotaur_tile/layout/final.def
XS_ARGS = --timer "$(XS_TIMER)" --jobs $(XS_JOBS) --count $(XS_COUNT) \
	--top-netlist $(XS_TOP_NETLIST) --tile-netlist $(XS_TILE_NETLIST) \
	--top-parasitics $(XS_TOP_PARASITICS) --tile-parasitics $(XS_TILE_PARASITICS) \
	--tile-lib $(XS_TILE_LIB) --top-def $(XS_TOP_DEF) --tile-def $(XS_TILE_DEF) \
	--late-factor $(XT_LATE) --early-factor $(XT_EARLY)

crosstalk-split:
	@mkdir -p $(XS_DIR)
	@$(call check_timed,crosstalk-split,$(PYTHON) checks/crosstalk_split.py $(XS_ARGS) \
	  --flat-parasitics $(XS_FLAT_PARASITICS) --crosstalk-report $(XS_REPORT_IN) \
	  --levels $(XS_LEVELS) --modes $(XS_MODES) $(if $(XS_FROM_LOGS),--from-logs $(XS_FROM_LOGS)) \
	  --work $(XS_DIR) --report $(XS_DIR)/crosstalk_split.rpt)

# Coupling of the clock nets and of the split's data nets by layer, from a
# fresh extraction of each level's sign-off database (checks/coupling_layers.py)
XS_LAYERS = openroad -python -no_splash -threads 1 checks/coupling_layers.py \
	--rules $(PLATFORM_DIR)/rcx_patterns.rules --split $(XS_DIR)/split.json
XS_TOP_ODB ?= $(BUILD)/signoff/minotaur_dg/layout/final.odb
XS_TILE_ODB ?= $(BUILD)/signoff/minotaur_tile/layout/final.odb
XS_TOP_CLOCKS ?= $(XT_DIR)/top_func_slow_signoff.log
XS_TILE_CLOCKS ?= $(XT_DIR)/tile_func_slow_signoff.log

.PHONY: coupling-layers

coupling-layers:
	@mkdir -p $(XS_DIR)
	@$(call check_timed,coupling-layers-tile,$(XS_LAYERS) --level tile --odb $(XS_TILE_ODB) \
	  --clock-log $(XS_TILE_CLOCKS) --spef $(XS_TILE_PARASITICS)/SS.spef \
	  --out $(XS_DIR)/layers_tile.json --report $(XS_DIR)/layers_tile.rpt)
	@$(call check_timed,coupling-layers-top,$(XS_LAYERS) --level top --odb $(XS_TOP_ODB) \
	  --clock-log $(XS_TOP_CLOCKS) --spef $(XS_TOP_PARASITICS)/SS.spef \
	  --out $(XS_DIR)/layers_top.json --report $(XS_DIR)/layers_top.rpt)

# Self-test on the tile's sessions of a finished split: the driver must fail
# a missing parasitics folder, a session log without its summary line and a
# path that the sign-off session did not time, and the layer split a
# missing SPEF.
XS_CASE = $(PYTHON) checks/crosstalk_split.py $(XS_ARGS) --flat-parasitics $(XS_FLAT_PARASITICS) \
	--crosstalk-report $(XS_REPORT_IN) --levels tile --modes func
XS_CASES = $(XS_DIR)-selftest

crosstalk-split-selftest:
	@mkdir -p $(CHECKS_DIR) $(XS_CASES)/no_summary $(XS_CASES)/lost_path; passed=0; failed=0; \
	$(call check_case,split_no_parasitics,$(PYTHON) checks/crosstalk_split.py $(XS_ARGS) \
	  --tile-parasitics $(XS_CASES)/no_such_folder --crosstalk-report $(XS_REPORT_IN) --levels tile \
	  --work $(XS_CASES)/missing --report $(XS_CASES)/missing.rpt,^FAIL missing file .*no_such_folder/SS.spef) \
	cp $(XS_DIR)/tile_func_slow_*.log $(XS_CASES)/no_summary/; \
	sed -i '/^summary /d' $(XS_CASES)/no_summary/tile_func_slow_signoff.log; \
	$(call check_case,split_no_summary,$(XS_CASE) --from-logs $(XS_CASES)/no_summary \
	  --work $(XS_CASES)/no_summary_work --report $(XS_CASES)/no_summary.rpt,^FAIL tile_func_slow_signoff: no summary line) \
	cp $(XS_DIR)/tile_func_slow_*.log $(XS_CASES)/lost_path/; \
	sed -i '/^splitpath registers_to_registers setup 3 /,/^endsplit/d' $(XS_CASES)/lost_path/tile_func_slow_signoff.log; \
	$(call check_case,split_lost_path,$(XS_CASE) --from-logs $(XS_CASES)/lost_path \
	  --work $(XS_CASES)/lost_path_work --report $(XS_CASES)/lost_path.rpt,^FAIL tile_func_slow: registers_to_registers setup path 3 not timed) \
	$(call check_case,layers_no_spef,$(XS_LAYERS) --level tile --odb $(XS_TILE_ODB) --clock-log $(XS_TILE_CLOCKS) \
	  --spef $(XS_CASES)/no_such.spef --out $(XS_CASES)/layers.json --report $(XS_CASES)/layers.rpt,^FAIL missing file .*no_such.spef) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]
