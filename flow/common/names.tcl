# ============================================================================
# names.tcl  Net names kept apart from instance names
# ============================================================================

# A SPEF reader takes a node NAME:N as pin N of an instance called NAME, so
# a net that carries an instance's name loses its parasitics. Such nets,
# the top's trunk nets among them, take a suffix.
proc separate_net_names {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename [$net getName]_net
            incr renamed
        }
    }
    puts "Nets renamed apart from instances: $renamed"
}
