# Extraction what-if on a routed database, one corner a session
source $::env(FLOW_DIR)/common.tcl
set_thread_count 4

set corner $::env(WHATIF_CORNER)
set max_slew 0.75
switch $corner {
    ss {
        set liberty $::env(LIB_SLOW)
        set rules $::env(WHATIF_RULES_MAX)
    }
    ff {
        set liberty $::env(LIB_FAST)
        set rules $::env(WHATIF_RULES_MIN)
    }
    default {
        fail "unknown corner $corner"
    }
}
foreach path [list $::env(WHATIF_DB) $rules $liberty $::env(SRAM_LIB) $::env(SDC_FUNC)] {
    if {![file exists $path]} {
        fail "missing $path"
    }
}
puts "$corner: $::env(WHATIF_DB) extracted with $rules"

define_corners $corner
read_liberty -corner $corner $liberty
read_liberty -corner $corner $::env(SRAM_LIB)
read_db $::env(WHATIF_DB)

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(WHATIF_SPEF)
read_spef -corner $corner $::env(WHATIF_SPEF)

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# Setup and hold
puts [format "WHATIF %s setup worst %.3f total %.3f (%d endpoints), hold worst %.3f total %.3f (%d endpoints)" \
    $corner [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]] [sta::endpoint_violation_count min]]
report_checks -path_delay max -format end -digits 3

# Slew over the SDC's limit, data and clock pins apart. Every pin is visited,
# and the total must equal the timer's own count of slew violations, so that
# a lower Liberty limit somewhere cannot go unseen.
set over(data) {}
set over(clock) {}
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew > $max_slew} {
        set kind [expr {[llength [get_property $pin clocks]] ? "clock" : "data"}]
        lappend over($kind) [list $slew [get_full_name $pin]]
    }
}
set counted [expr {[llength $over(data)] + [llength $over(clock)]}]
set violations [sta::max_slew_violation_count]
if {$counted != $violations} {
    fail "$counted pins over $max_slew ns, but the timer counts $violations slew violations"
}
foreach kind {data clock} {
    if {[llength $over($kind)]} {
        lassign [lindex [lsort -real -decreasing -index 0 $over($kind)] 0] worst worst_pin
        puts [format "WHATIF %s %s slew over %.2f ns: %d pins, worst %.3f ns at %s" $corner $kind \
            $max_slew [llength $over($kind)] $worst $worst_pin]
    } else {
        puts [format "WHATIF %s %s slew over %.2f ns: 0 pins" $corner $kind $max_slew]
    }
}

# Clock sinks as in the clock check: register and SRAM clock pins, which
# count for skew, and clock-gate clock pins, which count for insertion only
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend sinks [list $pin 1]
}
foreach gate [get_cells * -filter "ref_name == $::env(CLOCK_GATE_CELL)"] {
    foreach pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] {
        lappend sinks [list $pin 0]
    }
}
set latencies [dict create]
foreach sink $sinks {
    lassign $sink pin endpoint
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        fail "[get_full_name $pin] has no clock"
    }
    set entry [list [get_property $pin arrival_max_rise] [get_full_name $pin] $endpoint \
        [get_property $pin slew_max]]
    foreach clock $clocks {
        dict lappend latencies [get_property $clock name] $entry
    }
}
if {![dict size $latencies]} {
    fail "no clocked sink found"
}

dict for {clock entries} $latencies {
    set sorted [lsort -real -index 0 $entries]
    lassign [lindex $sorted end] latest late_pin
    set endpoints [lsearch -all -inline -index 2 $sorted 1]
    set skew [expr {[lindex $endpoints end 0] - [lindex $endpoints 0 0]}]
    lassign [lindex [lsort -real -decreasing -index 3 $entries] 0] - slew_pin - slew
    puts [format "WHATIF %s %s insertion %.3f ns at %s, skew %.3f ns, sink slew %.3f ns at %s, %d sinks" \
        $corner $clock $latest $late_pin $skew $slew $slew_pin [llength $entries]]
}
