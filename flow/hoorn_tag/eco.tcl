# ============================================================================
# eco.tcl  Top-level repairs on the routed database
# ============================================================================

# Ties and scan-input buffers are placed by the scan stage, so the routed
# top needs only electrical and timing repair against its extracted wires.
# Buffers that repair_design added in the first two rounds sat near the
# drivers of 75 um nets from registers on the south edge and missed the
# slew limit once routed, so the last two rounds only upsize such buffers
# and repair hold.
set eco_repairs [expr {$round < 3 ? {design timing} : {upsize timing}}]

# ----------------------------------------------------------------------------
# Scan enable of the fabric domain
# ----------------------------------------------------------------------------

# The enable tree groups flops in chain order, so the groups of the fabric
# chain, along the south edge, hung from buffers placed up in the spine. On
# extracted wires the enable reached ahb_hrdata[30]_reg 6.8 ps late at SS,
# and repair_timing could not buffer the net. Every enable buffer that
# drives fabric flops is fed instead from one new buffer beside them, which
# the port buffer drives directly.
proc clock_port_of {net} {
    for {set hops 0} {$net ne "NULL" && $hops < 64} {incr hops} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set input [[$iterm getInst] findITerm A]
            if {$input eq "NULL"} { set input [[$iterm getInst] findITerm CLK] }
            if {$input ne "NULL"} { set next [$input getNet] }
        }
        set net $next
    }
    return ""
}

proc eco_edits {} {
    set block [ord::get_db_block]
    set drivers [dict create]
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        set enable_pin [$inst findITerm SE]
        if {$clock_pin eq "NULL" || $enable_pin eq "NULL"} continue
        if {[clock_port_of [$clock_pin getNet]] ne "clk_fabric"} continue
        foreach iterm [[$enable_pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] [$iterm getInst] }
        }
    }
    if {![dict size $drivers]} {
        error "eco: no scan enable buffer drives a clk_fabric flop"
    }

    set port_buffer [$block findInst scan_enable_port]
    set source [[$port_buffer findITerm Y] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] eco_fabric_enable]
    set net [odb::dbNet_create $block eco_fabric_enable_net]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    dict for {name driver} $drivers {
        set input [$driver findITerm A]
        $input disconnect
        $input connect $net
        set sum_x [expr {$sum_x + [[$driver getBBox] xMin]}]
        set sum_y [expr {$sum_y + [[$driver getBBox] yMin]}]
    }
    $buffer setLocation [expr {$sum_x / [dict size $drivers]}] [expr {$sum_y / [dict size $drivers]}]
    $buffer setPlacementStatus PLACED
    puts "ECO: [dict size $drivers] fabric enable buffers fed from eco_fabric_enable"
}
