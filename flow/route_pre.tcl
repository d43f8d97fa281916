source $::env(LVD_FLOW)/tie_cells.tcl
