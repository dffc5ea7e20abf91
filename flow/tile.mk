# Tile layout through detailed placement, and its checks

TILE_DIR = $(BUILD)/tile
TILE_VT ?= RVT LVT
TILE_SETTINGS = flow/tile/settings.tcl
TILE_FLOW_FILES = flow/common/load.tcl $(TILE_SETTINGS) tools/flow.mk $(TILE_SDC_FILES)
TILE_ENV = FLOW_DESIGN=minotaur_tile FLOW_VT="$(TILE_VT)" FLOW_SDC=$(TILE_FUNC_SDC) FLOW_REPORTS=$(TILE_DIR)

TILE_FLOORPLAN = $(TILE_DIR)/1_floorplan.odb
TILE_PDN = $(TILE_DIR)/2_pdn.odb
TILE_SCAN = $(TILE_DIR)/3_scan.odb
TILE_GPL = $(TILE_DIR)/4_gpl.odb
TILE_STITCH = $(TILE_DIR)/5_stitch.odb
TILE_PLACE = $(TILE_DIR)/6_place.odb
TILE_CTS = $(TILE_DIR)/7_cts.odb
TILE_ROUTE = $(TILE_DIR)/8_route.odb
TILE_FINISH = $(TILE_DIR)/9_finish.odb
TILE_FINAL = $(TILE_DIR)/final.odb
TILE_FINAL_DEF = $(TILE_DIR)/final.def
TILE_FINAL_GDS = $(TILE_DIR)/final.gds
TILE_LEF = $(TILE_DIR)/minotaur_tile.lef
TILE_SIGNOFF_JOBS ?= 6
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
TILE_STITCHED_NETLIST = $(TILE_DIR)/5_stitch.v
TILE_PLACED_DEF = $(TILE_DIR)/6_place.def
TILE_CHAINS = $(TILE_DIR)/scan_chains.txt

# Stages
#
# Each stage reads the previous one's database and writes its own. Its stamp
# holds the hashes of that database, its script and the shared settings.
#   $(call tile_stage,NAME,SCRIPT,INPUT,OUTPUT,EXTRA ENVIRONMENT,EXTRA FILES)
define tile_stage
$(TILE_DIR)/$(1).stamp: $(3) FORCE
	@$$(call input_stamp,$$@,$(3) flow/tile/$(2).tcl $(6) $$(TILE_FLOW_FILES),$$(TILE_VT) $(5))

