# Fill, final database and DEF, picture and area. Timing on extracted
# parasitics comes with the views, one corner a session.
source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(BACKEND_THREADS)

open_stage $build/6_eco.odb

set block [ord::get_db_block]

# Fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose -report_file_name $build/6_final_placement.rpt
global_connect

# Final database and DEF, before any extraction
write_db $build/6_final.odb
write_def $build/6_final.def
# Picture of the signal routing, without the grid and fill
save_image -width $::env(FINAL_IMAGE_WIDTH) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {{Instances/Physical/Fill cell} false} \
    $build/6_final.png

# Cells, area and utilization, with fill, decap and taps counted apart
proc um2 {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
array set count {logic 0 antenna 0 physical 0 tap 0 macro 0}
array set area {logic 0.0 antenna 0.0 physical 0.0 tap 0.0 macro 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        set kind macro
    } elseif {$type eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {$type eq "CORE_SPACER"} {
        set kind physical
    } elseif {$type eq "CORE_ANTENNACELL"} {
        set kind antenna
    } else {
        set kind logic
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + [um2 $master]}]
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
report_to $build/6_final_area.rpt {
    foreach kind {logic antenna tap macro physical} {
        puts [format "%-9s %7d cells %12.1f um2" $kind $count($kind) $area($kind)]
    }
    puts [format "core %.1f um2, utilization %.1f%% (cells, diodes, taps and macros)" $core_area \
        [expr {100.0 * ($area(logic) + $area(antenna) + $area(tap) + $area(macro)) / $core_area}]]
    report_cell_usage
}
