# Top layout from the floorplan to the GDS

TOP_DIR = $(BUILD)/top
TOP_VT ?= RVT LVT SLVT
TOP_TILE_VIEWS = $(TOP_DIR)/tile
TOP_FLOW_FILES = flow/common/load.tcl flow/top/setup.tcl tools/flow.mk $(TOP_SDC_FILES) $(TOP_TILE_VIEW_FILES)
# The ECO's reading of the crosstalk bound: coupling factors of the late and
# the early arrivals (doc/plan.rst, Crosstalk)
TOP_ECO_COUPLING ?= 2 0
# Setup margin in ps that the leakage recovery keeps through each cell that it
# changes, under the bound's reading (empty: no recovery)
TOP_RECOVER_MARGIN ?= 4
# Sinks per leaf cluster and its largest span in um, for the register trees
# below the column roots (doc/plan.rst, Clock distribution)
TOP_CLUSTER_SIZE ?= 12
TOP_CLUSTER_DIAMETER ?= 30
# Signal wire capacitance for setup repair on the global routes, as the
# crosstalk bound's late view sees the spine's nets (doc/plan.rst, Spine wires)
TOP_BOUND_WIRE_SCALE ?= 1.45
# Spacing on M7 to M9, in multiples of the minimum, of the long nets that
# cross the tile row into captured inputs (flow/top/route.tcl)
TOP_CROSSING_M7_SPACING ?= 3
TOP_ENV = TOP_BOUND_WIRE_SCALE=$(TOP_BOUND_WIRE_SCALE) TOP_CROSSING_M7_SPACING=$(TOP_CROSSING_M7_SPACING) TOP_CLUSTER_SIZE=$(TOP_CLUSTER_SIZE) TOP_CLUSTER_DIAMETER=$(TOP_CLUSTER_DIAMETER) TOP_RESULTS=$(TOP_DIR) TOP_REPORTS=$(TOP_DIR)/reports TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) \
	TOP_VT="$(TOP_VT)" TOP_SDC=$(TOP_FUNC_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) TOP_NETLIST=$(TOP_NETLIST) TOP_ECO_COUPLING="$(TOP_ECO_COUPLING)" TOP_RECOVER_MARGIN="$(TOP_RECOVER_MARGIN)"

# Tile views
#
# Once the tile's final views exist the top takes copies of them. Until then
# the abstract and the timing views come from the tile's latest stage
# database, one corner a session.
TOP_TILE_FINAL_VIEWS = $(BUILD)/tile/minotaur_tile.lef $(BUILD)/tile/minotaur_tile_SS.lib $(BUILD)/tile/minotaur_tile_FF.lib
TOP_TILE_LEF = $(TOP_TILE_VIEWS)/minotaur_tile.lef
TOP_TILE_SLOW = $(TOP_TILE_VIEWS)/minotaur_tile.slow.lib
TOP_TILE_FAST = $(TOP_TILE_VIEWS)/minotaur_tile.fast.lib

ifeq ($(words $(wildcard $(TOP_TILE_FINAL_VIEWS))),3)
TOP_TILE_VIEWS = $(TOP_DIR)/tile_final

$(TOP_TILE_LEF): $(BUILD)/tile/minotaur_tile.lef
	@mkdir -p $(@D)
	cp $< $@
$(TOP_TILE_SLOW): $(BUILD)/tile/minotaur_tile_SS.lib
	@mkdir -p $(@D)
	cp $< $@
$(TOP_TILE_FAST): $(BUILD)/tile/minotaur_tile_FF.lib
	@mkdir -p $(@D)
	cp $< $@
else
TOP_TILE_DB = $(lastword $(sort $(wildcard $(BUILD)/tile/[0-9]_*.odb)))
TOP_TILE_ENV = TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) TILE_DB=$(TOP_TILE_DB) TILE_VT="$(TILE_VT)" TILE_SDC=$(TILE_FUNC_SDC)

