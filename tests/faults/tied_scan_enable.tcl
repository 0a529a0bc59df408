read_db build/slice/9_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]

# A scan flop in the middle of chain 0, found by walking the chain from its port
set net [[$block findBTerm {scan_in[0]}] getNet]
set flop ""
for {set step 0} {$step < 400} {incr step} {
    set next ""
    set nets [list $net]
    while {$next eq "" && [llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                set next $inst
                break
            }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    if {$next eq ""} break
    set flop $next
    set net [[$flop findITerm QN] getNet]
}

# Its scan enable taken off the enable tree and tied low, so it captures D while the chain shifts
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] fault_scan_enable_tie]
set low [odb::dbNet_create $block fault_scan_enable_low]
[$tie findITerm L] connect $low
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $low
puts "tied SE of [$flop getName] low"

file mkdir build/faults-scan
write_db build/faults-scan/9_eco.odb
