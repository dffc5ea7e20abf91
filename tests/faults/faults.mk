# Builds for the faults that sign-off plants (signoff/minotaur_dg.toml, [[fault]])

# The crossing search needs no layout, so a planted RTL fault is judged on the
# synthesized top written where sign-off reads the final DEF.
.PHONY: fault-netlist-def
fault-netlist-def: $(TOP_NETLIST)
	mkdir -p $(TOP_DIR)
	FAULT_NETLIST=$(TOP_NETLIST) FAULT_TILE_LEF=$(BUILD)/tile/minotaur_tile.lef FAULT_DEF=$(TOP_DIR)/final.def \
	$(PNR_TCL) tests/faults/netlist_def.tcl > $(TOP_DIR)/fault_netlist.log 2>&1 || { tail -20 $(TOP_DIR)/fault_netlist.log; exit 1; }
