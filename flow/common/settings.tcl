# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl

# CELLS
# DFFHQx4 has no scan twin; the rest is the platform's own list.
set barred [split [string trim [read [open $::env(PLATFORM_DIR)/dont_use.txt]]] \n]
set_dont_use [list DFFHQx4_ASAP7_75t_* {*}$barred]

# Hold repair at the top may also use the kit's delay cells (HOLD_CELLS), which the list above
# bars with every other *xp* cell. They are freed for hold repair alone: left free, setup and
# slew repair took HB1xp67 as a plain buffer (4,700 of them on the first clean route, one
# of them 120 ps at SS on the worst path).
# The top pads only the ends that miss the hold margin. Left to keep slack in hand, the repair
# also padded ends that met the margin by up to 12 ps, to 20 to 80 ps of slack: most of the
# fifth pass's 9,830 delay cells.
set hold_missed_only [expr {$::env(DESIGN_NAME) eq "pbc"}]
proc repair_hold {args} {
    set cells [expr {[info exists ::env(HOLD_CELLS)] ? [get_lib_cells $::env(HOLD_CELLS)] : {}}]
    if {[llength $cells]} { unset_dont_use $cells }
    repair_hold_pads $::hold_missed_only {*}$args
    if {[llength $cells]} { set_dont_use $cells }
}

# ROUTING LAYERS
# The slice routes on M2 to M6; M1 stays inside the cells and M7 and above belong to the top,
# which routes up to M7 and leaves M8 and M9 to its grid.
# The top's clock trunk and the upper levels of its trees, the clock nets that reach no
# register or macro, take the two top layers, whose wires are the least resistive.
set top_layer [expr {$::env(DESIGN_NAME) eq "pbc" ? "M7" : "M6"}]
set clock_bottom [expr {$::env(DESIGN_NAME) eq "pbc" ? "M6" : "M2"}]
set_routing_layers -signal M2-$top_layer -clock $clock_bottom-$top_layer

# REPAIR MARGINS
# A level may ask for slew repair with a margin (SLEW_MARGIN, per cent of the limit). At the
# top, sign-off's extraction reads a long wire across a slice as one of few segments and its
# far-end slew up to 1.7 times the flow's, with the same total resistance and capacitance.
proc design_repair_options {} {
    if {[info exists ::env(SLEW_MARGIN)]} { return [list -slew_margin $::env(SLEW_MARGIN)] }
    return {}
}
