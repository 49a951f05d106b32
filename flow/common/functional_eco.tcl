# ============================================================================
# functional_eco.tcl  Cones of a patched netlist into a layout
# ============================================================================

source flow/common/openroad.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/common/names.tcl

# Cones of the changed registers and output ports, written by cones.py from
# the patched netlist: cone_registers, cone_ports, cone_gates and cone_leaves
source $::env(ECO_CONES)

set detailed_route_options {}
if {[file exists flow/$eco_base/router.tcl]} {
    source flow/$eco_base/router.tcl
}

# Plan mode lists what the ECO would add, remove and route, in reports of
# its own, and writes no database
set plan_only [expr {[info exists ::env(ECO_PLAN)] && $::env(ECO_PLAN)}]
set prefix    [expr {$plan_only ? "${eco_name}_before" : $eco_name}]

read_physical_libraries
read_timing_libraries SS
read_db $::env(BUILD)/$eco_base/final.odb
read_constraints func

set block [ord::get_db_block]
set db    [ord::get_db]

# The router keeps every wire that the edits leave alone
if {!$plan_only} {
    global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Layout before the edits
# ----------------------------------------------------------------------------

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port [$bterm getName]"
    }
    return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [net_signature $net]
    }
}
set placed_before {}
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Netlist names in the database carry escaped brackets
proc find_inst {name} {
    global block
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "eco: instance $name is not in the database"
    }
    return $inst
}

proc is_gate {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![string match {DFF*} [$master getName]]
                  && ![string match {SDF*} [$master getName]] && ![string match {ICG*} [$master getName]]
                  && ![string match {DLL*} [$master getName]] && [$master getType] eq "CORE"}]
}

# ----------------------------------------------------------------------------
# Leaves of the cones
# ----------------------------------------------------------------------------

# An input port reaches the logic through the port buffer that the flow put
# behind it, so a new load of the port goes on the buffer's output
proc port_net {port} {
    global block
    set net [[$block findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set net [[$inst getFirstOutput] getNet]
        }
    }
    return $net
}

set net_of {}
foreach leaf $cone_leaves {
    lassign $leaf name source
    if {[regexp {^cell:(.+)/(\w+)$} $source - inst_name pin]} {
        set iterm [[find_inst $inst_name] findITerm $pin]
        set net [$iterm getNet]
    } elseif {[regexp {^port:(.+)$} $source - port]} {
        set net [port_net $port]
    } else {
        error "eco: leaf $name has no source in the database ($source)"
    }
    if {$net eq "NULL"} {
        error "eco: leaf $name ($source) has no net in the database"
    }
    dict set net_of $name $net
}

# ----------------------------------------------------------------------------
# New gates and their nets
# ----------------------------------------------------------------------------

proc new_name {kind name} {
    global eco_name
    return ${eco_name}_${kind}_[string trim $name _]
}

set new_insts {}
foreach gate $cone_gates {
    lassign $gate name master_name connections
    foreach {pin net_name} $connections {
        if {![dict exists $net_of $net_name]} {
            dict set net_of $net_name [odb::dbNet_create $block [new_name net $net_name]]
        }
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master [new_name cell $name]]
    foreach {pin net_name} $connections {
        [$inst findITerm $pin] connect [dict get $net_of $net_name]
    }
    lappend new_insts $inst
}

# ----------------------------------------------------------------------------
# Registers onto their new cones
# ----------------------------------------------------------------------------

set rewired {}
set old_nets {}
foreach entry $cone_registers {
    lassign $entry register d_net
    set inst [find_inst $register]
    set iterm [$inst findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $net_of $d_net]
    lappend rewired [$inst getName]
    if {$old ne "NULL"} {
        lappend old_nets $old
    }
}

# ----------------------------------------------------------------------------
# Output ports onto their new cones
# ----------------------------------------------------------------------------

# The flow put a buffer ahead of each output port, so the new cone drives
# that buffer's input
foreach port $cone_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco: port $port is not in the database"
    }
    set buffer NULL
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "eco: port $port is not driven by a port buffer"
    }
    set iterm [$buffer findITerm A]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $net_of $port]
    lappend rewired "[$buffer getName] (port $port)"
    if {$old ne "NULL"} {
        lappend old_nets $old
    }
}

# ----------------------------------------------------------------------------
# Sweep of gates that drive nothing
# ----------------------------------------------------------------------------

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    return $loads
}

set removed {}
set removed_nets 0
set pending {}
foreach net $old_nets {
    lappend pending [$net getName]
}
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [load_count $net]} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    set gates_only 1
    foreach driver $drivers {
        if {![is_gate $driver]} { set gates_only 0 }
    }
    if {!$gates_only} continue
    foreach driver $drivers {
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && ![$iterm isOutputSignal] && ![$input isSpecial]} {
                lappend pending [$input getName]
            }
        }
        lappend removed [list [$driver getName] [[$driver getMaster] getName]]
        odb::dbInst_destroy $driver
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr removed_nets
    }
}

# ----------------------------------------------------------------------------
# What the edits changed
# ----------------------------------------------------------------------------

