# ============================================================================
# final.tcl  Filler cells and the level's final database
# ============================================================================

source flow/common/openroad.tcl
source flow/common/checks.tcl
source flow/common/names.tcl

read_physical_libraries

# The level's last routed database: the ECO's, or where the level has a
# routing-rule repair (flow/common/drc.tcl) that stage's, as FINAL_INPUT
# names it
set final_input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "eco"}]
read_db $out_dir/$final_input.odb

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------

# Filler cells have rails only, so the routed wires stay as they are. No
# decap cell goes in after routing, since its M1 shapes can break spacing
# to the wires already there.
set filler_masters {}
foreach vt $cell_vts {
    set suffix [dict get $vt_suffix $vt]
    lappend filler_masters FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $filler_masters
global_connect

# Routing already parted net names from instance names; a later edit may
# have added one
separate_net_names

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_macros
check_supplies
check_legal_placement $report_dir/final_placement.txt

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

write_stage final
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout streams the DEF with the cells' and blocks' layouts. Its technology
# file names the LEFs relative to the DEF's folder, or the signal vias are
# lost with a warning only. The register file has no layout in the kit and
# is kept as an empty cell.
set lefs [list $tech_lef]
foreach vt $cell_vts {
    lappend lefs [cell_lef $vt]
}
foreach master $macro_masters {
    lappend lefs [macro_lef $master]
}
if {[info exists extra_lefs]} {
    lappend lefs {*}$extra_lefs
}
set layouts {}
foreach vt $cell_vts {
    lappend layouts $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_suffix $vt]_220121a.gds
}
if {[info exists extra_gds]} {
    lappend layouts {*}$extra_gds
}

exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt --output $out_dir/klayout.lyt \
    --lef-files {*}$lefs --reference-dir $out_dir --use-relative-paths >@ stdout 2>@ stderr
set ::env(GDS_ALLOW_EMPTY) fakeregfile_.*
exec klayout -zz -rd design_name=$design_name -rd in_def=$out_dir/final.def \
    -rd in_files=[join $layouts " "] -rd seal_file= -rd out_file=$out_dir/final.gds \
    -rd tech_file=$out_dir/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $out_dir/final.gds]} {
    error "final: no GDS written"
}
