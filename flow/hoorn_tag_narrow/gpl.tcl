# ============================================================================
# gpl.tcl  Narrow top global placement with the channel units fenced
# ============================================================================

# The common stage runs as it does for every level, except that its global
# placement holds the channel units in their channels (regions.tcl): the
# fences go on after the port buffers are in, so that the buffers join the
# region of their pin's edge, and come off after global placement, so that
# repair and the tree place their buffers freely.
source flow/common/openroad.tcl
source flow/hoorn_tag_narrow/regions.tcl

# The placement skips its own initial placement and starts from the seeds
# that fence_regions gives every cell in its region, so that the spine's
# units, which are not fenced, begin in their parts of the spine.
rename global_placement global_placement_unfenced
proc global_placement {args} {
    global report_dir region_placement_options
    fence_regions
    global_placement_unfenced -skip_initial_place {*}$args {*}$region_placement_options
    release_regions
    set channel [open $report_dir/gpl_regions.txt w]
    puts $channel [join [lindex [region_report] 0] \n]
    close $channel
}

source flow/common/gpl.tcl
