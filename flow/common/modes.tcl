# ============================================================================
# modes.tcl  Constraint checks of the other modes on a stage
# ============================================================================

source flow/common/openroad.tcl
source flow/common/checks.tcl

set stage $::env(STAGE)

# Each mode is read in a session of its own, because one session cannot
# drop the constraints of the mode before it.
if {![info exists ::env(MODE)]} {
    set status 0
    foreach mode [dict keys $sdc_files] {
        if {$mode eq "func"} continue
        set ::env(MODE) $mode
        if {[catch {exec [info nameofexecutable] -no_splash -threads $::env(THREADS) \
                        -exit flow/common/modes.tcl 2>@1} output]} {
            set status 1
        }
        puts $output
    }
    unset ::env(MODE)
    exit $status
}

set mode $::env(MODE)
read_physical_libraries
read_timing_libraries SS
read_db $out_dir/$stage.odb
read_constraints $mode
check_constraints $report_dir/${stage}_check_setup_$mode.txt
report_setup $report_dir/${stage}_setup_$mode.txt 5

if {[llength $check_failures]} {
    puts "Mode $mode of $stage failed its checks"
    exit 1
}
puts "Mode $mode of $stage checked"
