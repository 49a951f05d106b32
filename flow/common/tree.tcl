# ============================================================================
# tree.tcl  Register clock tree with macro pins on its leaves
# ============================================================================

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the register files a tree of their own, whose
# arrival differs from the flops'. Their clock pins leave the net here and
# are driven from the register tree once it is built.
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins $iterm
    }
}
foreach iterm $macro_clock_pins {
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Clock gates on the tree's own cell
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
if {$gate_master eq "NULL"} {
    error "cts: clock gate cell $clock_gate_cell is not loaded"
}
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "Clock gates on $clock_gate_cell: $gates"

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# Each macro gets a buffer of its own beside the nearest leaf buffer that
# no clock gate feeds, on that buffer's input, so that it is clocked with
# the leaf's flops without loading them.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc ungated {inst} {
    while {$inst ne ""} {
        if {[string match ICG* [[$inst getMaster] getName]]} { return 0 }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set inst [driver_of [$input getNet]]
    }
    return 1
}

set leaves {}
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkbuf* [$driver getName]]} continue
    set flops 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops && [ungated $driver]} {
        lappend leaves $driver
    }
}
if {![llength $leaves]} {
    error "cts: no ungated leaf buffer found for the macro clock pins"
}

set macro_pins {}
foreach iterm $macro_clock_pins {
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
dict for {macro pins} $macro_pins {
    set box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set name clkbuf_macro_[regsub -all {\W} $macro _]
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    lassign [$best getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "Macro clock of %s on %s, beside %s at %.1f um" $macro $name [$best getName] [um $best_distance]]
}

# ----------------------------------------------------------------------------
# Clock pin buffer
# ----------------------------------------------------------------------------

# Extracted, the tree alone reaches the flops 166 to 192 ps after the pin at
# SS, short of the 200 ps that the top balances against. One buffer right
# inside the pin moves every flop a stage later and gives the top one fixed
# load on the partition's clock pin.
if {[info exists clock_pin_buffer] && $clock_pin_buffer ne ""} {
    set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set pin_net [[[$block findBTerm $clock_port] getNet] getName]
    insert_buffer -net [get_nets $pin_net] -buffer_cell $clock_pin_buffer \
        -location [list [um $pin_x] [um $pin_y]] -buffer_name clock_pin_buffer -net_name clk_core_pin
    # insert_buffer numbers the names it is given, so the buffer is found
    # as the pin net's one load and takes its plain name back
    set loads [[[$block findBTerm $clock_port] getNet] getITerms]
    if {[llength $loads] != 1} {
        error "cts: the clock pin drives [llength $loads] pins after the buffer went in"
    }
    set inserted [[lindex $loads 0] getInst]
    $inserted rename clock_pin_buffer
    [[$inserted findITerm Y] getNet] rename clk_core_pin
    puts [format "Clock pin buffer %s at %.1f %.1f um" $clock_pin_buffer [um $pin_x] [um $pin_y]]
}
