# ============================================================================
# slvt_share.tcl  Threshold flavour mix of placed standard cells
# ============================================================================

# Run as: DESIGN_DB=build/tag_bank/place.odb openroad -exit scripts/slvt_share.tcl
# A .def is read with the kit's LEFs. Taps, fillers and decaps carry no
# logic and are left out of the count, as are macros and partitions.

set database $::env(DESIGN_DB)
set limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 25.0}]
set ::env(BUILD) [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
source flow/common/platform.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {![file exists $database]} {
    puts "FAIL slvt_share  $database does not exist"
    exit 1
}

if {[file extension $database] eq ".def"} {
    read_lef $tech_lef
    foreach vt {RVT LVT SLVT} { read_lef [cell_lef $vt] }
    read_lef $platform_dir/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------------

set counts    [dict create R 0 L 0 SL 0 SRAM 0]
set physical  0
set unplaced  0
set unknown   {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        continue
    }
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
            || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr physical
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    if {[regexp {_ASAP7_75t_(SRAM|SL|L|R)$} $name -> flavour]} {
        dict incr counts $flavour
    } else {
        lappend unknown $name
    }
}

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + [dict get $counts SRAM]}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "design          %s (%s)" [$block getName] $database]
foreach {flavour label} {R RVT L LVT SL SLVT SRAM SRAM} {
    set count [dict get $counts $flavour]
    set share [expr {$total > 0 ? 100.0 * $count / $total : 0.0}]
    puts [format "%-15s %7d  %6.2f %%" $label $count $share]
}
puts [format "%-15s %7d" counted $total]
puts [format "%-15s %7d  taps, fillers and decaps, not counted" physical $physical]
if {$unplaced > 0} {
    puts [format "%-15s %7d  not placed, not counted" unplaced $unplaced]
}

if {[llength $unknown] > 0} {
    puts "FAIL slvt_share  [llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
    exit 1
}
if {$total == 0} {
    puts "FAIL slvt_share  no placed standard cell"
    exit 1
}

set slvt_pct [expr {100.0 * [dict get $counts SL] / $total}]
if {$slvt_pct > $limit_pct} {
    puts [format "FAIL slvt_share  %.2f %% SLVT, limit %.0f %%" $slvt_pct $limit_pct]
    exit 1
}
puts [format "PASS slvt_share  %.2f %% SLVT, limit %.0f %%" $slvt_pct $limit_pct]