$(TOP_TILE_VIEWS)/inputs.stamp: FORCE
	@test -n "$(TOP_TILE_DB)" || { echo "no tile database under $(BUILD)/tile: run make tile-place"; exit 1; }
	@$(call input_stamp,$@,$(TOP_TILE_DB) flow/top/abstract.tcl flow/common/load.tcl $(TILE_SDC_FILES),$(TILE_VT))

$(TOP_TILE_LEF) $(TOP_TILE_SLOW) &: $(TOP_TILE_VIEWS)/inputs.stamp
	$(TOP_TILE_ENV) TOP_ABSTRACT_CORNER=slow $(PNR_TCL) flow/top/abstract.tcl > $(TOP_TILE_VIEWS)/slow.log 2>&1 \
		|| { tail -40 $(TOP_TILE_VIEWS)/slow.log; exit 1; }

$(TOP_TILE_FAST): $(TOP_TILE_VIEWS)/inputs.stamp
	$(TOP_TILE_ENV) TOP_ABSTRACT_CORNER=fast $(PNR_TCL) flow/top/abstract.tcl > $(TOP_TILE_VIEWS)/fast.log 2>&1 \
		|| { tail -40 $(TOP_TILE_VIEWS)/fast.log; exit 1; }
endif

TOP_TILE_VIEW_FILES = $(TOP_TILE_LEF) $(TOP_TILE_SLOW) $(TOP_TILE_FAST)

