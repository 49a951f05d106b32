# ============================================================================
# grid.tcl  Narrow ECO 2: M5 straps over the miss-list macros
# ============================================================================

# A register-file macro takes its supply from the M4 stripes of its own
# pins, which the top's M5 straps cross at the 5.4 um pitch of the spine
# grid (flow/hoorn_tag/pdn.tcl). On the narrow die that pitch leaves one
# VDD strap over each macro's pins, where the wide die has two: the next
# VDD strap east stands 4 nm past the pins' end (x = 132.084 um against
# 132.080 um), and the narrow revision's static drop on VDD is worst at a
# macro. The ECO adds one VSS and one VDD strap over each stack of abutting
# macros, half a pitch east of the pair over the macros' middle, with a via
# to every M4 pin stripe of its net that it crosses and to every M6 strap of
# its net over the stack. Each new strap runs the stack's height and no
# further, so it meets no standard-cell row. Signal nets with an M5 wire or
# an M5 via enclosure within a spacing of a new strap lose their wires and
# are routed again with the ECO's nets.

set eco_grid_half_pitch 2.7
set eco_grid_spacing    0.1

# A box of a macro's master, placed with the instance
proc placed_box {inst box} {
    set bbox   [$inst getBBox]
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    switch [$inst getOrient] {
        R0   { set box [list $x0 $y0 $x1 $y1] }
        MX   { set box [list $x0 [expr {$h - $y1}] $x1 [expr {$h - $y0}]] }
        MY   { set box [list [expr {$w - $x1}] $y0 [expr {$w - $x0}] $y1] }
        R180 { set box [list [expr {$w - $x1}] [expr {$h - $y1}] [expr {$w - $x0}] [expr {$h - $y0}]] }
        default { error "grid: [$inst getName] has orientation [$inst getOrient]" }
    }
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 + [$bbox xMin]}] [expr {$y0 + [$bbox yMin]}] \
                 [expr {$x1 + [$bbox xMin]}] [expr {$y1 + [$bbox yMin]}]]
}

