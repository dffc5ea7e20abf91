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
TILE_STITCHED_NETLIST = $(TILE_DIR)/5_stitch.v
TILE_PLACED_DEF = $(TILE_DIR)/6_place.def
TILE_CHAINS = $(TILE_DIR)/scan_chains.txt

# Stages
#
# Each stage reads the previous one's database and writes its own. Its stamp
# holds the hashes of that database, its script and the shared settings.
#   $(call tile_stage,NAME,SCRIPT,INPUT,OUTPUT,EXTRA ENVIRONMENT)
define tile_stage
$(TILE_DIR)/$(1).stamp: $(3) FORCE
	@$$(call input_stamp,$$@,$(3) flow/tile/$(2).tcl $$(TILE_FLOW_FILES),$$(TILE_VT))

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

$(TILE_STITCHED_NETLIST) $(TILE_CHAINS): $(TILE_STITCH)
$(TILE_PLACED_DEF): $(TILE_PLACE)

# picture of the placed tile, drawn by OpenROAD from the DEF
$(TILE_DIR)/6_place.png: $(TILE_PLACED_DEF) flow/tile/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_VT="$(TILE_VT)" \
	$(OPENROAD_GUI) flow/tile/picture.tcl > $(TILE_DIR)/picture.log 2>&1

.PHONY: tile-floorplan tile-pdn tile-scan tile-gpl tile-stitch tile-place tile-picture tile-times
tile-floorplan: $(TILE_FLOORPLAN)
tile-pdn: $(TILE_PDN)
tile-scan: $(TILE_SCAN)
tile-gpl: $(TILE_GPL)
tile-stitch: $(TILE_STITCH)
tile-place: $(TILE_PLACE) $(TILE_PLACED_DEF)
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
