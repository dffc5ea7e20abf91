# The SRAMs have a typical view only, so their delays take 10% either way
# instead of the 5% of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {fakeram_256x128/* fakeram_256x64/*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {fakeram_256x128/* fakeram_256x64/*}]
