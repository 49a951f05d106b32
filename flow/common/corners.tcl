# ============================================================================
# corners.tcl  Two-corner loading and clock reports after placement
# ============================================================================

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

# SS and FF in one session, so that setup and hold are repaired together.
# Every view of a macro is read at both corners.
proc read_corner_libraries {corners} {
    global cell_vts macro_masters
    # The FF Liberty is of a later release and has arcs on a few cells that
    # the SS one lacks (STA-1111). The message names no constraint, so it is
    # kept out of the stage's check for patterns that match nothing.
    suppress_message STA 1111
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner $cell_vts] {
            read_liberty -corner $corner $lib
        }
        foreach master $macro_masters {
            read_liberty -corner $corner [macro_lib $master]
        }
        if {[info exists ::extra_libs] && [dict exists $::extra_libs $corner]} {
            foreach lib [dict get $::extra_libs $corner] {
                read_liberty -corner $corner $lib
            }
        }
    }
}

# A stage after the tree reads the constraints once, with the tree marked as
# built, so that the port budgets count from the registers' mean arrival.
# Clock wires are estimated on their own layer, since the kit's default
# clock resistance is that of the lower layers.
#
# A routed stage reads its extraction before the constraints as well as
# after. The budgets take the mean arrival when the constraints are read,
# and without the wires it came out 6 to 8 ps off, so port paths differed
# from sign-off by that much.
proc load_corner_stage {stage corners tree_built {spef ""}} {
    global out_dir clock_wire_layer
    read_physical_libraries
    read_corner_libraries $corners
    read_db $out_dir/$stage.odb
    foreach corner [expr {$spef eq "" ? {} : $corners}] {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built $tree_built
    read_constraints func
    set_wire_rc -clock -layer $clock_wire_layer
    foreach corner [expr {$spef eq "" ? {} : $corners}] {
        read_spef -corner $corner $spef
    }
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# Latency of every register clock pin at each corner, in ps, as the port
# budgets measure it (midway between early and late). Macros are apart.
proc clock_latencies {clock {with_macros 0}} {
    set skip [expr {$with_macros ? {} : [::clock_arrival::macros]}]
    set all [::clock_arrival::latencies $skip]
    set found {}
    if {![dict exists $all $clock]} {
        return $found
    }
    dict for {pin corners} [dict get $all $clock] {
        dict for {corner seconds} $corners {
            dict set found $corner [sta::get_full_name $pin] [sta::time_sta_ui $seconds]
        }
    }
    return $found
}

# Arrival at the clock pin at each corner, in ps, taken at the inputs of
# the cells on the pin's net. OpenSTA books the port's driving cell on that
# net and not at the port, so the earliest load stands for the pin. It
# includes the few ps of the pin's own short net.
proc pin_arrival {clock_port} {
    sta::worst_slack_cmd max
    set net [[[ord::get_db_block] findBTerm $clock_port] getNet]
    set found {}
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set vertex [lindex [$pin vertices] 0]
        dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
            dict for {corner seconds} $corners {
                set time [sta::time_sta_ui $seconds]
                if {![dict exists $found $corner] || $time < [dict get $found $corner]} {
                    dict set found $corner $time
                }
            }
        }
    }
    return $found
}

# Insertion delay of every flop, counted from the arrival at the clock pin
proc clock_insertion {clock_port} {
    set pin [pin_arrival $clock_port]
    set found {}
    dict for {corner pins} [clock_latencies $clock_port] {
        set offset [dict get $pin $corner]
        dict for {name time} $pins {
            dict set found $corner $name [expr {$time - $offset}]
        }
    }
    return $found
}

# The insertion window and skew of the level's own tree at one corner. A
# miss is printed and does not stop the stage.
proc check_insertion {clock_port corner parasitics} {
    global insertion_target insertion_window skew_limit
    lassign [latency_summary [clock_insertion $clock_port] $corner] low high mean count
    set low_limit  [expr {$insertion_target - $insertion_window}]
    set high_limit [expr {$insertion_target + $insertion_window}]
    set detail [format "%.1f to %.1f ps from the pin at %s, %s, within %.0f to %.0f ps" \
                    $low $high $corner $parasitics $low_limit $high_limit]
    if {$low >= $low_limit && $high <= $high_limit} {
        check_passed insertion $detail
    } else {
        puts "CHECK MISS insertion: $detail"
    }
    set detail [format "%.1f ps at %s, %s (at most %.0f ps)" [expr {$high - $low}] $corner $parasitics $skew_limit]
    if {$high - $low <= $skew_limit} {
        check_passed skew $detail
    } else {
        puts "CHECK MISS skew: $detail"
    }
}

# {minimum maximum mean count} of the flops' latencies at one corner
proc latency_summary {latencies corner} {
    set values [dict values [dict get $latencies $corner]]
    set sum [tcl::mathop::+ {*}$values]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                [expr {$sum / [llength $values]}] [llength $values]]
}

