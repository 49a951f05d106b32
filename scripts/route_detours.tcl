# ============================================================================
# route_detours.tcl  Global-route guide length against each net's pin box
# ============================================================================
#
# Reads DESIGN_DB (a database with global-route guides, such as grt.odb)
# and prints, for the signal nets whose pins span more than MIN_SPAN um,
# how many have guides more than RATIO times the half perimeter of their
# pins, the length that this adds, and the worst such nets. NETS may name
# nets to print in any case. An analysis aid: it judges nothing.
#
#   DESIGN_DB=build/hoorn_tag_narrow/grt.odb openroad -no_splash -exit scripts/route_detours.tcl

set database $::env(DESIGN_DB)
set min_span [expr {[info exists ::env(MIN_SPAN)] ? $::env(MIN_SPAN) : 20.0}]
set ratio    [expr {[info exists ::env(RATIO)] ? $::env(RATIO) : 2.0}]
set named    [expr {[info exists ::env(NETS)] ? $::env(NETS) : {}}]

read_db $database
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Each guide is one run of global-routing cells on one layer; its long
# side is the wire length that it stands for
proc guide_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + max([$box dx], [$box dy])}]
    }
    return $length
}

proc half_perimeter {net} {
    set box [$net getTermBBox]
    return [expr {[$box dx] + [$box dy]}]
}

set nets 0
set guided 0
set total 0
set detoured {}
set excess 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    incr nets
    set length [guide_length $net]
    if {$length > 0} { incr guided }
    set total [expr {$total + $length}]
    set span [half_perimeter $net]
    if {$span > $min_span * $dbu && $length > $ratio * $span} {
        lappend detoured [list [$net getName] [expr {$span / double($dbu)}] [expr {$length / double($dbu)}]]
        set excess [expr {$excess + $length - $span}]
    }
}
if {!$guided} {
    puts "FAIL route_detours: $database has no global-route guides"
    exit 1
}
puts [format "route_detours: %s, %d signal nets, %d with guides, %.0f um of guides" \
          $database $nets $guided [expr {$total / double($dbu)}]]
puts [format "route_detours: %d nets over %.0f um with guides over %.1f times their pins' half perimeter, %.0f um beyond it" \
          [llength $detoured] $min_span $ratio [expr {$excess / double($dbu)}]]
puts [format "%-40s %12s %12s" Net "Pins (um)" "Guides (um)"]
foreach entry [lrange [lsort -real -decreasing -index 2 $detoured] 0 9] {
    puts [format "%-40s %12.1f %12.1f" {*}$entry]
}
foreach name $named {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "FAIL route_detours: no net $name"
        exit 1
    }
    puts [format "%-40s %12.1f %12.1f" $name [expr {[half_perimeter $net] / double($dbu)}] \
              [expr {[guide_length $net] / double($dbu)}]]
}
