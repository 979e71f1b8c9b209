# Extracted timing after the ECO, against that of the routed database
open_stage $build/6_eco.odb
extract after
time_extracted after
set after [figures]
source $build/eco/before_figures.tcl

# A worst slack counts by how far it misses, and the totals and counts as they stand
set worse {}
set better {}
dict for {key value} $after {
    set old [dict get $before $key]
    switch -glob $key {
        "* worst" {
            set change [expr {min($value, 0) - min($old, 0)}]
        }
        "* total" {
            set change [expr {$value - $old}]
        }
        default {
            # A count of pins over a limit may rise where its worst pin
            # comes closer to the limit: a round's diodes and rerouted nets
            # leave pins just over, which the next round reads extracted.
            # eco-8's first round took the worst slew pin from 0.95 to
            # 0.80 ns and the load pins from 4 to 0, with 30 slew pins to 42.
            set change [expr {$old - $value}]
            if {$change < 0 && [dict exists $before "$key worst"]
                && [dict get $after "$key worst"] > [dict get $before "$key worst"]} {
                set change 0
            }
        }
    }
    if {$change < 0} {
        lappend worse "$key $old to $value"
    } elseif {$change > 0} {
        lappend better "$key $old to $value"
    }
}

# Items still open after the ECO, for the next round to take
set open [expr {[dict get $after slew] + [dict get $after capacitance]}]
foreach key [dict keys $after "* worst"] {
    if {[dict get $after $key] < 0} {
        incr open
    }
}
lassign [latest_sink] latest_pin latest_arrival
if {$latest_arrival > $::env(ECO_INSERTION_TARGET)} {
    incr open
}
# A later latest sink over the target counts as worse. The insertion trim
# reads changed clock nets at their Steiner estimate, and a stand buffer
# taken out hangs its subtree's input on the net above: in a trial on the
# kit update (se-2), the trim read 3.419 ns and the extraction 3.696 ns.
# Rerouting near the tree may move the latest sink by a few picoseconds.
if {$latest_arrival > $::env(ECO_INSERTION_TARGET) && $latest_arrival > $before_latest + 0.02} {
    lappend worse [format "latest clock sink %.3f to %.3f ns" $before_latest $latest_arrival]
}
set out [open $build/eco/open w]
puts $out $open
close $out
report_to $build/6_eco_after.rpt {
    report_figures "routed, extracted" $before
    report_figures "after the ECO, extracted" $after
    puts "better: [join $better {, }]"
    puts "worse: [join $worse {, }]"
    puts [format "latest clock sink %.3f ns at %s, target %.3f ns" $latest_arrival \
        [get_full_name $latest_pin] $::env(ECO_INSERTION_TARGET)]
    puts "items open: $open"
    scan_enable_free {
        report_check_types -max_slew -max_capacitance -violators
    }
}
if {[llength $worse]} {
    fail "the ECO made timing worse: [join $worse {, }]"
}
if {![llength $better]} {
    utl::warn FLW 5 "the ECO changed no figure"
}