# Stages
#
# Each stage reads the previous one's database and writes its own, with a
# log, a wall time and its reports under $(TOP_DIR)/reports.
#   $(call top_stage,NAME,SCRIPT,INPUTS)
define top_stage
$(TOP_DIR)/$(1).stamp: $(3) FORCE
	@$$(call input_stamp,$$@,$(3) flow/top/$(2).tcl $$(TOP_FLOW_FILES),$$(TOP_VT) TOP_CLUSTER_SIZE=$$(TOP_CLUSTER_SIZE) TOP_CLUSTER_DIAMETER=$$(TOP_CLUSTER_DIAMETER) TOP_BOUND_WIRE_SCALE=$$(TOP_BOUND_WIRE_SCALE) $(if $(filter route,$(2)),TOP_CROSSING_M7_SPACING=$$(TOP_CROSSING_M7_SPACING)) $(if $(filter eco,$(2)),TOP_ECO_COUPLING=$$(TOP_ECO_COUPLING) TOP_RECOVER_MARGIN=$$(TOP_RECOVER_MARGIN)))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).stamp
	@start=$$$$(date +%s); \
	$$(TOP_ENV) $$(PNR_TCL) flow/top/$(2).tcl > $(TOP_DIR)/$(1).log 2>&1 \
		|| { tail -40 $(TOP_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee $(TOP_DIR)/$(1).time
endef

$(eval $(call top_stage,1_floorplan,floorplan,$(TOP_NETLIST) $(TOP_TILE_VIEW_FILES)))
$(eval $(call top_stage,2_pdn,pdn,$(TOP_DIR)/1_floorplan.odb))
$(eval $(call top_stage,3_scan,scan_swap,$(TOP_DIR)/2_pdn.odb))
$(eval $(call top_stage,4_gpl,global_place,$(TOP_DIR)/3_scan.odb $(PNR_HOOKS)))
$(eval $(call top_stage,5_stitch,scan_stitch,$(TOP_DIR)/4_gpl.odb))
$(eval $(call top_stage,6_place,place,$(TOP_DIR)/5_stitch.odb $(PNR_HOOKS)))

$(eval $(call top_stage,7_cts,cts,$(TOP_DIR)/6_place.odb flow/top/report.tcl flow/top/balance.tcl flow/top/port_paths.tcl $(PNR_HOOKS)))
$(eval $(call top_stage,8_route,route,$(TOP_DIR)/7_cts.odb flow/top/report.tcl flow/top/m7_room.tcl $(PNR_HOOKS) flow/common/clock_ndr.tcl))
$(eval $(call top_stage,9_finish,finish,$(TOP_DIR)/8_route.odb flow/top/report.tcl $(PNR_HOOKS)))
$(eval $(call top_stage,final,eco,$(TOP_DIR)/9_finish.odb flow/top/report.tcl flow/top/balance.tcl flow/top/port_paths.tcl flow/top/recover.tcl flow/common/extract.tcl $(PNR_HOOKS)))

$(TOP_DIR)/5_stitch.v: $(TOP_DIR)/5_stitch.odb
$(TOP_DIR)/6_place.def: $(TOP_DIR)/6_place.odb
$(TOP_DIR)/final.def: $(TOP_DIR)/final.odb

# static IR drop of the placed top
$(TOP_DIR)/reports/6_place_ir.rpt: $(TOP_DIR)/6_place.odb flow/top/ir.tcl signoff/minotaur_dg.limits.toml
	$(TOP_ENV) $(PNR_TCL) flow/top/ir.tcl > $(TOP_DIR)/ir.log 2>&1 || { tail -40 $(TOP_DIR)/ir.log; exit 1; }

# picture of the placed top, drawn by OpenROAD from the DEF
$(TOP_DIR)/6_place.png: $(TOP_DIR)/6_place.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen TOP_DEF=$< TOP_IMAGE=$@ TOP_VT="$(TOP_VT)" TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) \
	$(OPENROAD_GUI) flow/top/picture.tcl > $(TOP_DIR)/picture.log 2>&1 || { tail -20 $(TOP_DIR)/picture.log; exit 1; }

# GDS, streamed by KLayout with the cells as instances of the platform's
# layouts and the tiles as the tile's own GDS. The SRAMs have no layout in
# the platform and stay empty cells, which the sign-off takes as black boxes.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOP_TILE_GDS = $(BUILD)/tile/final.gds
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(TOP_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TOP_TILE_LEF)
TOP_CELL_GDS = $(foreach vt,$(TOP_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TOP_TILE_GDS) $(TOP_TILE_LEF) flow/top/merge_gds.py
	$(KLAYOUT_PYTHON) flow/top/merge_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(TOP_LEFS)) $(addprefix --cells ,$(TOP_CELL_GDS)) \
		--block minotaur_tile=$(TOP_TILE_GDS) --empty 'fakeram_*' --out $@ \
		> $(TOP_DIR)/gds.log 2>&1 || { tail -20 $(TOP_DIR)/gds.log; exit 1; }

# Supply sources of the sign-off at the bumps, from the placed top, checked
# against the grid stage's own bump list
signoff/minotaur_dg.sources.toml: $(TOP_DIR)/6_place.def flow/top/bump_sources.py
	$(PYTHON) flow/top/bump_sources.py --def $< --tile-lef $(TOP_TILE_LEF) \
		--check $(TOP_DIR)/reports/bumps.rpt --out $@

# Sign-off of the final top, the whole run
# (TOP_SIGNOFF_FLAGS=--record renews the top's rows of runs/signoff.csv)
TOP_SIGNOFF_JOBS ?= 6
TOP_SIGNOFF_FLAGS ?=
TOP_SIGNOFF_LOG = $(BUILD)/signoff/minotaur_dg.log

# The target passes on the run's verdict line alone, whatever the exit status
# of the pipe. The old log goes first so that a run that writes none cannot
# pass on it.
top-signoff: $(TOP_DIR)/final.def $(TOP_DIR)/final.gds signoff/minotaur_dg.sources.toml
	@mkdir -p $(dir $(TOP_SIGNOFF_LOG)); rm -f $(TOP_SIGNOFF_LOG)
	signoff run signoff/minotaur_dg.toml -j $(TOP_SIGNOFF_JOBS) $(TOP_SIGNOFF_FLAGS) --out $(BUILD)/signoff/minotaur_dg 2>&1 \
		| tee $(TOP_SIGNOFF_LOG) || true
	@grep '^SIGNOFF ' $(TOP_SIGNOFF_LOG) | tail -n 1 | grep -q '^SIGNOFF PASS ' \
		|| { echo "no SIGNOFF PASS verdict in $(TOP_SIGNOFF_LOG)"; exit 1; }

# pictures of the routed top, drawn by OpenROAD from the DEF
$(TOP_DIR)/final.png: $(TOP_DIR)/final.def flow/top/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen TOP_DEF=$< TOP_IMAGE=$@ TOP_VT="$(TOP_VT)" TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) \
	$(OPENROAD_GUI) flow/top/picture_routed.tcl > $(TOP_DIR)/picture_final.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/picture_final.log; exit 1; }

