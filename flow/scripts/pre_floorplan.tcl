# Scan flops go in first, so that the outline counts their area
source $::env(FLOW_SCRIPTS)/scan_swap.tcl
source $::env(OUTLINE_TCL)