proc report_clock_arrival {file clock corners} {
    set flops [clock_latencies $clock]
    set inside [clock_insertion $clock]
    set pin [pin_arrival $clock]
    set everything [clock_latencies $clock 1]
    set channel [open $file w]
    puts $channel "Latency of the flops from the clock edge, with the arrival at the clock pin"
    puts $channel [format "%-8s %8s %8s %8s %8s %8s %8s" Corner Sinks "Pin (ps)" "Min (ps)" "Max (ps)" "Mean (ps)" "Skew (ps)"]
    foreach corner $corners {
        lassign [latency_summary $flops $corner] low high mean count
        puts $channel [format "%-8s %8d %8.1f %8.1f %8.1f %8.1f %8.1f" $corner $count [dict get $pin $corner] \
                           $low $high $mean [expr {$high - $low}]]
    }
    puts $channel ""
    puts $channel "Insertion delay of the flops from the clock pin"
    puts $channel [format "%-8s %8s %8s %8s %8s %8s" Corner Sinks "Min (ps)" "Max (ps)" "Mean (ps)" "Skew (ps)"]
    foreach corner $corners {
        lassign [latency_summary $inside $corner] low high mean count
        puts $channel [format "%-8s %8d %8.1f %8.1f %8.1f %8.1f" $corner $count $low $high $mean [expr {$high - $low}]]
    }
    puts $channel ""
    puts $channel "Macro clock pins"
    foreach corner $corners {
        dict for {pin time} [dict get $everything $corner] {
            if {[dict exists $flops $corner $pin]} continue
            puts $channel [format "%-8s %-36s %8.1f" $corner $pin $time]
        }
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------

# One path comes back for each path group, in the order of the groups and
# not of their slack
proc worst_slack_at {corner kind} {
    set paths [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1]
    if {![llength $paths]} {
        return "n/a"
    }
    set slacks [lmap path $paths { sta::time_sta_ui [$path slack] }]
    return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

# Sum of the negative slack of every endpoint at one corner
proc negative_slack_at {corner kind} {
    set total 0.0
    foreach path [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
    }
    return [format %.1f $total]
}

proc report_corner_slack {file corners} {
    set channel [open $file w]
    puts $channel [format "%-8s %12s %12s %12s %12s" Corner "WNS (ps)" "TNS (ps)" "Hold (ps)" "Hold TNS"]
    foreach corner $corners {
        puts $channel [format "%-8s %12s %12s %12s %12s" $corner \
            [worst_slack_at $corner max] [negative_slack_at $corner max] \
            [worst_slack_at $corner min] [negative_slack_at $corner min]]
    }
    close $channel
}

# The worst endpoints of each corner and check, for comparison with sign-off
proc report_corner_endpoints {file corners count} {
    set channel [open $file w]
    puts $channel [format "%-6s %-6s %-64s %10s" Corner Check Endpoint "Slack (ps)"]
    foreach corner $corners {
        foreach kind {max min} {
            foreach path [find_timing_paths -path_delay $kind -scenes $corner -group_path_count $count \
                              -endpoint_path_count 1 -sort_by_slack] {
                puts $channel [format "%-6s %-6s %-64s %10.2f" $corner $kind \
                                   [get_full_name [get_property $path endpoint]] [sta::time_sta_ui [$path slack]]]
            }
        }
    }
    close $channel
}

proc report_corner_paths {file corners} {
    set channel [open $file w]
    close $channel
    foreach corner $corners {
        foreach kind {max min} {
            report_checks -path_delay $kind -scenes $corner -group_path_count 3 \
                -fields {slew cap fanout} -digits 1 >> $file
        }
    }
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The technology LEF gives the cut layers no resistance, and in this kit the
# vias carry much of a net's resistance. Each cut layer takes the platform's
# via figure first (kohm in its file, ohm in the database). The extracted
# parasitics annotate the timer only once written and read back for each
# corner; in the session that extracts them both corners read too fast.
proc extract_routed {spef corners} {
    global platform_dir
    set channel [open $platform_dir/setRC.tcl]
    set text [read $channel]
    close $channel
    set tech [ord::get_db_tech]
    foreach {line via kohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $text] {
        [$tech findLayer $via] setResistance [expr {$kohms * 1000.0}]
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Signals on the level's layers and clocks on the upper ones, with the kit's
# tracks from the floorplan and one capacity reduction on every layer. A
# level may add router options of its own in global_route_options.
proc route_globally {{report ""}} {
    global min_routing_layer max_routing_layer routing_adjustment clock_routing_layers
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
    set options {}
    if {[info exists ::global_route_options]} {
        lappend options {*}$::global_route_options
    }
    if {$report ne ""} {
        lappend options -congestion_report_file $report
    }
    global_route -allow_congestion -verbose {*}$options
}
