# Procedures shared by the repair of the tree and global-route stages

# Setup repair can string single-fanout rebuffer cells into a chain that it
# then cannot repair: in cts-7, 40 buf_1 in a row on a side branch of the
# path to u_solver.variance_4[10] cost 7 ns and left -0.432 ns at ss. The
# cells of each chain of REPAIR_REBUFFER_CHAIN or more such cells are listed.
proc rebuffer_chains {} {
    set block [ord::get_db_block]
    set next [dict create]
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[string match rebuffer* [$inst getName]]} {
            dict set members [$inst getName] 1
        }
    }
    dict for {name flag} $members {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set sinks {}
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal]} {
                    lappend sinks [[$sink getInst] getName]
                }
            }
            if {[llength $sinks] == 1 && [llength [$net getBTerms]] == 0
                && [dict exists $members [lindex $sinks 0]]} {
                dict set next $name [lindex $sinks 0]
            }
        }
    }
    set heads [dict keys $members]
    foreach follower [dict values $next] {
        set heads [lsearch -all -inline -exact -not $heads $follower]
    }
    set cells {}
    set chains 0
    foreach head $heads {
        set chain [list $head]
        while {[dict exists $next [lindex $chain end]]} {
            lappend chain [dict get $next [lindex $chain end]]
        }
        if {[llength $chain] >= $::env(REPAIR_REBUFFER_CHAIN)} {
            lappend cells {*}$chain
            incr chains
            puts "rebuffer chain of [llength $chain] cells from $head"
        }
    }
    return $cells
}

# Chains are removed and setup and hold repaired again, up to two rounds.
proc remove_rebuffer_chains {setup_args hold_args} {
    for {set round 0} {$round < 2} {incr round} {
        set cells [rebuffer_chains]
        if {![llength $cells]} {
            return
        }
        remove_buffers {*}[get_cells $cells]
        repair_timing -setup {*}$setup_args
        repair_timing -hold {*}$hold_args
    }
    set cells [rebuffer_chains]
    if {[llength $cells]} {
        utl::warn FLW 9 "[llength $cells] cells left in rebuffer chains after two rounds"
    }
}
