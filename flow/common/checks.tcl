# ============================================================================
# checks.tcl  Stage checks that stop the flow
# ============================================================================

set check_failures {}

proc check_failed {name detail} {
    global check_failures
    puts "CHECK FAIL $name: $detail"
    lappend check_failures $name
}

proc check_passed {name detail} {
    puts "CHECK PASS $name: $detail"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

proc check_constraints {file} {
    set clean [check_setup -verbose -unconstrained_endpoints -no_clock -loops \
                   -generated_clocks > $file]
    if {$clean} {
        check_passed constraints "every endpoint constrained, every register clocked"
    } else {
        check_failed constraints "see $file"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Each block instance (kit macro or hardened level) is placed and fixed,
# inside the core, on the manufacturing grid and the placement site grid,
# and overlaps no other.
proc check_macros {} {
    global site_width
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set site [dbu $site_width]
    set macros [block_instances]
    set faults 0

    if {[llength [macro_instances]] < [llength $::macro_masters]} {
        check_failed macros "a master of macro_masters has no instance"
        return
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            check_failed macros "$name is [$inst getPlacementStatus], not fixed"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            check_failed macros "$name lies outside the core"
            incr faults
        }
        lassign [$inst getLocation] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            check_failed macros "$name is off the manufacturing grid at ($x, $y)"
            incr faults
        }
        if {([$box xMin] - [$core xMin]) % $site} {
            check_failed macros "$name is off the site grid"
            incr faults
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[string compare [$first getName] [$second getName]] >= 0} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) &&
                min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
                check_failed macros "[$first getName] overlaps [$second getName]"
                incr faults
            }
        }
    }
    if {!$faults} {
        check_passed macros "[llength $macros] macros fixed, on grid, inside the core, apart"
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin is on a net of its kind, and each supply net reaches its
# pins through the grid. Before legalization the cells' rails do not meet
# the grid yet, so then only the grid itself is traced (grid_only 1).
proc check_supplies {{grid_only 0}} {
    set faults 0
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                if {$faults < 20} {
                    check_failed supplies "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
                }
                incr faults
                continue
            }
            if {[$net getSigType] ne $type} {
                check_failed supplies "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
                incr faults
            }
            dict set nets [$net getName] 1
        }
    }
    if {$faults} {
        check_failed supplies "$faults supply pins unconnected or on the wrong net"
        return
    }
    foreach net [dict keys $nets] {
        set options {}
        if {$grid_only} {
            lappend options -floorplanning
        }
        if {[catch {check_power_grid -net $net {*}$options} message]} {
            check_failed supplies "$net: $message"
            incr faults
        }
    }
    if {!$faults} {
        check_passed supplies "every supply pin on [join [dict keys $nets] { and }], grid connected"
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

proc check_legal_placement {file} {
    if {[catch {check_placement -verbose -report_file_name $file} message]} {
        check_failed placement $message
    } else {
        check_passed placement "every cell legal"
    }
}
