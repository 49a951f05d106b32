# ============================================================================
# eco.tcl  Electrical repair on the routed database, one round
# ============================================================================

source flow/common/openroad.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/common/names.tcl
source flow/$level/clock.tcl

# Each round starts from the one before, with its database and extraction,
# repairs what is left and routes again only the nets that it changed. The
# make target repeats rounds until one changes nothing.
set round  [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set input  [expr {$round == 1 ? "route" : "eco"}]
set prefix eco$round

# A level lists its repairs in its own eco.tcl; with none, the routed
# database passes through unchanged
set eco_repairs {}
if {[file exists flow/$level/eco.tcl]} {
    source flow/$level/eco.tcl
}

# A level may bound the detailed router (flow/LEVEL/router.tcl)
set detailed_route_options {}
if {[file exists flow/$level/router.tcl]} {
    source flow/$level/router.tcl
}

load_corner_stage $input $clock_corners 1 $out_dir/$input.spef
set_dont_use $dont_use_cells

# Repair keeps the extracted wires of the nets that it leaves alone, and
# estimates from placement only the nets that it makes or changes. Without
# a source it sees no wire on a new net at all, and sized a BUFx2 for a
# 75 um net.
est::set_parasitics_src placement

set block [ord::get_db_block]

# Pins, masters and places of every net before the edits, so that the
# routing is redone only when the edits changed something
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    return [lsort $pins]
}

set before {}
set existing {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_signature $net]
}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] [[$inst getMaster] getName]
}

report_corner_slack $report_dir/${prefix}_slack_before.txt $clock_corners
report_check_types -max_slew -max_capacitance -violators > $report_dir/${prefix}_electrical_before.txt

# A later round repairs only what the new wires leave beyond a limit: a slew
# or capacitance violation, or negative setup or hold at some corner. It does
# not chase the margins of the first round, since every round that changes a
# net routes them all again.
if {$round > 1} {
    set channel [open $report_dir/${prefix}_electrical_before.txt]
    set violations [regexp -all {VIOLATED} [read $channel]]
    close $channel
    foreach corner $clock_corners {
        foreach kind {max min} {
            set slack [worst_slack_at $corner $kind]
            if {$slack ne "n/a" && $slack < 0} { incr violations }
        }
    }
    if {!$violations} {
        puts "ECO round $round: no limit is missed, nothing to repair"
        set eco_repairs {}
    }
}

# A level with a longer legalization reach repairs without the router's
# incremental mode and routes again from the start (see grt.tcl)
if {![info exists dpl_max_displacement]} {
    global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------

# Cells that were there before stay where they are, and only the new and
# resized ones are legalized. A level may give legalization a longer reach
# (dpl_max_displacement, in sites and rows).
proc legalize_new_cells {} {
    global block existing dpl_max_displacement
    set options {}
    if {[info exists dpl_max_displacement]} {
        set options [list -max_displacement $dpl_max_displacement]
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $existing $name] && [dict get $existing $name] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement {*}$options
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Repair estimates each net that it looks at from placement, so it does not
# see a net whose routed wire holds far more capacitance than the estimate.
# A level may name a buffer (eco_split_buffer) with which each net that
# misses the slew limit on its extracted wires is first split: the loads
# beyond half of the driver's farthest load are moved behind a buffer
# halfway between the driver and their centroid. On the narrow top, a 66 um
# net in a 9 um channel held 44.4 fF extracted against 11.7 fF estimated,
# and repair left its 630 ps slew through two rounds.
proc split_slew_nets {report buffer_cell name_prefix} {
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set nets {}
    set section ""
    foreach line $lines {
        if {[regexp {^max (slew|capacitance|fanout)} $line - section]} continue
        if {$section eq "slew" && [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line - pin]} {
            set net [get_nets -of_objects [get_pins $pin]]
            dict set nets [get_full_name $net] $net
        }
    }
    set split 0
    dict for {name net} $nets {
        set db_net [sta::sta_to_db_net $net]
        set driver [$db_net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] - x0 y0
        set loads {}
        set reach 0
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] - x y
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            lappend loads [list $iterm $x $y $distance]
            set reach [expr {max($reach, $distance)}]
        }
        set far {}
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            lassign $load iterm x y distance
            if {$distance > $reach / 2.0} {
                lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
        if {![llength $far]} continue
        set x [um [expr {round(($x0 + $sum_x / double([llength $far])) / 2.0)}]]
        set y [um [expr {round(($y0 + $sum_y / double([llength $far])) / 2.0)}]]
        insert_buffer -buffer_cell $buffer_cell -load_pins $far -net $name -location [list $x $y] \
            -buffer_name ${name_prefix}_$split -net_name ${name_prefix}_net_$split
        incr split
    }
    puts "ECO: [dict size $nets] nets miss the slew limit on their extracted wires, $split split"
    return $split
}

if {"design" in $eco_repairs} {
    if {[info exists eco_split_buffer]} {
        split_slew_nets $report_dir/${prefix}_electrical_before.txt $eco_split_buffer ${prefix}_split
    }
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin

    # Buffers of long wires can stand over a hardened block, beyond the
    # reach of the legalization inside repair_timing
    if {[info exists dpl_max_displacement]} {
        legalize_new_cells
    }
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

# Against the routed parasitics and the views that the level is signed off
# with, which can differ from the ones that it was built with
if {![info exists eco_setup_margin]} {
    set eco_setup_margin $setup_margin_cts
}
if {"timing" in $eco_repairs} {
    # A level may add options to setup repair (eco_setup_options)
    if {![info exists eco_setup_options]} {
        set eco_setup_options {}
    }
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 {*}$eco_setup_options
    repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
}

# ----------------------------------------------------------------------------
# Legalization and routing
# ----------------------------------------------------------------------------

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        incr added
    }
}
legalize_new_cells
global_connect

