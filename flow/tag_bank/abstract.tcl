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
read_sdc [dict get $sdc_files func]
rename set_driving_cell ""
rename set_driving_cell_on_all set_driving_cell
source $platform_dir/setRC.tcl
estimate_parasitics -placement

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
