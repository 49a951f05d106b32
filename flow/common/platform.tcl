# ============================================================================
# platform.tcl  ASAP7 kit files, cells and corners
# ============================================================================

set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set build_dir     $::env(BUILD)
set lib_copy_dir  $build_dir/asap7

# ----------------------------------------------------------------------------
# Technology and sites
# ----------------------------------------------------------------------------

set tech_lef         $platform_dir/lef/asap7_tech_1x_201209.lef
set place_site       asap7sc7p5t
set row_height       0.270
set site_width       0.054
set tap_master       TAPCELL_ASAP7_75t_R
set tie_low          {TIELOx1_ASAP7_75t_R L}
set tie_high         {TIEHIx1_ASAP7_75t_R H}
set buffer_cell      BUFx2_ASAP7_75t_R
set port_buffer_cell BUFx4_ASAP7_75t_R
set supply_voltage   {SS 0.63 TT 0.70 FF 0.77}

# Cells kept out of mapping and repair. The fractional drives crowd M2 and
# M3, and DFFHQx4 has no scan twin, so flops must come out as DFFHQN.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# Scan flops and clock gates are placed by the flow, never by mapping
set synth_dont_use_cells [concat $dont_use_cells SDF* ICG*]

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

# Suffix of a cell name for each flavour
set vt_suffix {RVT R LVT L SLVT SL}

proc cell_lef {vt} {
    global platform_dir vt_suffix
    return $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

proc vt_of_cell {name} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} {
        return [dict get {R RVT L LVT SL SLVT} $tag]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------

# The gzipped files are read from unpacked copies under the build folder,
# which make writes once for all levels.
proc lib_file {name} {
    global platform_dir lib_copy_dir
    if {[string match *.gz $name]} {
        return $lib_copy_dir/[file rootname $name]
    }
    return $platform_dir/lib/NLDM/$name
}

proc corner_libs {corner vts} {
    set libs {}
    foreach vt $vts {
        foreach {family date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                               SIMPLE 211120.lib.gz SEQ 220123.lib} {
            lappend libs [lib_file asap7sc7p5t_${family}_${vt}_${corner}_nldm_$date]
        }
    }
    return $libs
}

proc seq_lib {corner vt} {
    return [lib_file asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# Kit macros have one view; it is read at every corner
proc macro_lef {master} {
    global platform_dir
    return $platform_dir/lef/$master.lef
}

proc macro_lib {master} {
    global platform_dir
    return $platform_dir/lib/NLDM/$master.lib
}
