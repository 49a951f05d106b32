# ============================================================================
# scan_shift_netlist.tcl  Netlist and partition chain map for shift simulation
# ============================================================================

# Run as: SCAN_DB=build/tag_bank/scan.odb NETLIST=... CHAIN_MAP=...
#         openroad -exit scripts/scan_shift_netlist.tcl

set database $::env(SCAN_DB)
if {![file exists $database]} {
    puts "FAIL scan_shift  $database does not exist"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# Before stitching, each scan tie cell drives a net of its own name, which
# Verilog does not allow in one scope. Such nets are renamed in this session.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}

write_verilog $::env(NETLIST)

# ----------------------------------------------------------------------------
# Partition chains
# ----------------------------------------------------------------------------

# Each scan input of a hardened block is traced back through buffers to a
# scan port of this level. A line reads: port index, instance, master,
# chain of the block. A pin that traces elsewhere gets port index -1.
set channel [open $::env(CHAIN_MAP) w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain]} continue
        set net [$iterm getNet]
        set port -1
        set hops 0
        while {$net ne "NULL" && [incr hops] < 64} {
            set found ""
            foreach bterm [$net getBTerms] {
                regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> found
            }
            if {$found ne ""} {
                set port $found
                break
            }
            set next "NULL"
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set cell [[$driver getInst] getMaster]
                if {[string match BUF* [$cell getName]]} {
                    set next [[[$driver getInst] findITerm A] getNet]
                }
            }
            set net $next
        }
        puts $channel "$port [$inst getName] [$master getName] $chain"
    }
}
close $channel
