read_db build/slice/3_place.odb
set block [ord::get_db_block]

# First data macro of an odd column, turned to face away from its pair
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "R0"} {
        set macro $inst
        break
    }
}
set origin [$macro getLocation]
$macro setPlacementStatus PLACED
$macro setOrient MY
$macro setLocation {*}$origin
$macro setPlacementStatus FIRM
puts "flipped [$macro getName] to [$macro getOrient]"

file mkdir build/faults-floorplan
write_db build/faults-floorplan/3_place.odb