# pictures of the routed top for the README: the tiles and SRAMs outlined
# over the dimmed layout, and the clock network with its buffers and gates
$(TOP_DIR)/final_blocks.png: $(TOP_DIR)/final.def flow/top/picture_blocks.tcl flow/common/load.tcl
	QT_QPA_PLATFORM=offscreen TOP_DEF=$< TOP_IMAGE=$@ TOP_VT="$(TOP_VT)" TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) \
	$(OPENROAD_GUI) flow/top/picture_blocks.tcl > $(TOP_DIR)/picture_blocks.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/picture_blocks.log; exit 1; }

$(TOP_DIR)/final_clock.png: $(TOP_DIR)/final.def flow/top/picture_clock.tcl flow/common/load.tcl
	QT_QPA_PLATFORM=offscreen TOP_DEF=$< TOP_IMAGE=$@ TOP_VT="$(TOP_VT)" TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) \
	$(OPENROAD_GUI) flow/top/picture_clock.tcl > $(TOP_DIR)/picture_clock.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/picture_clock.log; exit 1; }

# Flat timing of the tile interface from the sign-off runs of both levels
TOP_FLAT_RUN ?= $(BUILD)/signoff/minotaur_dg
TILE_FLAT_RUN ?= $(BUILD)/signoff/minotaur_tile
top-flat: flow/top/flat_timing.tcl
	FLAT_TOP_RUN=$(TOP_FLAT_RUN) FLAT_TILE_RUN=$(TILE_FLAT_RUN) $(TOP_ENV) \
		$(PNR_TCL) flow/top/flat_timing.tcl > $(TOP_DIR)/flat.log 2>&1 || { tail -20 $(TOP_DIR)/flat.log; exit 1; }
	@cat $(TOP_DIR)/reports/flat_interface.rpt

.PHONY: top-abstract top-floorplan top-pdn top-scan top-gpl top-stitch top-place top-ir top-picture top-times
.PHONY: top-cts top-route top-eco top-final top-sources top-signoff top-flat top-route-picture
.PHONY: top-release-picture top-clock-picture
top-abstract: $(TOP_TILE_VIEW_FILES)
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-pdn: $(TOP_DIR)/2_pdn.odb
top-scan: $(TOP_DIR)/3_scan.odb
top-gpl: $(TOP_DIR)/4_gpl.odb
top-stitch: $(TOP_DIR)/5_stitch.odb
top-place: $(TOP_DIR)/6_place.odb
top-ir: $(TOP_DIR)/reports/6_place_ir.rpt
top-picture: $(TOP_DIR)/6_place.png
top-cts: $(TOP_DIR)/7_cts.odb
top-route: $(TOP_DIR)/8_route.odb
top-eco: $(TOP_DIR)/final.odb
top-final: $(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.gds
top-sources: signoff/minotaur_dg.sources.toml
top-route-picture: $(TOP_DIR)/final.png
top-release-picture: $(TOP_DIR)/final_blocks.png
top-clock-picture: $(TOP_DIR)/final_clock.png
top-times:
	@cat $(TOP_DIR)/[1-9]_*.time $(wildcard $(TOP_DIR)/final.time)
