# ============================================================================
# flat_timing.tcl  Flat timing of the top and its partition copies
# ============================================================================

# Run from the project's root by make (check-flat-timing), which sets the
# FLAT_* variables. Without FLAT_SESSION the script checks its inputs and
# starts one sta session for each corner and mode, so that exactly one
# corner is loaded at a time, then gathers their lines into the report.

set top_name        hoorn_tag
set partition_name  tag_bank
set partition_paths {u_bank0 u_bank1 u_bank2 u_bank3}
set macro_cells     {fakeregfile_128x64}
set core_clock      clk_core
set report_clocks   {clk_core clk_fabric}
set insertion_limit 595.0
set skew_limit      100.0
set limit_corner    SS

set work_dir        $::env(FLAT_DIR)
set no_spef         [expr {[info exists ::env(NO_SPEF)] && $::env(NO_SPEF) eq "1"}]

proc corner_file {template corner} {
    return [string map [list CORNER $corner] $template]
}

proc mode_file {template mode} {
    return [string map [list MODE $mode] $template]
}

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# ----------------------------------------------------------------------------
# Driver
# ----------------------------------------------------------------------------

proc run_driver {} {
    global work_dir no_spef
    set corners $::env(FLAT_CORNERS)
    set modes   $::env(FLAT_MODES)
    set jobs    [expr {max(1, $::env(FLAT_JOBS))}]
    file mkdir $work_dir
    set start [clock seconds]

    # Inputs

    set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST)]
    foreach mode $modes {
        lappend inputs [mode_file $::env(FLAT_SDC) $mode]
    }
    if {!$no_spef} {
        foreach corner $corners {
            lappend inputs [corner_file $::env(FLAT_TOP_SPEF) $corner] \
                           [corner_file $::env(FLAT_PARTITION_SPEF) $corner]
        }
    }
    set missing 0
    foreach file [lsort -unique $inputs] {
        if {![file readable $file]} {
            puts "FAIL input $file missing"
            incr missing
        }
    }
    if {$missing} {
        puts "FAIL flat_timing not run: $missing input files missing"
        exit 1
    }

    # Sessions, at most FLAT_JOBS at a time

    set sessions {}
    foreach corner $corners {
        foreach mode $modes {
            lappend sessions [list $corner $mode]
        }
    }
    set running {}
    set waiting $sessions
    while {[llength $waiting] || [llength $running]} {
        while {[llength $waiting] && [llength $running] < $jobs} {
            lassign [lindex $waiting 0] corner mode
            set waiting [lrange $waiting 1 end]
            file delete -force $work_dir/$corner.$mode.rows
            set ::env(FLAT_SESSION) "$corner $mode"
            set log $work_dir/$corner.$mode.log
            if {[catch {open "|$::env(STA) -no_splash -threads 1 -exit [info script] >& $log" w} channel]} {
                puts "FAIL session $mode $corner not started: $channel"
                exit 1
            }
            lappend running [list $channel $corner $mode [clock seconds]]
        }
        lassign [lindex $running 0] channel corner mode begun
        set running [lrange $running 1 end]
        catch {close $channel}
        dict set seconds "$corner $mode" [expr {[clock seconds] - $begun}]
    }
    unset ::env(FLAT_SESSION)

    # Results

    set failures 0
    set items 0
    set slack_rows {}
    set clock_rows {}
    foreach session $sessions {
        lassign $session corner mode
        set log $work_dir/$corner.$mode.log
        set text ""
        if {[file readable $log]} {
            set channel [open $log]
            set text [read $channel]
            close $channel
        }
        foreach line [split $text \n] {
            if {[regexp {^(PASS|FAIL|OPEN|INFO) } $line -> verdict]} {
                puts $line
                if {$verdict ne "INFO"} {
                    incr items
                }
                if {$verdict eq "FAIL"} {
                    incr failures
                }
            }
        }

        set rows $work_dir/$corner.$mode.rows
        if {![file readable $rows] || ![regexp -line {^SESSION ENDED$} $text]} {
            puts "FAIL session $mode $corner did not end, see $log"
            incr items
            incr failures
            continue
        }
        set channel [open $rows]
        foreach row [split [string trim [read $channel]] \n] {
            switch [lindex $row 0] {
                slack   { lappend slack_rows [lrange $row 1 end] }
                clock   { lappend clock_rows [lrange $row 1 end] }
            }
        }
        close $channel
    }

    # Report

    set report $work_dir/flat_timing.rpt
    set channel [open $report w]
    puts $channel "Flat timing of $::env(FLAT_TOP_NETLIST) with $::env(FLAT_PARTITION_NETLIST)"
    if {$no_spef} {
        puts $channel "Parasitics: none read (NO_SPEF=1), so no figure below is valid"
    } else {
        puts $channel "Parasitics: $::env(FLAT_TOP_SPEF) and $::env(FLAT_PARTITION_SPEF)"
    }
    puts $channel ""
    puts $channel [format "%-6s %-6s %10s %10s %10s %8s" Mode Corner "WNS (ns)" "TNS (ns)" "Hold (ns)" "Time (s)"]
    foreach row $slack_rows {
        lassign $row mode corner wns tns hold
        puts $channel [format "%-6s %-6s %10s %10s %10s %8d" $mode $corner $wns $tns $hold \
                           [dict get $seconds "$corner $mode"]]
    }
    puts $channel ""
    puts $channel "Clock insertion from the port in mode [lindex $modes 0], flops of both levels, and"
    puts $channel "the latency at each partition copy's clock pin"
    puts $channel ""
    puts $channel [format "%-10s %-6s %-8s %7s %9s %9s %9s %9s %9s" Clock Corner Flops Count \
                       "Min (ps)" "Max (ps)" "Mean (ps)" "Skew (ps)" "Pin (ps)"]
    foreach row $clock_rows {
        puts $channel [format "%-10s %-6s %-8s %7s %9s %9s %9s %9s %9s" {*}$row]
    }
    puts $channel ""
    puts $channel "$failures of $items items failed, [expr {[clock seconds] - $start}] s"
    close $channel

    if {$failures} {
        puts "FAIL flat_timing $failures of $items items, report $report"
        exit 1
    }
    puts "PASS flat_timing $items items, report $report"
    exit 0
}

