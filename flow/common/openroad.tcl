# ============================================================================
# openroad.tcl  Shared procedures for the OpenROAD stages
# ============================================================================

set level      $::env(LEVEL)
set out_dir    $::env(BUILD)/$level
set report_dir $out_dir/reports

source flow/common/platform.tcl
source flow/$level/setup.tcl

# Repair settings that a level may leave out: the slew and capacitance
# margins of electrical repair in percent, the distance of a tie cell from
# its load (0 keeps the tie cells of synthesis) and port buffers on the
# scan inputs
foreach {name value} {slew_margin 0 cap_margin 0 tie_separation 0.0 scan_port_buffers 0} {
    if {![info exists $name]} {
        set $name $value
    }
}

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

# A level may list more views in its setup: extra_lefs (abstracts of
# hardened blocks) and extra_libs (a dict from corner to Liberty files).
proc read_physical_libraries {} {
    global tech_lef cell_vts macro_masters
    read_lef $tech_lef
    foreach vt $cell_vts {
        read_lef [cell_lef $vt]
    }
    foreach master $macro_masters {
        read_lef [macro_lef $master]
    }
    if {[info exists ::extra_lefs]} {
        foreach lef $::extra_lefs {
            read_lef $lef
        }
    }
}

proc read_timing_libraries {corner} {
    global cell_vts macro_masters
    foreach lib [corner_libs $corner $cell_vts] {
        read_liberty $lib
    }
    foreach master $macro_masters {
        read_liberty [macro_lib $master]
    }
    if {[info exists ::extra_libs] && [dict exists $::extra_libs $corner]} {
        foreach lib [dict get $::extra_libs $corner] {
            read_liberty $lib
        }
    }
}

# One mode's constraints, with the kit's wire estimates. A level may hold
# inner pins constant in the flow alone, as pairs of pin pattern and value
# in flow_constants, with the reason beside the setting.
proc read_constraints {mode} {
    global sdc_files platform_dir
    read_sdc [dict get $sdc_files $mode]
    if {[info exists ::flow_constants]} {
        foreach {pattern value} $::flow_constants {
            set_case_analysis $value [get_pins $pattern]
        }
    }
    source $platform_dir/setRC.tcl
}

proc load_netlist {} {
    global out_dir design_name
    read_physical_libraries
    read_timing_libraries SS
    read_verilog $out_dir/synth.v
    link_design $design_name
    read_constraints func
}

proc load_stage {stage} {
    global out_dir
    read_physical_libraries
    read_timing_libraries SS
    read_db $out_dir/$stage.odb
    read_constraints func
}

# A stage whose checks failed leaves its database under another name, for
# inspection, and stops.
proc write_stage {stage} {
    global out_dir check_failures
    if {[info exists check_failures] && [llength $check_failures]} {
        write_db $out_dir/$stage-failed.odb
        puts "Stage $stage stopped by failed checks: $check_failures"
        exit 1
    }
    file delete -force $out_dir/$stage-failed.odb
    write_db $out_dir/$stage.odb
}

# Die, core, rows and the kit's routing tracks; coordinates in um
proc create_floorplan {die core} {
    global place_site platform_dir
    initialize_floorplan -die_area $die -core_area $core -site $place_site
    source $platform_dir/openRoad/make_tracks.tcl
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Instances of the kit macros that the level lists in macro_masters
proc macro_instances {} {
    global macro_masters
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $macro_masters} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

# Every instance of a block master: kit macros and hardened levels
proc block_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Area of standard cells (taps included) and of macros, in um2
proc cell_areas {} {
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macros [expr {$macros + [master_area $master]}]
        } else {
            set cells [expr {$cells + [master_area $master]}]
        }
    }
    return [list $cells $macros]
}

proc core_area {} {
    set core [[ord::get_db_block] getCoreArea]
    return [expr {[um [$core dx]] * [um [$core dy]]}]
}

# Round a coordinate to a grid of pitch and offset, in um
proc snap {value pitch {offset 0.0} {direction nearest}} {
    set steps [expr {($value - $offset) / $pitch}]
    switch $direction {
        down    { set steps [expr {floor($steps + 1e-6)}] }
        up      { set steps [expr {ceil($steps - 1e-6)}] }
        default { set steps [expr {round($steps)}] }
    }
    return [expr {$offset + $steps * $pitch}]
}

