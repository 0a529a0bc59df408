read_db build/slice/9_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]

# An AND2 that drives the D pin of a descriptor update register becomes an OR2 of the same size
set gate ""
foreach flop [$block getInsts] {
    if {![string match u_update.* [$flop getName]] || [$flop findITerm D] eq "NULL"} continue
    set net [[$flop findITerm D] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "AND2x2_ASAP7_75t_L"} {
            set gate [$iterm getInst]
        }
    }
    if {$gate ne ""} break
}
$gate swapMaster [$db findMaster OR2x2_ASAP7_75t_L]
puts "[$gate getName] before [$flop getName] is now [[$gate getMaster] getName]"

file mkdir build/faults-equiv
write_db build/faults-equiv/9_eco.odb