# ----------------------------------------------------------------------------
# Session for one corner and one mode
# ----------------------------------------------------------------------------

set session_failures 0
set step_start [clock milliseconds]

# Seconds since the last step, in the session's log
proc step_done {name} {
    global step_start
    set now [clock milliseconds]
    puts [format "TIME %-12s %6.1f s" $name [expr {($now - $step_start) / 1000.0}]]
    set step_start $now
}

proc verdict {pass item} {
    global session_failures
    if {$pass} {
        puts "PASS $item"
    } else {
        puts "FAIL $item"
        incr session_failures
    }
}

# The kit's clock gates give their falling output arc a condition that
# leaves no rising edge through a gate held open, which would leave every
# gated flop untimed in shift mode. The condition is taken out of a copy.
proc mended_liberty {file} {
    global work_dir
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {![regsub -all $pattern $text {\1} text]} {
        return $file
    }
    file mkdir $work_dir/liberty
    set copy $work_dir/liberty/[file tail $file]
    set channel [open $copy.[pid] w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $copy.[pid] $copy
    return $copy
}

# A SPEF written from a flat layout whose names hold slashes uses another
# divider, which the reader must be told about.
proc read_parasitics {file {path ""}} {
    set channel [open $file]
    set divider /
    while {[gets $channel line] >= 0 && ![string match {\*D_NET*} $line]} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $channel
    sta::set_path_divider $divider
    if {$path eq ""} {
        read_spef $file
    } else {
        read_spef -path $path $file
    }
    sta::set_path_divider /
}

proc read_all_parasitics {corner} {
    global partition_paths
    read_parasitics [corner_file $::env(FLAT_TOP_SPEF) $corner]
    foreach path $partition_paths {
        read_parasitics [corner_file $::env(FLAT_PARTITION_SPEF) $corner] $path
    }
}

# Drivers whose nets the parasitics miss, wholly or in part. A driver
# with no load, such as a clock tree's dummy load, has no wire to miss.
# Returns the names of both kinds.
proc unannotated_nets {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found \d+ unannotated drivers} $text]
            || ![regexp {Found \d+ partially unannotated drivers} $text]} {
        puts $text
        return {unread {}}
    }
    set missing {}
    set unloaded {}
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
            set section [expr {$partial eq "" ? "whole" : "partial"}]
        } elseif {[regexp {^ (\S.*)$} $line -> name]} {
            if {$section eq "partial" || [has_loads $name]} {
                lappend missing $name
            } else {
                lappend unloaded $name
            }
        }
    }
    return [list $missing $unloaded]
}

