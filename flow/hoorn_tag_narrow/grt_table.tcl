# ============================================================================
# grt_table.tcl  Narrow top judged on its global routing
# ============================================================================

source flow/common/openroad.tcl
source flow/common/corners.tcl
source flow/$level/clock.tcl
source flow/hoorn_tag_narrow/regions.tcl

load_corner_stage grt $clock_corners 1
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set slow  [lindex $clock_corners 0]
set fast  [lindex $clock_corners 1]

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# The stage keeps only the guides, so the route is made again here with the
# stage's own settings, and timing and slew are read on it. The router
# writes its congestion report only when something overflows.
close [open $report_dir/grt_table_congestion.rpt w]
route_globally $report_dir/grt_table_congestion.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Detours
# ----------------------------------------------------------------------------

proc guide_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + max([$box dx], [$box dy])}]
    }
    return $length
}

set guided 0
set detours_long 0
set detours_span 0
set detour_list {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set length [guide_length $net]
    if {$length == 0} continue
    incr guided
    set box  [$net getTermBBox]
    set span [expr {[$box dx] + [$box dy]}]
    if {$length > 2 * $span && $length > 150 * $dbu} {
        incr detours_long
        lappend detour_list [list [$net getName] [expr {double($span) / $dbu}] [expr {double($length) / $dbu}]]
    }
    if {$length > 2 * $span && $span > 20 * $dbu} {
        incr detours_span
    }
}
if {!$guided} {
    error "grt_table: no net has global-route guides"
}

# ----------------------------------------------------------------------------
# Overflow
# ----------------------------------------------------------------------------

set channel [open $report_dir/grt_table_congestion.rpt]
set congestion [read $channel]
close $channel
set overflow 0
foreach {- amount} [regexp -all -inline {overflow:(\d+)} $congestion] {
    incr overflow $amount
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# Nets over 290 ps are listed, 30 ps inside the library's 320 ps limit, by
# lowering the limit in this session only
set_max_transition 290 [current_design]
report_check_types -max_slew -violators -scenes $slow > $report_dir/grt_table_slew.txt
set channel [open $report_dir/grt_table_slew.txt]
set slew_lines [split [read $channel] \n]
close $channel
set slow_nets {}
set worst_slew 0.0
foreach line $slew_lines {
    if {[regexp {^(\S+)\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line - pin limit slew slack]} {
        set object [get_pins -quiet $pin]
        if {$object eq ""} { set object [get_ports $pin] }
        set net [get_full_name [get_nets -of_objects $object]]
        if {![dict exists $slow_nets $net] || [dict get $slow_nets $net] < $slew} {
            dict set slow_nets $net $slew
        }
        set worst_slew [expr {max($worst_slew, $slew)}]
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

lassign [region_report] region_lines
set file $report_dir/grt_table.txt
set channel [open $file w]
puts $channel [format "%-52s %s" "Global-routing overflow" $overflow]
puts $channel [format "%-52s %d" "Nets with guides over 2x pins and 150 um" $detours_long]
puts $channel [format "%-52s %d" "Nets over 20 um with guides over 2x pins" $detours_span]
puts $channel [format "%-52s %s ps" "WNS at $slow on global-route parasitics" [worst_slack_at $slow max]]
puts $channel [format "%-52s %s ps" "TNS at $slow on global-route parasitics" [negative_slack_at $slow max]]
puts $channel [format "%-52s %s ps" "Worst hold slack at $slow" [worst_slack_at $slow min]]
puts $channel [format "%-52s %s ps" "Worst hold slack at $fast" [worst_slack_at $fast min]]
puts $channel [format "%-52s %d" "Nets over 290 ps slew at $slow" [dict size $slow_nets]]
puts $channel [format "%-52s %.1f ps" "Worst slew at $slow" [expr {$worst_slew}]]
puts $channel ""
foreach line $region_lines { puts $channel $line }
puts $channel ""
puts $channel [format "%-40s %10s" "Net over 290 ps" "Slew (ps)"]
foreach {net slew} [lsort -stride 2 -index 1 -real -decreasing $slow_nets] {
    puts $channel [format "%-40s %10.1f" $net $slew]
}
puts $channel ""
puts $channel [format "%-40s %12s %12s" "Detoured net" "Pins (um)" "Guides (um)"]
foreach entry [lrange [lsort -real -decreasing -index 2 $detour_list] 0 29] {
    puts $channel [format "%-40s %12.1f %12.1f" {*}$entry]
}
close $channel
set channel [open $file]
puts [read $channel]
close $channel