$(4): $(TILE_DIR)/$(1).stamp
	@start=$$$$(date +%s); \
	$$(TILE_ENV) FLOW_IN=$(3) FLOW_OUT=$(4) $(5) $$(PNR_TCL) flow/tile/$(2).tcl > $(TILE_DIR)/$(1).log 2>&1 \
		|| { tail -40 $(TILE_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee $(TILE_DIR)/$(1).time
endef

$(eval $(call tile_stage,1_floorplan,floorplan,$(TILE_NETLIST),$(TILE_FLOORPLAN),FLOW_NETLIST=$(TILE_NETLIST)))
$(eval $(call tile_stage,2_pdn,pdn,$(TILE_FLOORPLAN),$(TILE_PDN)))
$(eval $(call tile_stage,3_scan,scan_swap,$(TILE_PDN),$(TILE_SCAN)))
$(eval $(call tile_stage,4_gpl,global_place,$(TILE_SCAN),$(TILE_GPL)))
$(eval $(call tile_stage,5_stitch,scan_stitch,$(TILE_GPL),$(TILE_STITCH),FLOW_NETLIST_OUT=$(TILE_STITCHED_NETLIST)))
$(eval $(call tile_stage,6_place,place,$(TILE_STITCH),$(TILE_PLACE),FLOW_DEF_OUT=$(TILE_PLACED_DEF)))

$(eval $(call tile_stage,7_cts,cts,$(TILE_PLACE),$(TILE_CTS),,flow/tile/report.tcl $(PNR_HOOKS)))
$(eval $(call tile_stage,8_route,route,$(TILE_CTS),$(TILE_ROUTE),,flow/tile/report.tcl flow/common/clock_ndr.tcl $(PNR_HOOKS)))
$(eval $(call tile_stage,9_finish,finish,$(TILE_ROUTE),$(TILE_FINISH),,flow/tile/report.tcl $(PNR_HOOKS)))
# TILE_ECO_SPEF=build/signoff/minotaur_tile/parasitics has the ECO round
# work from sign-off's extraction.
TILE_ECO_SPEF ?=
TILE_ECO_COUPLING ?= 2 0
$(eval $(call tile_stage,eco,eco,$(TILE_FINISH),$(TILE_FINAL),FLOW_DEF_OUT=$(TILE_FINAL_DEF) TILE_ECO_SPEF=$(TILE_ECO_SPEF) TILE_ECO_COUPLING="$(TILE_ECO_COUPLING)",flow/tile/report.tcl flow/common/extract.tcl $(PNR_HOOKS) $(if $(TILE_ECO_SPEF),$(TILE_ECO_SPEF)/SS.spef $(TILE_ECO_SPEF)/FF.spef)))

$(TILE_FINAL_DEF): $(TILE_FINAL)

# GDS, streamed by KLayout with the platform's cell layouts and layer map
TILE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(TILE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef)
TILE_CELL_GDS = $(foreach vt,$(TILE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)

$(TILE_FINAL_GDS): $(TILE_FINAL_DEF) flow/common/stream_gds.py
	$(KLAYOUT_PYTHON) flow/common/stream_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(TILE_LEFS)) $(addprefix --gds ,$(TILE_CELL_GDS)) --out $@ \
		> $(TILE_DIR)/stream.log 2>&1 || { tail -20 $(TILE_DIR)/stream.log; exit 1; }

# Abstract and timing views for the top, one corner a session
TILE_VIEW_ENV = FLOW_VT="$(TILE_VT)" FLOW_SDC=$(TILE_FUNC_SDC) FLOW_REPORTS=$(TILE_DIR) FLOW_IN=$(TILE_FINAL)
TILE_VIEW_INPUTS = $(TILE_FINAL) flow/tile/abstract.tcl flow/common/load.tcl $(TILE_SDC_FILES)

$(TILE_LEF) $(TILE_DIR)/minotaur_tile_SS.lib &: $(TILE_VIEW_INPUTS)
	$(TILE_VIEW_ENV) FLOW_CORNER=SS FLOW_LIB_OUT=$(TILE_DIR)/minotaur_tile_SS.lib FLOW_LEF_OUT=$(TILE_LEF) \
		$(PNR_TCL) flow/tile/abstract.tcl > $(TILE_DIR)/abstract_SS.log 2>&1 || { tail -40 $(TILE_DIR)/abstract_SS.log; exit 1; }

$(TILE_DIR)/minotaur_tile_TT.lib $(TILE_DIR)/minotaur_tile_FF.lib: $(TILE_DIR)/minotaur_tile_%.lib: $(TILE_VIEW_INPUTS)
	$(TILE_VIEW_ENV) FLOW_CORNER=$* FLOW_LIB_OUT=$@ \
		$(PNR_TCL) flow/tile/abstract.tcl > $(TILE_DIR)/abstract_$*.log 2>&1 || { tail -40 $(TILE_DIR)/abstract_$*.log; exit 1; }

TILE_VIEWS = $(TILE_LEF) $(foreach corner,SS TT FF,$(TILE_DIR)/minotaur_tile_$(corner).lib)

# pictures of the routed tile: the whole die, and the middle of the south edge
$(TILE_DIR)/final.png: $(TILE_FINAL_DEF) flow/tile/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_VT="$(TILE_VT)" FLOW_RESOLUTION=0.1 \
	$(OPENROAD_GUI) flow/tile/picture.tcl > $(TILE_DIR)/picture_final.log 2>&1

$(TILE_DIR)/final_south.png: $(TILE_FINAL_DEF) flow/tile/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_VT="$(TILE_VT)" FLOW_RESOLUTION=0.02 \
	FLOW_AREA="53 0 75 10" $(OPENROAD_GUI) flow/tile/picture.tcl > $(TILE_DIR)/picture_south.log 2>&1

# small copies of the pictures for the run records
runs/pictures/tile_%.png: $(TILE_DIR)/%.png
	convert $< -resize 800x -colors 32 $@

# Sign-off of the final tile, the whole run; TILE_SIGNOFF_ARGS=--record writes
# its figures to runs/signoff.csv
TILE_SIGNOFF_DIR = $(BUILD)/signoff/minotaur_tile
TILE_SIGNOFF_LOG = $(BUILD)/signoff/minotaur_tile.log

# The target passes on the run's verdict line alone, whatever the exit status
# of the pipe. The old log goes first so that a run that writes none cannot
# pass on it.
tile-signoff: $(TILE_FINAL) $(TILE_FINAL_DEF) $(TILE_FINAL_GDS)
	@mkdir -p $(dir $(TILE_SIGNOFF_LOG)); rm -f $(TILE_SIGNOFF_LOG)
	signoff run signoff/minotaur_tile.toml -j $(TILE_SIGNOFF_JOBS) --out $(TILE_SIGNOFF_DIR) $(TILE_SIGNOFF_ARGS) \
		2>&1 | tee $(TILE_SIGNOFF_LOG) || true
	@grep '^SIGNOFF ' $(TILE_SIGNOFF_LOG) | tail -n 1 | grep -q '^SIGNOFF PASS ' \
		|| { echo "no SIGNOFF PASS verdict in $(TILE_SIGNOFF_LOG)"; exit 1; }

$(TILE_STITCHED_NETLIST) $(TILE_CHAINS): $(TILE_STITCH)
$(TILE_PLACED_DEF): $(TILE_PLACE)

# picture of the placed tile, drawn by OpenROAD from the DEF
$(TILE_DIR)/6_place.png: $(TILE_PLACED_DEF) flow/tile/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_VT="$(TILE_VT)" \
	$(OPENROAD_GUI) flow/tile/picture.tcl > $(TILE_DIR)/picture.log 2>&1

.PHONY: tile-floorplan tile-pdn tile-scan tile-gpl tile-stitch tile-place tile-picture tile-times tile-cts tile-route tile-final tile-eco tile-views tile-signoff tile-route-pictures
tile-floorplan: $(TILE_FLOORPLAN)
tile-pdn: $(TILE_PDN)
tile-scan: $(TILE_SCAN)
tile-gpl: $(TILE_GPL)
tile-stitch: $(TILE_STITCH)
tile-place: $(TILE_PLACE) $(TILE_PLACED_DEF)
tile-cts: $(TILE_CTS)
tile-route: $(TILE_ROUTE)
tile-eco: $(TILE_FINAL)
tile-final: $(TILE_FINAL) $(TILE_FINAL_DEF) $(TILE_FINAL_GDS)
tile-views: $(TILE_VIEWS)
tile-route-pictures: $(TILE_DIR)/final.png $(TILE_DIR)/final_south.png
tile-picture: $(TILE_DIR)/6_place.png
tile-times:
	@cat $(TILE_DIR)/*.time

# CI
#
# Synthesis through stitching. Every stage reads the SDC with queries that
# must match, the floorplan and stitch stages stop on an unconstrained
# endpoint, and the grid stage on an unconnected supply shape.
.PHONY: tile-gpl-ci tile-check tile-check-bad tile-equiv
tile-gpl-ci: $(TILE_STITCH)
	@cat $(TILE_DIR)/[1-5]_*.time

TILE_CHECK = $(PYTHON) flow/check_floorplan.py --def $(TILE_PLACED_DEF) --settings $(TILE_SETTINGS) --chains $(TILE_CHAINS)

tile-check: $(TILE_PLACED_DEF) $(TILE_CHAINS)
	$(TILE_CHECK)

# The same check must fail on a tile with one pin moved to the east edge.
tile-check-bad: $(TILE_PLACED_DEF) $(TILE_CHAINS)
	@if $(TILE_CHECK) --pin-override tests/cases/tile_pin_east.def > $(TILE_DIR)/check_bad.log; then \
		cat $(TILE_DIR)/check_bad.log; echo "the check passed a pin on the east edge"; exit 1; \
	fi
	@grep FAIL $(TILE_DIR)/check_bad.log
	@grep -q "on the east edge" $(TILE_DIR)/check_bad.log

TILE_EQUIV_DIR = $(TILE_DIR)/equiv

tile-equiv: $(TILE_STITCHED_NETLIST)
	EQUIV_TOP=minotaur_tile EQUIV_SOURCES="$(TILE_RTL)" EQUIV_NETLIST=$(TILE_STITCHED_NETLIST) \
	EQUIV_OUT=$(TILE_EQUIV_DIR) EQUIV_CLOCKS=clk EQUIV_PARAMETERS="DATA_REGS=$(TILE_DATA_REGS)" \
	EQUIV_REMOVE_PORTS=scan_out EQUIV_CONSTANTS="scan_en=0" EQUIV_STAGES=$(TILE_SYNTH_DIR)/stages \
	PYTHON=$(PYTHON) $(EQUIV_RUN) 2>&1 | tee $(TILE_DIR)/equiv.log