proc has_loads {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        return 1
    }
    set net [$pin net]
    if {$net eq "NULL" && [$pin is_top_level_port]} {
        set net [sta::find_net $name]
    }
    if {$net eq "NULL"} {
        return 0
    }
    set pins [$net connected_pin_iterator]
    set found 0
    while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
            set found 1
            break
        }
    }
    $pins finish
    return $found
}

proc run_session {corner mode} {
    global top_name partition_name partition_paths macro_cells core_clock report_clocks
    global insertion_limit skew_limit limit_corner work_dir no_spef session_failures
    global cell_vts partition_vts rows

    # Libraries
    # The FF Liberty has arcs on a few cells that the SS one lacks (STA-1111),
    # and the kit gives some cells a timing group on an output (STA-1212).
    suppress_msg 1111 1212
    set vts [lsort -unique [concat $cell_vts $partition_vts]]
    set libraries [corner_libs $corner $vts]
    foreach master $macro_cells {
        lappend libraries [macro_lib $master]
    }
    foreach file $libraries {
        if {![file readable $file]} {
            verdict 0 "liberty $file missing"
            return
        }
        if {[string match *_SEQ_* [file tail $file]]} {
            set file [mended_liberty $file]
        }
        read_liberty $file
    }
    step_done liberty

    # Netlists
    # The partition's module is read last, so that it replaces any empty
    # module of that name in the top's netlist.
    if {[catch {
        read_verilog $::env(FLAT_TOP_NETLIST)
        read_verilog $::env(FLAT_PARTITION_NETLIST)
        link_design $top_name
    } message]} {
        verdict 0 "link $mode $corner $message"
        return
    }
    step_done link
    set linked 1
    foreach path $partition_paths {
        set instance [sta::find_instance $path]
        if {$instance eq "NULL" || [$instance is_leaf]
                || [[$instance cell] name] ne $partition_name} {
            verdict 0 "hierarchy $path is no linked copy of $partition_name"
            set linked 0
        }
    }
    if {!$linked} {
        return
    }

    # Constraints and parasitics
    # Parasitics are read ahead of the SDC, so that the port budgets find
    # the mean clock arrival on the extracted wires, and again after it,
    # since the timer keeps each net's reduced model from before a set_load.
    if {!$no_spef} {
        read_all_parasitics $corner
        step_done parasitics
    }
    set ::clock_tree_built 1
    source /opt/signoff/sdc.tcl
    sta::redirect_string_begin
    set failed [catch {read_sdc [mode_file $::env(FLAT_SDC) $mode]} message]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed} {
        verdict 0 "sdc $mode $corner $message"
        return
    }
    set unmatched [regexp -all -line {^Warning.* not found} $messages]
    verdict [expr {!$unmatched}] "sdc $mode $corner $unmatched names match nothing"
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    step_done sdc

    if {$no_spef} {
        verdict 0 "parasitics not read $mode $corner (NO_SPEF=1)"
    } else {
        read_all_parasitics $corner
        step_done parasitics
        lassign [unannotated_nets] missing unloaded
        if {$missing eq "unread"} {
            verdict 0 "parasitics $mode $corner annotation report not understood"
        } else {
            verdict [expr {![llength $missing]}] "parasitics $mode $corner [llength $missing] nets\
                unannotated ([llength $unloaded] drivers without loads left out)"
            foreach name [lrange $missing 0 19] {
                puts "  unannotated $name"
            }
            foreach name [lrange $unloaded 0 9] {
                puts "  without loads $name"
            }
        }
        step_done annotation
    }

    # Slack

    set setup [sta::worst_slack_cmd max]
    set hold  [sta::worst_slack_cmd min]
    set total [sta::total_negative_slack_cmd max]
    if {$setup > 1e20 || $hold > 1e20} {
        verdict 0 "timing $mode $corner no constrained path"
        return
    }
    verdict [expr {$setup >= 0}] "setup $mode $corner [ns $setup] ns, TNS [ns $total] ns"
    verdict [expr {$hold >= 0}]  "hold $mode $corner [ns $hold] ns"
    lappend rows [list slack $mode $corner [ns $setup] [ns $total] [ns $hold]]
    step_done slack
    foreach kind {max min} {
        report_checks -path_delay $kind -group_path_count 3 -digits 1 \
            > $work_dir/$corner.$mode.paths_$kind.txt
    }
    step_done paths

    # Clock insertion and skew
    # The latency of each flop's active edge from the clock's port, midway
    # between early and late as the port budgets measure it. Clock gates
    # and the register files are no sinks of the tree.
    set latencies [::clock_arrival::latencies $macro_cells]
    set unclocked 0
    foreach pin [sta::all_registers -clock_pins] {
        if {[[[$pin instance] cell] name] in $macro_cells} continue
        set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
        if {$edge eq ""} continue
        set found 0
        dict for {clock pins} $latencies {
            if {[dict exists $pins $pin]} {
                set found 1
                break
            }
        }
        if {!$found} {
            incr unclocked
        }
    }
    step_done latency
    verdict [expr {$unclocked == 0}] "clocked $mode $corner $unclocked flops reached by no clock"

    # The tree is the same in every mode, so it is measured in the first
    if {$mode ne [lindex $::env(FLAT_MODES) 0]} {
        return
    }
    foreach name $report_clocks {
        if {![dict exists $latencies $name]} {
            verdict 0 "latency $name $mode $corner no flop reached"
            continue
        }
        set groups [dict create all {} top {}]
        foreach path $partition_paths {
            dict set groups $path {}
        }
        dict for {pin corners} [dict get $latencies $name] {
            set value [lindex [dict values $corners] 0]
            set level top
            if {[regexp {^([^/]+)/} [sta::get_full_name $pin] -> prefix] && $prefix in $partition_paths} {
                set level $prefix
            }
            dict lappend groups all $value
            dict lappend groups $level $value
        }
        dict for {group values} $groups {
            if {[llength $values]} {
                set pin -
                if {$group in $partition_paths} {
                    set pin [pin_arrival $group $name]
                }
                lappend rows [list clock $name $corner $group {*}[spread $values] $pin]
            }
        }
        lassign [spread [dict get $groups all]] count low high mean skew
        set figures "$low to $high ps, mean $mean, skew $skew ps, $count flops"

        # Every copy of the partition must bring its flops to the core clock
        if {$name eq $core_clock} {
            dict for {group values} $groups {
                if {![llength $values]} {
                    verdict 0 "flops $group $mode $corner none on $name"
                }
            }
        }
        if {$name eq $core_clock && $corner eq $limit_corner} {
            verdict [expr {$high <= $insertion_limit}] \
                "insertion $name $mode $corner $high ps, limit $insertion_limit ps ($figures)"
            verdict [expr {$skew <= $skew_limit}] \
                "skew $name $mode $corner $skew ps, limit $skew_limit ps"
        } else {
            puts "INFO latency $name $mode $corner $figures"
        }
    }
}

