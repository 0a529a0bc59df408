# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl

# CELLS
# DFFHQx4 has no scan twin; the rest is the platform's own list.
set barred [split [string trim [read [open $::env(PLATFORM_DIR)/dont_use.txt]]] \n]
set_dont_use [list DFFHQx4_ASAP7_75t_* {*}$barred]

# ROUTING LAYERS
# The slice routes on M2 to M6; M1 stays inside the cells and M7 and above belong to the top,
# which routes up to M7 and leaves M8 and M9 to its grid.
set top_layer [expr {$::env(DESIGN_NAME) eq "pbc" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
