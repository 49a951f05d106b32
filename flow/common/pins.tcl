# ============================================================================
# pins.tcl  Pin placement from a committed pin table
# ============================================================================

# A table line is: pin side layer position [pitch]
# The position is in um along the side, from its south end (east and west)
# or its west end (north and south). It may also be written ANCHOR+OFFSET or
# ANCHOR-OFFSET, where the level's floorplan gives each anchor's coordinate
# in the dict pin_anchors. A bus written NAME[MSB:LSB] places its highest bit
# at the position and steps by the pitch, which may be negative.
# Each entry is {pin side layer anchor offset}, with an empty anchor for a
# plain coordinate.
proc read_pin_table {file} {
    set entries {}
    set channel [open $file r]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line eq ""} continue
        if {[llength $line] ni {4 5}} {
            error "$file:$number: expected pin, side, layer, position and an optional pitch"
        }
        lassign $line pin side layer position pitch
        if {$side ni {north south east west}} {
            error "$file:$number: unknown side $side"
        }
        if {[string is double -strict $position]} {
            set anchor ""
            set base $position
        } elseif {[regexp {^([A-Za-z_]\w*)(?:([+-])(\d+(?:\.\d*)?))?$} $position -> anchor sign amount]} {
            set base [expr {$amount eq "" ? 0.0 : "$sign$amount" + 0.0}]
        } else {
            error "$file:$number: position $position is neither a number nor ANCHOR+OFFSET"
        }
        if {[regexp {^(.+)\[(\d+):(\d+)\]$} $pin -> bus high low]} {
            if {$pitch eq ""} {
                error "$file:$number: bus $pin needs a pitch"
            }
            set step [expr {$high >= $low ? -1 : 1}]
            set offset 0
            for {set bit $high} {1} {incr bit $step} {
                lappend entries [list "$bus\[$bit\]" $side $layer $anchor [expr {$base + $offset * $pitch}]]
                incr offset
                if {$bit == $low} break
            }
        } else {
            lappend entries [list $pin $side $layer $anchor $base]
        }
    }
    close $channel
    return $entries
}

# Place every port of the design from the table, on the die edge and on the
# tracks of its layer. A port missing from the table, a table pin that is no
# port, or a pin off its edge stops the stage.
proc place_pins_from_table {file {anchors {}}} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set entries [read_pin_table $file]

    set ports {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        dict set ports [$bterm getName] 1
    }

    set placed {}
    set faults {}
    foreach entry $entries {
        lassign $entry pin side layer_name anchor position
        if {$anchor ne ""} {
            if {![dict exists $anchors $anchor]} {
                lappend faults "$pin is placed from $anchor, which the floorplan does not give"
                continue
            }
            set position [expr {[dict get $anchors $anchor] + $position}]
        }
        if {![dict exists $ports $pin]} {
            lappend faults "$pin is in the table but is no port"
            continue
        }
        if {[dict exists $placed $pin]} {
            lappend faults "$pin is listed twice"
            continue
        }
        set layer [$tech findLayer $layer_name]
        set width [um [$layer getWidth]]
        set depth [expr {4 * $width}]
        lassign [track_grid $layer_name] pitch origin
        set along [snap $position $pitch $origin]
        set inset [expr {$depth / 2}]
        switch $side {
            east  { set location [list [expr {[um [$die xMax]] - $inset}] $along] }
            west  { set location [list [expr {[um [$die xMin]] + $inset}] $along] }
            north { set location [list $along [expr {[um [$die yMax]] - $inset}]] }
            south { set location [list $along [expr {[um [$die yMin]] + $inset}]] }
        }
        if {$side in {east west}} {
            set size [list $depth $width]
        } else {
            set size [list $width $depth]
        }
        if {$side in {east west}} {
            set low [um [$die yMin]]
            set high [um [$die yMax]]
        } else {
            set low [um [$die xMin]]
            set high [um [$die xMax]]
        }
        if {$along < $low + $depth || $along > $high - $depth} {
            lappend faults "$pin at $along um lies off the $side edge ($low to $high um)"
            continue
        }
        place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size \
            -force_to_die_boundary -placed_status
        dict set placed $pin "$side $layer_name $along"
    }

    foreach pin [dict keys $ports] {
        if {![dict exists $placed $pin]} {
            lappend faults "$pin is not in the table"
        }
    }
    if {[llength $faults]} {
        foreach fault $faults {
            puts "Pin table: $fault"
        }
        error "pin table $file: [llength $faults] faults"
    }
    return $placed
}

proc report_pins {placed file} {
    set channel [open $file w]
    puts $channel [format "%-24s %-6s %-6s %10s" Pin Side Layer Position]
    foreach pin [lsort -dictionary [dict keys $placed]] {
        lassign [dict get $placed $pin] side layer along
        puts $channel [format "%-24s %-6s %-6s %10.3f" $pin $side $layer $along]
    }
    close $channel
}