# Pitch and first coordinate of a layer's tracks across its preferred
# direction, for layers with one evenly spaced pattern
proc track_grid {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set origin [lindex $tracks 0]
    return [list [um [expr {[lindex $tracks 1] - $origin}]] [um $origin]]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Cell count by function and by threshold flavour
proc report_cells {file} {
    set by_master {}
    set by_vt {}
    set by_kind {}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        dict incr by_master $name
        if {[$master isBlock]} {
            dict incr by_kind macro
            continue
        }
        set kind [cell_kind $name]
        dict incr by_kind $kind
        if {$kind eq "tap"} continue
        incr total
        dict incr by_vt [vt_of_cell $name]
    }

    set channel [open $file w]
    puts $channel [format "%-32s %8s %7s" "Group" "Cells" "Share"]
    puts $channel [format "%-32s %8d" "Standard cells (no taps)" $total]
    foreach vt {RVT LVT SLVT} {
        set count [expr {[dict exists $by_vt $vt] ? [dict get $by_vt $vt] : 0}]
        puts $channel [format "%-32s %8d %6.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
    }
    puts $channel ""
    foreach kind [lsort [dict keys $by_kind]] {
        puts $channel [format "%-32s %8d" $kind [dict get $by_kind $kind]]
    }
    puts $channel ""
    foreach name [lsort [dict keys $by_master]] {
        puts $channel [format "%-32s %8d" $name [dict get $by_master $name]]
    }
    close $channel
    return [list $total $by_vt]
}

proc cell_kind {name} {
    switch -glob $name {
        TAPCELL*  { return tap }
        TIE*      { return tie }
        SDF*      { return "scan flop" }
        DFF*      { return flop }
        ICG*      { return "clock gate" }
        BUF*      { return buffer }
        HB*       { return buffer }
        INV*      { return inverter }
        default   { return logic }
    }
}

proc report_area {file} {
    lassign [cell_areas] cells macros
    set core [core_area]
    set die [[ord::get_db_block] getDieArea]
    set core_box [[ord::get_db_block] getCoreArea]
    set channel [open $file w]
    puts $channel [format "%-32s %10s" "Item" "Value"]
    puts $channel [format "%-32s %10.3f" "Die width (um)" [um [$die dx]]]
    puts $channel [format "%-32s %10.3f" "Die height (um)" [um [$die dy]]]
    puts $channel [format "%-32s %10.3f" "Core width (um)" [um [$core_box dx]]]
    puts $channel [format "%-32s %10.3f" "Core height (um)" [um [$core_box dy]]]
    puts $channel [format "%-32s %10.1f" "Core area (um2)" $core]
    puts $channel [format "%-32s %10.1f" "Standard cell area (um2)" $cells]
    puts $channel [format "%-32s %10.1f" "Macro area (um2)" $macros]
    puts $channel [format "%-32s %10.1f" "Utilization, macros counted (%)" [expr {100.0 * ($cells + $macros) / $core}]]
    puts $channel [format "%-32s %10.1f" "Cell density outside macros (%)" [expr {100.0 * $cells / ($core - $macros)}]]
    close $channel
}

# Setup at the slow corner: summary, endpoint slack and the worst paths
proc report_setup {file {count 20}} {
    set channel [open $file w]
    puts $channel "WNS [format %.1f [sta::worst_slack -max]] ps"
    puts $channel "TNS [format %.1f [sta::total_negative_slack -max]] ps"
    close $channel
    report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 >> $file
}

# One line for each of the worst endpoints: slack, logic depth (cells
# between the launching register and the endpoint), start and end
proc report_path_summary {file {count 30}} {
    set channel [open $file w]
    puts $channel [format "%8s %6s  %-40s %s" "Slack" "Depth" "Startpoint" "Endpoint"]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
        set path [$path_end path]
        set start [[$path start_path] pin]
        set depth 0
        set counting 0
        foreach pin [lreverse [$path pins]] {
            if {$pin eq $start} {
                set counting 1
            } elseif {$counting && [$pin is_driver] && ![$pin is_top_level_port]} {
                incr depth
            }
        }
        set start_name [expr {[$start is_top_level_port] ? [get_full_name $start]
                                                          : [get_full_name [$start instance]]}]
        puts $channel [format "%8.1f %6d  %-40s %s" [sta::time_sta_ui [$path_end slack]] \
            $depth $start_name [get_full_name [$path pin]]]
    }
    close $channel
}

proc report_hold {file {count 10}} {
    report_checks -path_delay min -group_path_count $count -digits 1 > $file
}