# The straps and their vias, added to the database; returns the new strap
# rectangles as {net x0 y0 x1 y1} in database units
proc eco_grid_straps {block} {
    global memory_master eco_grid_half_pitch
    set dbu   [$block getDbUnitsPerMicron]
    set half  [expr {round($eco_grid_half_pitch * $dbu)}]
    set via45 [$block findVia VIA45_1_2_58_58]
    set via56 [$block findVia via5_6_120_288_1_2_58_322]
    if {$via45 eq "NULL" || $via56 eq "NULL"} {
        error "grid: the spine grid's M4-M5 or M5-M6 via is not in the database"
    }

    # Macros by column, with the x span of their M4 supply pins and the
    # y span of each stack of abutting macros
    set columns {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $memory_master} continue
        dict lappend columns [[$inst getBBox] xMin] $inst
    }
    # A column of abutting macros is one stack
    set stacks {}
    dict for {column insts} $columns {
        set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $insts]
        set stack {}
        foreach inst $insts {
            if {[llength $stack] && [[[lindex $stack end] getBBox] yMax] < [[$inst getBBox] yMin]} {
                lappend stacks $stack
                set stack {}
            }
            lappend stack $inst
        }
        lappend stacks $stack
    }
    set straps {}
    foreach insts $stacks {
        set pins {VDD {} VSS {}}
        set pin_x0 {}
        set pin_x1 {}
        set col_y0 {}
        set col_y1 {}
        foreach inst $insts {
            set box [$inst getBBox]
            set col_y0 [expr {$col_y0 eq "" ? [$box yMin] : min($col_y0, [$box yMin])}]
            set col_y1 [expr {$col_y1 eq "" ? [$box yMax] : max($col_y1, [$box yMax])}]
            foreach mterm [[$inst getMaster] getMTerms] {
                set name [$mterm getName]
                if {$name ni {VDD VSS}} continue
                foreach mpin [$mterm getMPins] {
                    foreach geometry [$mpin getGeometry] {
                        if {[[$geometry getTechLayer] getName] ne "M4"} continue
                        lassign [placed_box $inst $geometry] x0 y0 x1 y1
                        dict lappend pins $name [list $x0 $y0 $x1 $y1]
                        set pin_x0 [expr {$pin_x0 eq "" ? $x0 : max($pin_x0, $x0)}]
                        set pin_x1 [expr {$pin_x1 eq "" ? $x1 : min($pin_x1, $x1)}]
                    }
                }
            }
        }

        foreach net_name {VDD VSS} {
            set net [$block findNet $net_name]
            set m5 {}
            set m6 {}
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia]} continue
                    set layer [[$wire getTechLayer] getName]
                    if {[$wire yMax] < $col_y0 || [$wire yMin] > $col_y1} continue
                    if {$layer eq "M5"} { lappend m5 [list [$wire xMin] [$wire xMax]] }
                    if {$layer eq "M6"} { lappend m6 [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] }
                }
            }
            # Half a pitch east of each strap of the net that crosses the
            # pins, where the new strap lies wholly over the pins
            set new {}
            foreach strap $m5 {
                lassign $strap x0 x1
                if {$x1 < $pin_x0 || $x0 > $pin_x1} continue
                set nx0 [expr {$x0 + $half}]
                set nx1 [expr {$x1 + $half}]
                if {$nx0 < $pin_x0 || $nx1 > $pin_x1} continue
                set taken 0
                foreach other $m5 {
                    if {[lindex $other 0] == $nx0} { set taken 1 }
                }
                if {!$taken} { lappend new [list $nx0 $nx1] }
            }
            if {![llength $new]} continue
            set swire [odb::dbSWire_create $net ROUTED]
            foreach strap $new {
                lassign $strap nx0 nx1
                set cx [expr {($nx0 + $nx1) / 2}]
                odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M5] $nx0 $col_y0 $nx1 $col_y1 STRIPE
                set cuts4 0
                foreach pin [dict get $pins $net_name] {
                    lassign $pin px0 py0 px1 py1
                    if {$px0 > $nx0 || $px1 < $nx1} continue
                    odb::dbSBox_create $swire $via45 $cx [expr {($py0 + $py1) / 2}] STRIPE
                    incr cuts4
                }
                set cuts5 0
                foreach m6_strap $m6 {
                    lassign $m6_strap sx0 sy0 sx1 sy1
                    if {$sx0 > $nx0 || $sx1 < $nx1 || $sy0 < $col_y0 || $sy1 > $col_y1} continue
                    odb::dbSBox_create $swire $via56 $cx [expr {($sy0 + $sy1) / 2}] STRIPE
                    incr cuts5
                }
                lappend straps [list $net_name $nx0 $col_y0 $nx1 $col_y1]
                puts [format "grid: %s M5 strap at x = %.3f to %.3f um, y = %.3f to %.3f um, %d M4 vias, %d M6 vias" \
                          $net_name [expr {$nx0 / double($dbu)}] [expr {$nx1 / double($dbu)}] \
                          [expr {$col_y0 / double($dbu)}] [expr {$col_y1 / double($dbu)}] $cuts4 $cuts5]
            }
        }
    }
    return $straps
}

# Signal nets with an M5 wire, or a via with an M5 enclosure, within the
# spacing of a rectangle of the list
proc eco_grid_crossing_nets {block straps} {
    global eco_grid_spacing
    set space [expr {round($eco_grid_spacing * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach strap $straps {
        lassign $strap - x0 y0 x1 y1
        lappend boxes [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
    }
    set crossing {}
    set path  [odb::new_dbWirePath]
    set shape [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set paths [odb::new_dbWirePathItr]
        $paths begin $wire
        set hit 0
        while {!$hit && [$paths getNextPath $path]} {
            while {!$hit && [$paths getNextShape $shape]} {
                set s [odb::dbWirePathShape_shape_get $shape]
                if {[$s isVia]} {
                    set via [$s getTechVia]
                    if {$via eq "NULL"} { set via [$s getVia] }
                    set on_m5 [expr {"M5" in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]}]
                } else {
                    set on_m5 [expr {[[$s getTechLayer] getName] eq "M5"}]
                }
                if {!$on_m5} continue
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    if {[$s xMax] >= $x0 && [$s xMin] <= $x1 && [$s yMax] >= $y0 && [$s yMin] <= $y1} {
                        set hit 1
                        break
                    }
                }
            }
        }
        odb::delete_dbWirePathItr $paths
        if {$hit} { lappend crossing $net }
    }
    return $crossing
}
