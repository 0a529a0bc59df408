# Every Liberty view must carry its abstract's signal pins, with the same directions.
set platform $::env(PLATFORM_DIR)
set out $::env(HANDOFF_DIR)
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$lef.lef
}
set failures 0
foreach level {slice top} design {pbc_slice pbc} {
    read_lef $out/$level/$design.lef
    set master [[ord::get_db] findMaster $design]
    set expected {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        lappend expected [list [$mterm getName] [string tolower [$mterm getIoType]]]
    }
    set expected [lsort $expected]
    set views [lsort [glob $out/$level/${design}_*.lib]]
    set agree 0
    foreach view $views {
        set library [file rootname [file tail $view]]
        read_liberty $view
        set pins {}
        foreach pin [get_lib_pins $library/$design/*] {
            lappend pins [list [get_property $pin name] [get_property $pin direction]]
        }
        set pins [lsort $pins]
        set only_view [lmap pin $pins { expr {$pin in $expected ? [continue] : $pin} }]
        set only_abstract [lmap pin $expected { expr {$pin in $pins ? [continue] : $pin} }]
        if {[llength $only_view] || [llength $only_abstract]} {
            puts "handoff: FAIL $view: [llength $only_view] pins not in the abstract, such as '[lindex $only_view 0]',\
                [llength $only_abstract] of the abstract missing, such as '[lindex $only_abstract 0]'"
            incr failures
        } else {
            incr agree
        }
    }
    puts "handoff: $agree of [llength $views] Liberty views of $design hold the abstract's [llength $expected] signal pins"
}
if {$failures} { error "handoff: $failures Liberty views disagree with their abstracts" }