proc changed_nets {} {
    global block before
    set changed {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
            lappend changed $net
        }
    }
    return $changed
}

proc write_list {file items} {
    set channel [open $file w]
    foreach item $items {
        puts $channel $item
    }
    close $channel
}

write_list $report_dir/${prefix}_removed.txt $removed
write_list $report_dir/${prefix}_rewired.txt $rewired

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the pins that it shares a net with,
# old cells' pins fixed, new cells' places taken from the pass before
set dbu [$block getDbUnitsPerMicron]
set place_of {}
foreach inst $new_insts {
    dict set place_of $inst {}
}

proc pin_place {iterm} {
    global place_of
    set inst [$iterm getInst]
    if {[dict exists $place_of $inst]} {
        return [dict get $place_of $inst]
    }
    lassign [$iterm getAvgXY] - x y
    return [list $x $y]
}

for {set pass 0} {$pass < 20} {incr pass} {
    set next {}
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set place [pin_place $other]
                if {![llength $place]} continue
                set sum_x [expr {$sum_x + [lindex $place 0]}]
                set sum_y [expr {$sum_y + [lindex $place 1]}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
        }
        dict set next $inst [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {}}]
    }
    set place_of $next
}

# Filler cells near each new cell make room for it. The legalizer then
# moves only the new cells, with every other cell locked.
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set fillers_by_row {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        dict lappend fillers_by_row [lindex [$inst getLocation] 1] $inst
    }
}

set reach_x [expr {round(0.8 * $dbu)}]
set cleared {}
foreach inst $new_insts {
    lassign [dict get $place_of $inst] x y
    set x [expr {round($x)}]
    set row_y [expr {[$core yMin] + round(($y - [$core yMin]) / double($row_height)) * $row_height}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $row_y
    $inst setPlacementStatus PLACED
    foreach dy [list [expr {-$row_height}] 0 $row_height] {
        set key [expr {$row_y + $dy}]
        if {![dict exists $fillers_by_row $key]} continue
        set kept {}
        foreach filler [dict get $fillers_by_row $key] {
            lassign [$filler getLocation] filler_x -
            if {abs($filler_x - $x) <= $reach_x} {
                lappend cleared [list [$filler getName] [[$filler getMaster] getName] [$filler getLocation]]
                odb::dbInst_destroy $filler
            } else {
                lappend kept $filler
            }
        }
        dict set fillers_by_row $key $kept
    }
}

set status_of {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0} continue
    dict set status_of [$inst getName] [$inst getPlacementStatus]
    if {![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name status} $status_of {
    [$block findInst $name] setPlacementStatus $status
}

set filler_masters {}
foreach vt $cell_vts {
    set suffix [dict get $vt_suffix $vt]
    lappend filler_masters FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
set filler_prefix [string toupper $eco_name]_FILLER_
filler_placement -prefix $filler_prefix $filler_masters
global_connect

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] &&
            [lindex [dict get $placed_before $name] 1] ne [$inst getLocation]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "eco: [llength $moved] old cells moved: [lrange $moved 0 9]"
}

# ----------------------------------------------------------------------------
# Supply straps that the revision adds
# ----------------------------------------------------------------------------

# A revision whose ECO also changes the power grid has a grid.tcl, whose
# straps are drawn here. The signal nets that had wires where a new strap
# now stands are routed again with the changed nets.
set grid_nets {}
set grid_straps {}
if {[file exists flow/$level/grid.tcl]} {
    source flow/$level/grid.tcl
    set grid_straps [eco_grid_straps $block]
    set grid_nets [eco_grid_crossing_nets $block $grid_straps]
    write_list $report_dir/${prefix}_grid.txt \
        [concat [lmap strap $grid_straps {format "strap %s %d %d %d %d" {*}$strap}] \
                [lsort [lmap net $grid_nets {format "net %s" [$net getName]}]]]
}

# ----------------------------------------------------------------------------
# Nets to route and their neighbours
# ----------------------------------------------------------------------------

# Every kept wire is fixed for the detailed router, but for the signal nets
# with a pin within reach of a new cell, which it may take up to give the
# new cells' pins access. A kept clock net is never among them.
set reroute [changed_nets]
foreach net $grid_nets {
    if {[lsearch -exact $reroute $net] < 0} {
        lappend reroute $net
    }
}
set stranded_file $report_dir/${prefix}_stranded.txt
if {[file exists $stranded_file]} {
    set channel [open $stranded_file]
    foreach name [split [string trim [read $channel]] \n] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [lsearch -exact $reroute $net] < 0} {
            lappend reroute $net
        }
    }
    close $channel
}

set reach [expr {round(1.0 * $dbu)}]
set windows {}
foreach inst $new_insts {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set rerouted_names {}
foreach net $reroute {
    dict set rerouted_names [$net getName] 1
}
set neighbours {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0 || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set near 0
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            set near 1
            break
        }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {![dict exists $rerouted_names [$net getName]]} {
            dict set neighbours [$net getName] 1
        }
    }
}

