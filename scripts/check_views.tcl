# Hand-off views read by plain OpenSTA against the flow's own slack, one
# corner and mode a session
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set build $::env(BUILD_DIR)
set views $build/views
set top $::env(SYNTH_TOP)
set tolerance 0.001

proc fail {message} {
    puts "FAIL  $::corner $::mode $message"
    puts "check_views: $::corner $::mode failed"
    exit 1
}

switch $corner {
    ss {
        set liberty $::env(LIB_SLOW)
        set name $::env(VIEW_NAME_SS)
    }
    ff {
        set liberty $::env(LIB_FAST)
        set name $::env(VIEW_NAME_FF)
    }
    default {
        fail "unknown corner"
    }
}
switch $mode {
    func {
        set report $build/6_final_timing_$corner.rpt
    }
    shift {
        set report $build/6_final_shift_$corner.rpt
    }
    default {
        fail "unknown mode"
    }
}
set sdc $views/${top}_$name.$mode.sdc
if {[info exists ::env(VIEW_SDC)]} {
    set sdc $::env(VIEW_SDC)
}
set spef $views/${top}_$name.spef
set netlist $views/$top.v
foreach path [list $liberty $::env(SRAM_LIB) $netlist $spef $sdc $report] {
    if {![file exists $path]} {
        fail "missing $path"
    }
}

# Flow figures: the summary line, then one line for each data port
set source [open $report]
set lines [split [read $source] "\n"]
close $source
set figure {([-+]?[0-9]+\.[0-9]+)}
set pattern "^$mode $corner: setup worst $figure total $figure, hold worst $figure total $figure\$"
if {![regexp $pattern [lindex $lines 0] -> setup_worst setup_total hold_worst hold_total]} {
    fail "no summary in $report: '[lindex $lines 0]'"
}
set flow_ports [dict create]
set slack {([-+]?[0-9]+\.[0-9]+|INF)}
set pattern "^$mode $corner port (\\S+): setup $slack hold $slack\$"
foreach line $lines {
    if {[regexp $pattern $line -> port setup hold]} {
        dict set flow_ports $port [list $setup $hold]
    }
}
if {![dict size $flow_ports]} {
    fail "no port slack in $report"
}

# The constraints must stand alone: no sourced helper and no Tcl variables.
set source [open $sdc]
set text [read $source]
close $source
set number 0
foreach line [split $text "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    regexp {^\S+} $line command
    set unbraced [regsub -all {\{[^{}]*\}} $line {}]
    if {$command in {source set} || [string first "{*}" $line] >= 0 || [string first "\$" $unbraced] >= 0} {
        fail "$sdc:$number is not plain SDC: $line"
    }
}

# Design. A constraint that matches nothing only warns, so a warning from
# read_sdc fails the check.
set steps {
    {read_liberty $liberty}
    {read_liberty $::env(SRAM_LIB)}
    {read_verilog $netlist}
    {link_design $top}
    {read_spef $spef}
    {read_sdc $sdc}
}
foreach step $steps {
    sta::redirect_string_begin
    set failed [catch $step message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        fail "[lindex $step 0]: $message"
    }
    if {[lindex $step 0] eq "read_sdc" && [regexp -line {^Warning.*$} $log warning]} {
        fail "read_sdc: $warning"
    }
}

# Summary against the flow
set failures 0
set figures [list \
    "setup worst" [worst_slack -max] $setup_worst \
    "setup total" [total_negative_slack -max] $setup_total \
    "hold worst" [worst_slack -min] $hold_worst \
    "hold total" [total_negative_slack -min] $hold_total]
foreach {label own flow} $figures {
    set verdict [expr {abs($own - $flow) <= $tolerance ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%s  %s %s %s %.4f ns, flow %.3f ns" $verdict $corner $mode $label $own $flow]
}

# Port slack against the flow: the worst path from each data input and to
# each output
set ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    lappend ports [list [get_full_name $port] $port]
}
set port_failures 0
foreach entry [lsort -index 0 $ports] {
    lassign $entry port object
    if {![dict exists $flow_ports $port]} {
        puts "FAIL  $corner $mode port $port has no flow figures"
        incr port_failures
        continue
    }
    set ends [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
    foreach label {setup hold} side {max min} flow [dict get $flow_ports $port] {
        set own INF
        foreach path [find_timing_paths $ends $object -path_delay $side] {
            set slack [get_property $path slack]
            if {$own eq "INF" || $slack < $own} {
                set own $slack
            }
        }
        if {$own eq "INF" || $flow eq "INF"} {
            set equal [expr {$own eq $flow}]
        } else {
            set equal [expr {abs($own - $flow) <= $tolerance}]
        }
        if {!$equal} {
            if {$own ne "INF"} {
                set own [format %.4f $own]
            }
            puts "FAIL  $corner $mode port $port $label $own ns, flow $flow ns"
            incr port_failures
        }
    }
    dict unset flow_ports $port
}
foreach port [dict keys $flow_ports] {
    puts "FAIL  $corner $mode port $port of the flow is not in the netlist"
    incr port_failures
}
if {!$port_failures} {
    puts "PASS  $corner $mode port slack within $tolerance ns at [llength $ports] ports"
}

if {$failures + $port_failures} {
    puts "check_views: $corner $mode failed"
    exit 1
}
puts "check_views: $corner $mode passed"
