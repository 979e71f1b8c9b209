# Extracted timing after the power recovery, against the routed database's
read_three_corners
read_db $build/6_eco.odb
extract after
time_extracted after
set after [figures]
source $build/power/before_figures.tcl

# The floors of the sizing session: worst slack no lower than the smaller of
# its start value and the margin, the latest sink and skew on target, and no
# pin over a limit
set broken {}
foreach scene $scenes {
    foreach {check margin} [list setup $::env(POWER_SETUP_MARGIN) hold $::env(POWER_HOLD_MARGIN)] {
        set floor [expr {min([dict get $before "$scene $check"], $margin)}]
        if {[dict get $after "$scene $check"] < $floor} {
            lappend broken [format "%s %s %.3f ns under %.3f ns" $scene $check [dict get $after "$scene $check"] $floor]
        }
    }
    set skew [expr {[dict get $after "$scene latest"] - [dict get $after "$scene earliest"]}]
    if {$skew > $::env(POWER_SKEW_TARGET)} {
        lappend broken [format "%s skew %.3f ns over %.3f ns" $scene $skew $::env(POWER_SKEW_TARGET)]
    }
}
if {[dict get $after "ss latest"] > $::env(POWER_INSERTION_TARGET)} {
    lappend broken [format "latest sink at ss %.3f ns over %.3f ns" [dict get $after "ss latest"] $::env(POWER_INSERTION_TARGET)]
}
if {[dict get $after "tt slew"] > max([dict get $before "tt slew"], $::env(POWER_CLOCK_SLEW))} {
    lappend broken [format "clock slew at tt %.3f ns" [dict get $after "tt slew"]]
}
foreach key {slew capacitance} {
    if {[dict get $after $key] > [dict get $before $key]} {
        lappend broken "[dict get $after $key] pins over max $key"
    }
}
report_to $build/6_power_check.rpt {
    report_figures "routed, extracted" $before
    report_figures "after power recovery, extracted" $after
    puts "floors broken: [llength $broken]"
    foreach item $broken {
        puts "  $item"
    }
    scan_enable_free {
        report_check_types -max_slew -max_capacitance -violators
    }
}
if {[llength $broken]} {
    fail "the power recovery broke [llength $broken] floors: [join $broken {, }]"
}
