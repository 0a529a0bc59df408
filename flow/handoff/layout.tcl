source flow/common/libraries.tcl
set design $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
read_db $::env(RESULTS_DIR)/9_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLISTS
write_verilog $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_power.v

# ABSTRACT
# The slice's abstract is the one the top was laid out with, and is copied beside this
# session; the top closes every layer it uses over its whole area.
if {$design ne "pbc_slice"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# CHECKS
# Each netlist holds every instance of the layout, fill and taps included, and the abstract
# has the die's size and a pin for every port.
set cells [llength [$block getInsts]]
foreach netlist [list $out/$design.v $out/${design}_power.v] {
    set count 0
    set source [open $netlist]
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s+\(} $line -> master] && $master ne "module"} { incr count }
    }
    close $source
    if {$count != $cells} { error "handoff: $netlist holds $count instances, the layout $cells" }
}

set die [$block getDieArea]
set size [format "%.3f BY %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
set text [read [set source [open $out/$design.lef]]]
close $source
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} { error "handoff: no SIZE in $out/$design.lef" }
if {[format "%.3f BY %.3f" $width $height] ne $size} {
    error "handoff: $out/$design.lef is $width by $height um, the die $size"
}
set pins [regexp -all -line {^\s*PIN\s+\S+} $text]
if {$pins != [llength [$block getBTerms]]} {
    error "handoff: $out/$design.lef has $pins pins, the layout [llength [$block getBTerms]] ports"
}
puts "handoff: $design netlists of $cells cells, abstract $size um with $pins pins"