# Kept nets that an earlier attempt's router report named beside a
# violation join them
set unlocked_file $report_dir/${prefix}_unlocked.txt
if {[file exists $unlocked_file]} {
    set channel [open $unlocked_file]
    foreach name [split [string trim [read $channel]] \n] {
        if {$name ne "" && ![dict exists $rerouted_names $name]} {
            dict set neighbours $name 1
        }
    }
    close $channel
}

set destroyed_nets 0
dict for {name signature} $before {
    if {[$block findNet $name] eq "NULL"} { incr destroyed_nets }
}
set channel [open $report_dir/${prefix}_plan.txt w]
puts $channel [format "%-36s %8d" "Registers and port buffers rewired" [llength $rewired]]
puts $channel [format "%-36s %8d" "Cells added" [llength $new_insts]]
puts $channel [format "%-36s %8d" "Cells removed" [llength $removed]]
puts $channel [format "%-36s %8d" "Nets removed" $destroyed_nets]
puts $channel [format "%-36s %8d" "Nets changed" [llength $reroute]]
if {[llength $grid_straps]} {
    puts $channel [format "%-36s %8d" "Supply straps added" [llength $grid_straps]]
    puts $channel [format "%-36s %8d" "Nets moved off the new straps" [llength $grid_nets]]
}
puts $channel [format "%-36s %8d" "Neighbour nets" [dict size $neighbours]]
puts $channel [format "%-36s %8d" "Nets that may be routed again" \
                   [expr {[llength $reroute] + $destroyed_nets + [dict size $neighbours]}]]
close $channel
puts [exec cat $report_dir/${prefix}_plan.txt]
write_list $report_dir/${prefix}_neighbours.txt [lsort [dict keys $neighbours]]
if {$plan_only} {
    exit 0
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Nets of the pins that the router's log names as without an access point,
# kept for the next attempt
proc stranded_nets {log} {
    set nets {}
    foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
        set cut [string last / $pin]
        set inst [find_inst [string map {\\ {}} [string range $pin 0 [expr {$cut - 1}]]]]
        set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    return $nets
}

destroy_wires $reroute
write_list $report_dir/${prefix}_rerouted.txt [lsort [lmap net $reroute {$net getName}]]
global_route -end_incremental -congestion_report_file $report_dir/${prefix}_congestion.rpt

# A net without guides keeps its wires as they are
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $rerouted_names [$net getName]]
            && ![dict exists $neighbours [$net getName]]} {
        $net clearGuides
    }
}

file delete -force $report_dir/${prefix}_drc.rpt
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $report_dir/${prefix}_drc.rpt -verbose 1 {*}$detailed_route_options} message]
set log [utl::teeStringEnd]
if {$failed} {
    set stranded [stranded_nets $log]
    if {[llength $stranded]} {
        set channel [open $stranded_file a]
        foreach name $stranded {
            puts $channel $name
        }
        close $channel
        puts "eco: the router found [llength $stranded] pins without an access point; their nets are listed in [file tail $stranded_file] for the next attempt"
    }
    error $message
}

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

# A violation against a kept net that the router could not take up lists
# that net, and the make target runs the stage again with it free to move
set violations 0
set locked {}
if {[file exists $report_dir/${prefix}_drc.rpt]} {
    set channel [open $report_dir/${prefix}_drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type*" $line]} { incr violations }
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} continue
            set name [$net getName]
            if {![$net isSpecial] && [$net getSigType] ne "CLOCK"
                    && ![dict exists $rerouted_names $name] && ![dict exists $neighbours $name]
                    && [lsearch -exact $locked $name] < 0} {
                lappend locked $name
            }
        }
    }
    close $channel
}
if {[llength $locked]} {
    set channel [open $unlocked_file a]
    foreach name $locked {
        puts $channel $name
    }
    close $channel
    error "eco: $violations router violations beside [llength $locked] kept nets, listed in [file tail $unlocked_file] for the next attempt"
}
set added_fillers 0
foreach inst [$block getInsts] {
    if {[string match ${filler_prefix}* [$inst getName]]} { incr added_fillers }
}
set channel [open $report_dir/${prefix}_summary.txt w]
puts $channel [format "%-36s %8d" "Registers and port buffers rewired" [llength $rewired]]
puts $channel [format "%-36s %8d" "Cells added" [llength $new_insts]]
puts $channel [format "%-36s %8d" "Cells removed" [llength $removed]]
puts $channel [format "%-36s %8d" "Filler cells removed" [llength $cleared]]
puts $channel [format "%-36s %8d" "Filler cells added" $added_fillers]
puts $channel [format "%-36s %8d" "Old cells moved" [llength $moved]]
if {[llength $grid_straps]} {
    puts $channel [format "%-36s %8d" "Supply straps added" [llength $grid_straps]]
}
puts $channel [format "%-36s %8d" "Nets routed again" [llength $reroute]]
puts $channel [format "%-36s %8d" "Router violations" $violations]
close $channel
puts [exec cat $report_dir/${prefix}_summary.txt]

check_macros
check_supplies
check_legal_placement $report_dir/${prefix}_placement.txt
separate_net_names
write_stage $eco_name
