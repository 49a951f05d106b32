# ============================================================================
# drc.tcl  Routing-rule repair on the ECO's database, one round
# ============================================================================

source flow/common/openroad.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/common/names.tcl
source flow/$level/clock.tcl

# A level with a drc.tcl routes again, after the ECO, the nets that the last
# router report names and the nets whose pins miss the slew limit on the
# extracted wires, on new global routes that keep out of the places where
# the detailed router kept leaving them with a violation or global routing
# sent them round a partition. Its proc
# drc_global_adjustments returns those places as {LAYER ADJUSTMENT X0 Y0 X1
# Y1} (um), each a capacity reduction for global routing. The first round
# starts from the ECO's database and the last ECO round's router report,
# each later one from the round before; the make target runs rounds in new
# sessions until one leaves no router violation and no pin over the slew
# limit, at most DRC_ROUNDS. Global routing routes only the nets whose wires
# the round took away, and every other net keeps the wires, and the
# extracted delays, that the ECO left it.
set round  [expr {[info exists ::env(DRC_ROUND)] ? $::env(DRC_ROUND) : 1}]
set input  [expr {$round == 1 ? "eco" : "drc"}]
set prefix drc$round
source flow/$level/drc.tcl

# The level's bound on the detailed router (flow/LEVEL/router.tcl), unless
# its drc.tcl gives this stage one of its own in drc_route_options
set detailed_route_options {}
if {[file exists flow/$level/router.tcl]} {
    source flow/$level/router.tcl
}
if {[info exists drc_route_options]} {
    set detailed_route_options $drc_route_options
}

load_corner_stage $input $clock_corners 1 $out_dir/$input.spef
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

if {$round == 1} {
    set last_round 0
    foreach report [glob -nocomplain $report_dir/eco*_drc.rpt] {
        if {[regexp {eco(\d+)_drc\.rpt$} $report - number] && $number > $last_round} {
            set last_round $number
        }
    }
    if {!$last_round} {
        error "drc: no router report of the ECO rounds in $report_dir"
    }
    set last_report $report_dir/eco${last_round}_drc.rpt
} else {
    set last_report $report_dir/drc[expr {$round - 1}]_drc.rpt
}
if {![file exists $last_report]} {
    error "drc: round $round finds no router report [file tail $last_report]"
}

set channel [open $last_report]
set text [read $channel]
close $channel
set reroute {}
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
        error "drc: net $name of [file tail $last_report] is not in the database"
    }
    if {![$net isSpecial] && [lsearch -exact $reroute $net] < 0} {
        lappend reroute $net
    }
}

# Nets whose pins miss the slew limit on the extracted wires are routed
# again too. Repair judges a net from placement and does not see its routed
# wire; on the narrow top the nets left over the limit after the ECO had
# been routed round a partition, through its outer margin on M2 and M5, at
# three times their pins' span.
report_check_types -max_slew -violators > $report_dir/${prefix}_slew_before.txt
set channel [open $report_dir/${prefix}_slew_before.txt]
set slew_nets 0
set section ""
foreach line [split [read $channel] \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line - section]} continue
    if {$section eq "slew" && [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line - pin]} {
        set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
        if {![$net isSpecial] && [lsearch -exact $reroute $net] < 0} {
            lappend reroute $net
            incr slew_nets
        }
    }
}
close $channel
puts "drc round $round: $slew_nets more nets miss the slew limit on their extracted wires"

set channel [open $report_dir/${prefix}_nets.txt w]
foreach net $reroute {
    puts $channel [$net getName]
}
close $channel
puts "drc round $round: [llength $reroute] nets in all are routed again"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# With no net to route again nothing is routed: on a routed database with
# no wire removed the detailed router can stop on a pin that it finds
# without an access point (DRT-1231, flow/common/eco.tcl).
file delete -force $report_dir/${prefix}_drc.rpt
set adjustments [drc_global_adjustments]
if {[llength $reroute]} {
    foreach net $reroute {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach adjustment $adjustments {
        lassign $adjustment layer_name fraction x0 y0 x1 y1
        set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer_name -adjustment $fraction
    }
    route_globally $report_dir/${prefix}_congestion.rpt
    detailed_route -output_drc $report_dir/${prefix}_drc.rpt -verbose 1 {*}$detailed_route_options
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
puts $channel [format "%-32s %8d" "Nets routed again" [llength $reroute]]
puts $channel [format "%-32s %8d" "Of them for slew" $slew_nets]
puts $channel [format "%-32s %8d" "Global-routing adjustments" [llength $adjustments]]
puts $channel [format "%-32s %8d" "Router violations" $violations]
close $channel

check_macros
check_supplies
check_legal_placement $report_dir/${prefix}_placement.txt

separate_net_names
write_stage drc

extract_routed $out_dir/drc.spef $clock_corners
report_corner_slack $report_dir/${prefix}_slack.txt $clock_corners
report_corner_paths $report_dir/${prefix}_paths.txt $clock_corners
report_check_types -max_slew -max_capacitance -violators > $report_dir/${prefix}_electrical.txt

# The make target runs another round while a router violation or a pin
# over the slew limit is left
set channel [open $report_dir/${prefix}_electrical.txt]
set slew_left 0
set section ""
foreach line [split [read $channel] \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line - section]} continue
    if {$section eq "slew" && [string match "*(VIOLATED)*" $line]} { incr slew_left }
}
close $channel
set channel [open $report_dir/${prefix}_violations.txt a]
puts $channel [format "%-32s %8d" "Pins over the slew limit after" $slew_left]
close $channel
