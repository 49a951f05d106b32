# ============================================================================
# views.tcl  Hand-off timing model, constraints, abstract and netlist
# ============================================================================

source flow/common/openroad.tcl

# One corner a session, because with several corners loaded every model
# takes the slow clock-to-output. A session does one step: the timing
# model (func mode), the written constraints of a mode, or the check that
# those constraints read back alone.
set corner      $::env(CORNER)
set mode        $::env(MODE)
set step        $::env(STEP)
set spef        $::env(SPEF)
set handoff_dir $::env(HANDOFF_DIR)
set check_dir   $::env(CHECK_DIR)
set view        [dict get {SS slow FF fast TT typical} $corner]
set written_sdc $handoff_dir/${level}_${mode}_$corner.sdc
set slack_file  $check_dir/${level}_${mode}_$corner.slack

read_physical_libraries
read_timing_libraries $corner
read_db $out_dir/final.odb

# The port budgets take the registers' mean clock arrival when the
# constraints are read, so the routed wires go in first.
read_spef $spef

proc clock_ports {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend names [get_full_name $source]
        }
    }
    return $names
}

# Worst setup and hold slack at every port but the clock ports, in ps
proc port_slacks {} {
    set clocks [clock_ports]
    set found {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clocks} continue
        dict set found $name [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $found
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

if {$step eq "model"} {
    # write_timing_model counts a clock port's driving cell into every
    # arc, which the chip's own clock driver replaces. The driver is kept
    # off the clock ports while the functional constraints are read.
    rename set_driving_cell set_driving_cell_on_all
    proc set_driving_cell {args} {
        set clocks [clock_ports]
        set kept {}
        foreach port [lindex $args end] {
            if {[get_full_name $port] ni $clocks} { lappend kept $port }
        }
        set_driving_cell_on_all {*}[lrange $args 0 end-1] $kept
    }
    set ::clock_tree_built 1
    read_sdc [dict get $sdc_files $mode]
    rename set_driving_cell ""
    rename set_driving_cell_on_all set_driving_cell

    file mkdir $handoff_dir
    write_timing_model -library_name ${level}_$view $handoff_dir/${level}_$view.lib
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    # The log shows the derated insertion beside the model's clock tree arcs
    report_clock_latency -include_internal_latency -digits 1

    if {$corner eq "SS"} {
        write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef

        # Filler and tap cells have supply pins only and stay out of the netlist
        set physical_only {}
        foreach inst [[ord::get_db_block] getInsts] {
            set master [$inst getMaster]
            set signal_pins 0
            foreach term [$master getMTerms] {
                if {[$term getSigType] ni {POWER GROUND}} { incr signal_pins }
            }
            if {!$signal_pins} { lappend physical_only [$master getName] }
        }
        write_verilog -remove_cells [lsort -unique $physical_only] $handoff_dir/$level.v

        # Sources of the written constraints, for their comments
        file mkdir $handoff_dir/source
        foreach {name file} $sdc_files {
            file copy -force $file $handoff_dir/source/[file tail $file]
        }
    }
}

# ----------------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------------

# The mode's constraints are read as sign-off reads them, clock drivers
# included. The wires are read again afterwards, as sign-off does, because
# the timer keeps the nets that it reduced for the arrival query.
if {$step eq "constraints"} {
    set ::clock_tree_built 1
    read_sdc [dict get $sdc_files $mode]
    read_spef $spef
    foreach {key pin} [array get ::clock_arrival::chosen] {
        puts "handoff: budgets of [lindex [split $key ,] 0] refer to [get_full_name $pin]"
    }

    file mkdir $handoff_dir $check_dir
    write_sdc -no_timestamp -digits 4 $written_sdc
    set channel [open $slack_file w]
    dict for {port slacks} [port_slacks] {
        puts $channel "$port $slacks"
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Written constraints read back alone
# ----------------------------------------------------------------------------

# A fresh session, in which nothing of the sign-off installation is loaded,
# must time every port path as the writing session did.
if {$step eq "reread"} {
    read_sdc $written_sdc
    if {[namespace exists ::clock_arrival] || [llength [info commands at_mean_arrival]]} {
        puts "handoff: $written_sdc loaded the sign-off's sdc.tcl"
        exit 1
    }

    set written {}
    set channel [open $slack_file]
    while {[gets $channel line] >= 0} {
        dict set written [lindex $line 0] [lrange $line 1 2]
    }
    close $channel

    set read_back [port_slacks]
    set worst 0.0
    set worst_port ""
    set unmatched {}
    dict for {port slacks} $written {
        if {![dict exists $read_back $port]} {
            lappend unmatched $port
            continue
        }
        foreach before $slacks after [dict get $read_back $port] {
            # Unconstrained sides read INF in both sessions
            if {$before eq $after} {
                set difference 0.0
            } elseif {[string is double -strict $before] && [string is double -strict $after]} {
                set difference [expr {abs($after - $before)}]
            } else {
                set difference Inf
            }
            if {$difference > $worst} {
                set worst $difference
                set worst_port $port
            }
        }
    }
    set result [format "%-5s %-3s %5d ports, worst difference %.4f ps%s" $mode $corner \
        [dict size $written] $worst [expr {$worst_port eq "" ? "" : " at $worst_port"}]]
    set channel [open $check_dir/${level}_${mode}_$corner.reread w]
    puts $channel $result
    close $channel
    puts "handoff: $result"
    if {[llength $unmatched] || [dict size $read_back] != [dict size $written]} {
        puts "handoff: $written_sdc and its writing session time different ports ($unmatched)"
        exit 1
    }
    if {$worst > 1.0} {
        puts "handoff: $written_sdc does not time the ports as its writing session did"
        exit 1
    }
}
puts "handoff: $level $step $mode at $corner written to $handoff_dir"
