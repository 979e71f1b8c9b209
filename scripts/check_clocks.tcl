# Clock insertion delay and skew at every sink, on the final database with
# extracted parasitics, one corner a session
source $::env(FLOW_DIR)/common.tcl

set corner $::env(CLOCK_CORNER)
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)
switch $corner {
    ss {
        set liberty $::env(LIB_SLOW)
    }
    tt {
        set liberty $::env(CLOCK_LIB_TYPICAL)
    }
    ff {
        set liberty $::env(LIB_FAST)
    }
    default {
        fail "unknown corner $corner"
    }
}
# The views carry no typical SPEF, so tt is extracted here with the nominal rules.
set inputs [list $::env(CLOCK_DB) $::env(SDC_FUNC) $liberty]
lappend inputs [expr {$corner eq "tt" ? $::env(CLOCK_RULES_NOM) : $::env(CLOCK_SPEF)}]
foreach path $inputs {
    if {![file exists $path]} {
        fail "missing $path"
    }
}

define_corners $corner
read_liberty -corner $corner $liberty
read_liberty -corner $corner $::env(SRAM_LIB)
read_db $::env(CLOCK_DB)
if {$corner eq "tt"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CLOCK_RULES_NOM)
    write_spef $::env(CLOCK_SPEF)
}
read_spef -corner $corner $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
report_worst_slack -max

# Sinks: register clock pins (the SRAM clock pins among them) and clock-gate
# clock pins. A gate's clock pin lies a gate and a branch ahead of its
# registers, so it counts for insertion delay only, and skew is taken over
# the register and SRAM pins.
set sinks {}
set counts [dict create register 0 sram 0 gate 0]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    dict incr counts [expr {$cell eq $::env(SRAM_MASTER) ? "sram" : "register"}]
    lappend sinks [list $pin 1]
}
foreach gate [get_cells * -filter "ref_name == $::env(CLOCK_GATE_CELL)"] {
    foreach pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] {
        dict incr counts gate
        lappend sinks [list $pin 0]
    }
}
puts [format "%s: %d register, %d SRAM and %d clock-gate sinks" $corner \
    [dict get $counts register] [dict get $counts sram] [dict get $counts gate]]

# Late arrival of the rising edge at each sink, by clock
set failures 0
set latencies [dict create]
foreach sink $sinks {
    lassign $sink pin endpoint
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        puts "FAIL  $corner [get_full_name $pin] has no clock"
        incr failures
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    foreach clock $clocks {
        dict lappend latencies [get_property $clock name] [list $arrival [get_full_name $pin] $endpoint]
    }
}
if {![dict size $latencies]} {
    fail "no clocked sink found"
}

dict for {clock entries} $latencies {
    set sorted [lsort -real -index 0 $entries]
    lassign [lindex $sorted end] latest late_pin
    set verdict [expr {$latest <= $max_insertion ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%s  %s %s insertion %.3f ns at %s, limit %.3f ns, %d sinks" $verdict $corner $clock \
        $latest $late_pin $max_insertion [llength $entries]]

    set endpoints [lsearch -all -inline -index 2 $sorted 1]
    lassign [lindex $endpoints 0] earliest early_pin
    lassign [lindex $endpoints end] latest late_pin
    set skew [expr {$latest - $earliest}]
    set verdict [expr {$skew < $max_skew ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%s  %s %s skew %.3f ns (%.3f at %s to %.3f at %s), limit %.3f ns" $verdict $corner \
        $clock $skew $earliest $early_pin $latest $late_pin $max_skew]
}

if {$failures} {
    puts "check_clocks: $failures failures at $corner"
    exit 1
}
puts "check_clocks: $corner passed"
