read_db build/slice/9_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Every LVT cell of the routed slice turned into its SLVT twin, which the SLVT share
# (at most 35%) must refuse.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name] || [regexp {^(TAPCELL|FILLER)} $name]} continue
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "swapped $swapped cells to SLVT"

file mkdir build/faults-level
write_db build/faults-level/9_eco.odb
