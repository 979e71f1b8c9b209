# Procedures shared by the global and detailed route sessions

proc report_summary {title} {
    puts "== $title"
    foreach scene {ss ff} {
        puts [format "%s setup worst %.3f total %.3f, hold worst %.3f total %.3f" $scene \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
}

# Decap in the free sites, ahead of detailed routing, since decap added after
# routing can break spacing to the wires. The filler only closes every gap
# with fill cells among it, so those are taken out again and come back after
# routing.
proc place_decap {} {
    filler_placement -prefix DECAP_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
            odb::dbInst_destroy $inst
        }
    }
    global_connect
}
