# after the floorplan: scan flops, then the units' regions
source $::env(GQR_FLOW_DIR)/scan_swap.tcl
source $::env(GQR_FLOW_DIR)/regions.tcl