# Latency at a partition's clock pin, in ps, taken at the first cell
# inside that the pin drives
proc pin_arrival {path clock} {
    global clock_port
    set pin [sta::find_pin $path/$clock_port]
    if {$pin eq "NULL" || [$pin net] eq "NULL"} {
        return -
    }
    set pins [[$pin net] connected_pin_iterator]
    set arrival -
    while {[$pins has_next]} {
        set load [$pins next]
        if {![$load is_load] || ![string match $path/* [sta::get_full_name $load]]} continue
        set times [::clock_arrival::at_vertex [lindex [$load vertices] 0] rise 1]
        if {[dict exists $times $clock]} {
            set arrival [ps [lindex [dict values [dict get $times $clock]] 0]]
            break
        }
    }
    $pins finish
    return $arrival
}

# {count minimum maximum mean spread} of latencies in seconds, in ps
proc spread {values} {
    if {![llength $values]} {
        return {0 - - - -}
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] [ps $low] [ps $high] [ps $mean] [ps [expr {$high - $low}]]]
}

# ----------------------------------------------------------------------------
# Entry
# ----------------------------------------------------------------------------

source flow/common/platform.tcl
source flow/$partition_name/setup.tcl
set partition_vts $cell_vts
source flow/$top_name/setup.tcl

if {![info exists ::env(FLAT_SESSION)]} {
    run_driver
}

set rows {}
lassign $::env(FLAT_SESSION) corner mode
run_session $corner $mode
set channel [open $work_dir/$corner.$mode.rows w]
puts $channel [join $rows \n]
close $channel
puts "SESSION ENDED"
exit [expr {$session_failures ? 1 : 0}]