# Nets whose pins, cells or places changed
set changed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
        lappend changed_nets $net
    }
}
set changed [llength $changed_nets]
if {[info exists dpl_max_displacement]} {
    route_globally $report_dir/${prefix}_congestion.rpt
} else {
    global_route -end_incremental -congestion_report_file $report_dir/${prefix}_congestion.rpt
}

# Which wires are routed again (eco_reroute, set by the level):
#   all      every signal wire once anything has changed. The detailed
#            router could not take up a routed database again: on the
#            routed partition, with no wire removed at all, it stopped on a
#            pin that it found without an access point (DRT-1231). It then
#            starts over from the guides. A round that changes nothing
#            keeps its wires.
#   changed  only the nets that the round changed, and those that the
#            router's last report names, so that every other net keeps the
#            wires (and the extracted delays) that the repair was sized for.
#            Where the router stops on a kept net's pin without an access
#            point (DRT-1231), the round fails after listing that net in
#            ${prefix}_stranded.txt, and the make target runs the round
#            again with it routed again too. Run again in the same session,
#            the router kept 2,000 violations that a fresh session took
#            down to 92 in four passes.
if {![info exists eco_reroute]} {
    set eco_reroute all
}

# Signal nets that the router's report names
proc nets_in_router_report {report} {
    global block
    set nets {}
    if {![file exists $report]} {
        return $nets
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        # A report names a net as the router knew it, before separate_net_names
        # gave a net that carries an instance's name the suffix _net
        set net NULL
        foreach candidate [list $name [string map {\\ {}} $name]] {
            foreach suffix {{} _net} {
                if {$net eq "NULL"} {
                    set net [$block findNet $candidate$suffix]
                }
            }
        }
        if {$net eq "NULL"} {
            error "eco: net $name of $report is not in the database"
        }
        if {![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
    return $nets
}

# Nets of the pins that the router's log names as without an access point
proc stranded_nets {log} {
    global block
    set nets {}
    foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
        set cut [string last / $pin]
        set name [string range $pin 0 [expr {$cut - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            error "eco: instance of $pin is not in the database"
        }
        set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

set previous_report $report_dir/[expr {$round == 1 ? "route" : "eco[expr {$round - 1}]"}]_drc.rpt
set stranded_file $report_dir/${prefix}_stranded.txt
if {$eco_reroute eq "changed"} {
    set reroute $changed_nets
    set flagged [nets_in_router_report $previous_report]
    set stranded {}
    if {[file exists $stranded_file]} {
        set channel [open $stranded_file]
        foreach name [split [string trim [read $channel]] \n] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: net $name of $stranded_file is not in the database"
            }
            lappend stranded $net
        }
        close $channel
    }
    foreach net [concat $flagged $stranded] {
        if {[lsearch -exact $reroute $net] < 0} { lappend reroute $net }
    }
    puts "ECO round $round: [llength $flagged] nets named in [file tail $previous_report] and [llength $stranded] in [file tail $stranded_file] are routed again too"
} elseif {$changed} {
    set reroute {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} { lappend reroute $net }
    }
} else {
    set reroute {}
}
set destroyed [destroy_wires $reroute]
set rerouted [expr {$eco_reroute eq "changed" ? [llength $reroute] : $destroyed}]
puts "ECO round $round: $added new cells, $changed nets changed, $rerouted nets routed again"

file delete -force $report_dir/${prefix}_drc.rpt
if {$rerouted} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/${prefix}_drc.rpt -verbose 1 {*}$detailed_route_options} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        set stranded [expr {$eco_reroute eq "changed" ? [stranded_nets $log] : {}}]
        if {[llength $stranded]} {
            set channel [open $stranded_file a]
            foreach net $stranded {
                puts $channel [$net getName]
            }
            close $channel
            puts "ECO round $round: the router found [llength $stranded] pins without an access point; their nets are listed in [file tail $stranded_file] for the next attempt"
        }
        error $message
    }
}

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

set violations 0
if {[file exists $report_dir/${prefix}_drc.rpt]} {
    set channel [open $report_dir/${prefix}_drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type*" $line]} { incr violations }
    }
    close $channel
}
set channel [open $report_dir/${prefix}_violations.txt w]
puts $channel [format "%-32s %8d" "New cells" $added]
puts $channel [format "%-32s %8d" "Nets changed" $changed]
puts $channel [format "%-32s %8d" "Nets routed again" $rerouted]
puts $channel [format "%-32s %8d" "Router violations" $violations]
close $channel

check_macros
check_supplies
check_legal_placement $report_dir/${prefix}_placement.txt
check_constraints $report_dir/${prefix}_check_setup.txt

separate_net_names
write_stage eco

# The slack reports come from a session of their own (eco_report.tcl), since
# this one read its constraints on the wires from before the repair
extract_routed $out_dir/eco.spef $clock_corners
