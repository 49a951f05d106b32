# ============================================================================
# abstract.tcl  Partition abstract and timing view for one corner
# ============================================================================

source flow/common/openroad.tcl

# One corner a session, because with several corners loaded the fast view
# takes the slow clock-to-output and hides hold misses at the top.
set corner $::env(CORNER)
set stage  [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "place"}]
set view   [dict get {SS slow FF fast TT typical} $corner]

read_physical_libraries
read_timing_libraries $corner
read_db $out_dir/$stage.odb

# ----------------------------------------------------------------------------
# Constraints without a clock driver
# ----------------------------------------------------------------------------

# write_timing_model counts the clock port's driving cell into every arc,
# which would make the top read the partition's hold too well. The driver is
# kept off the clock port while the functional constraints are read.
rename set_driving_cell set_driving_cell_on_all
proc set_driving_cell {args} {
    global clock_port
    set ports [lindex $args end]
    set kept {}
    foreach port $ports {
        if {[get_full_name $port] ne $clock_port} { lappend kept $port }
    }
    set_driving_cell_on_all {*}[lrange $args 0 end-1] $kept
}
# A routed partition is timed with its built tree and its extracted wires
set routed [expr {$stage in {eco final}}]
set ::clock_tree_built $routed
read_sdc [dict get $sdc_files func]
rename set_driving_cell ""
rename set_driving_cell_on_all set_driving_cell
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Clock before the tree
# ----------------------------------------------------------------------------

# A view from a stage without the tree puts every flop at the clock pin,
# about 200 ps ahead of the tree, and gives the pin the load of every clock
# pin (800 fF). The top would then repair hold and setup across the
# boundary that are not there, and drive a load that the tree hides. Until
# the tree is built, the pin drives the tree's root cell alone, in this
# session only, and the view carries the tree's target insertion as an
# ideal latency, scaled to each corner as the built tree scales (211.7,
# 125.6 and 155.9 ps mean at SS, FF and TT).
set view_insertion {SS 200.0 FF 119.0 TT 147.0}
if {$stage in {place scan}} {
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net $clock_port \
        -buffer_name clock_view_root -net_name clock_view_root
    set_clock_latency [dict get $view_insertion $corner] [get_clocks $clock_port]
}
if {$routed} {
    read_spef $out_dir/eco.spef
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set view_dir $out_dir/views
file mkdir $view_dir
write_timing_model -library_name ${design_name}_$view $view_dir/${design_name}_$view.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
}
puts "abstract: $stage.odb at $corner written to $view_dir/${design_name}_$view.lib"
