# ============================================================================
# synth.tcl  Yosys synthesis of one level at the slow corner
# ============================================================================

yosys -import

set level      $::env(LEVEL)
set out_dir    $::env(BUILD)/$level
set report_dir $out_dir/reports

source flow/common/platform.tcl
source flow/$level/setup.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set libs [corner_libs SS $cell_vts]
foreach lib $libs {
    read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

# Macros stay black boxes with their Liberty pins
foreach master $macro_masters {
    read_liberty -lib -ignore_miss_dir -setattr blackbox [macro_lib $master]
}

set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $synth_dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

# ----------------------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------------------

foreach file $rtl_files {
    if {[file rootname [file tail $file]] in $macro_masters} continue
    read_verilog -defer -sv $file
}

set parameter_args {}
foreach {name value} $parameters {
    lappend parameter_args -chparam $name $value
}
hierarchy -check -top $design_name {*}$parameter_args

# Hardened levels named in blackbox_modules keep only their ports
if {[info exists blackbox_modules] && [llength $blackbox_modules]} {
    foreach module $blackbox_modules {
        blackbox $module
    }
    hierarchy -top $design_name
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# No internal ABC pass and no adder map: the kit's full adder is slower than
# the gates ABC builds for delay, and the liberty pass below maps everything.
synth -top $design_name -flatten -noabc
opt -purge

# ----------------------------------------------------------------------------
# Flop names
# ----------------------------------------------------------------------------

# Each flop is named after the register bit it drives, so that reports, scan
# chains and equivalence keep the RTL names through mapping.
splitnets
opt_clean -purge
yosys rename -wire -suffix _reg t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

dfflibmap -liberty [seq_lib SS [lindex $cell_vts 0]] {*}$dont_use_args
opt

setundef -zero

set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.9"
close $channel

abc -D $clock_period -constr $constraint_file {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y
opt_clean -purge

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

tee -o $report_dir/synth_check.txt check -mapped
tee -o $report_dir/synth_stat.txt stat {*}$lib_args

# Cell count against the budget, and the flavour mix
proc count_cells {pattern} {
    regexp {\d+} [tee -q -s result.string select -count $pattern] count
    return $count
}

set total [count_cells t:*_ASAP7_75t_*]
set report [open $report_dir/synth_cells.txt w]
puts $report [format "%-28s %8s" "Item" "Cells"]
puts $report [format "%-28s %8d" "Standard cells" $total]
puts $report [format "%-28s %8d" "Budget" $cell_budget]
foreach {vt tag} $vt_suffix {
    set count [count_cells t:*_ASAP7_75t_$tag]
    puts $report [format "%-28s %8d  %5.1f%%" "$vt cells" $count [expr {100.0 * $count / max($total, 1)}]]
}
foreach {label pattern} {Flops t:DFF* "Clock gates" t:ICG* "Tie cells" t:TIE*} {
    puts $report [format "%-28s %8d" $label [count_cells $pattern]]
}
foreach master $macro_masters {
    puts $report [format "%-28s %8d" $master [count_cells t:$master]]
}
close $report

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
