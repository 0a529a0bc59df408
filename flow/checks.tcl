# VERDICTS
set failures 0
proc check {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

# Any failure ends the session with exit 1.
proc finish_checks {prefix subject} {
    puts "$prefix: $::failures failed, on $subject"
    if {$::failures} { exit 1 }
}

# CHECK_DB names another database, such as a damaged copy that the check must fail.
proc checked_database {default} {
    expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : $default}
}

proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# CELLS AND ROWS
# Standard cells by threshold voltage and their area, macros aside. Taps and fillers are
# counted apart, in fill_area.
proc cell_census {block} {
    set census [dict create lvt 0 slvt 0 area 0.0 fill_area 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[regexp {^(TAPCELL|FILLER)} $name]} {
            dict set census fill_area [expr {[dict get $census fill_area] + $area}]
            continue
        }
        dict set census area [expr {[dict get $census area] + $area}]
        if {[string match *_ASAP7_75t_SL $name]} {
            dict incr census slvt
        } elseif {[string match *_ASAP7_75t_L $name]} {
            dict incr census lvt
        }
    }
    return $census
}

proc row_area {block} {
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set area [expr {$area + [microns [$box dx]] * [microns [$box dy]]}]
    }
    return $area
}
