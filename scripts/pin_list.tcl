# ============================================================================
# pin_list.tcl  Signal pins of a database by edge
# ============================================================================

# Run as: DESIGN_DB=build/hoorn_tag/final.odb PIN_LIST=hoorn_tag.pins.txt
#         openroad -no_splash -exit scripts/pin_list.tcl
# Supply pins (the M9 straps of the top) are not edge pins and are left out.

foreach name {DESIGN_DB PIN_LIST} {
    if {![info exists ::env($name)]} {
        puts "FAIL pin_list: $name is not set"
        exit 1
    }
}
set database $::env(DESIGN_DB)
set pin_list $::env(PIN_LIST)
file delete -force $pin_list
if {![file readable $database]} {
    puts "FAIL pin_list: no database $database"
    exit 1
}

read_db $database
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# Twice a centre in database units to um with three decimals. Integer
# arithmetic rounds a half-unit centre the same way on both revisions.
proc centre {twice} {
    global dbu
    set value [expr {($twice * 1000 + $dbu) / (2 * $dbu)}]
    set sign [expr {$value < 0 ? "-" : ""}]
    set value [expr {abs($value)}]
    return [format "%s%d.%03d" $sign [expr {$value / 1000}] [expr {$value % 1000}]]
}

proc edge_of {x0 y0 x1 y1} {
    global die
    set edges {}
    if {$x0 <= [$die xMin]} { lappend edges west }
    if {$y1 >= [$die yMax]} { lappend edges north }
    if {$y0 <= [$die yMin]} { lappend edges south }
    if {$x1 >= [$die xMax]} { lappend edges east }
    return $edges
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set entries {}
set faults {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]

    set layers {}
    set edges {}
    set shapes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            if {!$shapes} {
                lassign [list $x0 $y0 $x1 $y1] left bottom right top
            }
            set left   [expr {min($left, $x0)}]
            set bottom [expr {min($bottom, $y0)}]
            set right  [expr {max($right, $x1)}]
            set top    [expr {max($top, $y1)}]
            lappend layers [[$box getTechLayer] getName]
            lappend edges {*}[edge_of $x0 $y0 $x1 $y1]
            incr shapes
        }
    }
    set edges [lsort -unique $edges]

    if {!$shapes} {
        lappend faults "$name has no shape"
        continue
    }
    if {![llength $edges]} {
        lappend faults "$name lies inside the die"
        continue
    }
    if {[llength $edges] > 1} {
        lappend faults "$name has shapes on the [join $edges { and }] edges"
        continue
    }

    # Several shapes on one edge are listed at the centre of their bounding box
    set edge [lindex $edges 0]
    set x [expr {$left + $right}]
    set y [expr {$bottom + $top}]
    set along [expr {$edge in {west east} ? $y : $x}]
    lappend entries [list [lsearch {west north south east} $edge] $along $name $edge \
        [join [lsort -unique $layers] ,] [centre $x] [centre $y]]
}

if {[llength $faults]} {
    foreach fault $faults {
        puts "FAIL pin_list: $fault"
    }
    puts "FAIL pin_list: [llength $faults] pins of $database cannot be listed"
    exit 1
}
if {![llength $entries]} {
    puts "FAIL pin_list: $database has no signal pins"
    exit 1
}

# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------

# By edge, then along the edge from south or west, then by name
set entries [lsort -dictionary -index 2 $entries]
set entries [lsort -integer -index 1 $entries]
set entries [lsort -integer -index 0 $entries]

set partial $pin_list.partial
set channel [open $partial w]
puts $channel [format "design %s database %s die %s %s %s %s" [$block getName] $database \
    [centre [expr {2 * [$die xMin]}]] [centre [expr {2 * [$die yMin]}]] \
    [centre [expr {2 * [$die xMax]}]] [centre [expr {2 * [$die yMax]}]]]
foreach entry $entries {
    lassign $entry order along name edge layer x y
    puts $channel [format "%-24s %-5s %-5s %10s %10s" $name $edge $layer $x $y]
}
close $channel
file rename -force $partial $pin_list

set counts {}
foreach entry $entries { dict incr counts [lindex $entry 3] }
puts "pin_list: [llength $entries] pins of [$block getName] written to $pin_list ([join [lmap {edge count} $counts {list $edge $count}] {, }])"
