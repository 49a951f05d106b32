# ============================================================================
# eco.tcl  Electrical repair on the routed database
# ============================================================================

source flow/common/openroad.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/common/names.tcl
source flow/$level/clock.tcl

# The stage runs in rounds. Each later round starts from the one before,
# with its database and extraction, repairs what the new routing left (a
# buffer that repair placed for an unrouted net can end up far from its
# loads), and passes the database through when there is nothing to do.
set round  [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set input  [expr {$round == 1 ? "route" : "eco"}]
set prefix [expr {$round == 1 ? "eco" : "eco$round"}]

# A level lists its repairs for each round in its own eco.tcl; with none,
# the routed database passes through unchanged
set eco_repairs {}
if {[file exists flow/$level/eco.tcl]} {
    source flow/$level/eco.tcl
}

load_corner_stage $input $clock_corners 1
set_dont_use $dont_use_cells
foreach corner $clock_corners {
    read_spef -corner $corner $out_dir/$input.spef
}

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

global_route -start_incremental

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis shares one tie cell among every constant pin of a module, and a
# weak tie cell then drives nets across the die (6.5 ns of slew into the
# miss list's unused write-data bits). Each load gets a tie cell of its own
# beside it.
if {"ties" in $eco_repairs && $round == 1} {
    foreach tie [list $tie_low $tie_high] {
        lassign $tie master pin
        repair_tie_fanout -separation 1.0 $master/$pin
    }
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching input meets a buffer first. A scan input whose chain
# starts with a flop that hold repair left unbuffered gets one at its pin.
foreach bterm [expr {"port_buffers" in $eco_repairs && $round == 1 ? [$block getBTerms] : {}}] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set unbuffered 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set unbuffered 1 }
    }
    if {!$unbuffered} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_cell \
        -location [list [um $x] [um $y]] -buffer_name eco_port_buffer -net_name eco_port_net
    puts "Port buffer on [$bterm getName]"
}

# ----------------------------------------------------------------------------
# Edits of the level
# ----------------------------------------------------------------------------

# A level may script its own netlist edits as a proc eco_edits in its eco.tcl
if {[llength [info procs eco_edits]] && $round == 1} {
    eco_edits
}

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------

# A buffer that misses its slew limit on the extracted wires takes the
# strongest buffer of its flavour, in place, with no new net.
if {"upsize" in $eco_repairs} {
    set drivers {}
    set channel [open $report_dir/${prefix}_electrical_before.txt]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^\s*(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name pin]} {
            error "eco: unparsed line in ${prefix}_electrical_before.txt: $line"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: slew violator $name/$pin is not an instance"
        }
        foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
        }
    }
    foreach driver [lsort -unique $drivers] {
        set master [[$driver getMaster] getName]
        if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(\w+)$} $master -> flavour]} {
            puts "ECO: slew violator driven by $master ([$driver getName]), not a buffer"
            continue
        }
        replace_cell [$driver getName] BUFx12f_ASAP7_75t_$flavour
        puts "ECO: [$driver getName] $master to BUFx12f_ASAP7_75t_$flavour"
    }
}

if {"design" in $eco_repairs} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

# Against the routed parasitics and the views that the level is signed off
# with, which can differ from the ones that it was built with
if {"timing" in $eco_repairs} {
    repair_timing -setup -setup_margin $setup_margin_cts -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin_cts
}

# ----------------------------------------------------------------------------
# Legalization and routing
# ----------------------------------------------------------------------------

# Cells that were there before stay where they are, and only the new and
# resized ones are legalized
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $existing $name]} {
        incr added
    } elseif {[dict get $existing $name] eq [[$inst getMaster] getName]
              && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
global_connect

# Nets whose pins, cells or places changed
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
        incr changed
    }
}
global_route -end_incremental -congestion_report_file $report_dir/${prefix}_congestion.rpt

# Routing only the changed nets and their neighbours stopped the detailed
# router on pins that it had left without an access point (DRT-1231). Once
# anything has changed, every signal wire is destroyed instead, and the
# router starts over from the guides, which the old global routing still
# holds for every net that kept its pins.
set rerouted 0
if {$changed} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "ECO round $round: $added new cells, $changed nets changed, $rerouted nets routed again"

file delete -force $report_dir/${prefix}_drc.rpt
if {$rerouted} {
    detailed_route -output_drc $report_dir/${prefix}_drc.rpt -verbose 1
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

extract_routed $out_dir/eco.spef $clock_corners
report_clock_arrival $report_dir/${prefix}_latency.txt $clock_port $clock_corners
report_corner_slack $report_dir/${prefix}_slack.txt $clock_corners
report_corner_paths $report_dir/${prefix}_paths.txt $clock_corners
report_check_types -max_slew -max_capacitance -violators > $report_dir/${prefix}_electrical.txt
