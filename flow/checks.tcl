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
