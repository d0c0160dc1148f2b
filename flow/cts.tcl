# Clock tree, SRAM clock pins on the register tree, then setup and hold repair
source flow/settings.tcl
source flow/load.tcl
source flow/clocked.tcl
open_stage 7_detail_place
set_thread_count $stage_threads
clock_wires
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, which
# clocks them well before the registers and costs hold buffers. They are
# taken off now and hung on the register tree below.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $regfile} continue
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        lappend sram_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 25 \
    -dont_use_dummy_load -repair_clock_nets

# Registers left on trunk nets
# The builder can leave a register on a net that also feeds leaf buffers, so
# that it is clocked a whole leaf early (50 ps at SS). Each moves to the
# nearest leaf on that net.
proc leaf_buffer {iterm} {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"} { return 1 }
    }
    return 0
}

foreach clock {clk clk_adapt} {
    foreach pin [register_clock_pins $clock] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set leaves {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [leaf_buffer $load]} { lappend leaves [$load getInst] }
        }
        if {![llength $leaves]} continue
        lassign [[$iterm getInst] getLocation] x y
        set nearest [lindex [lsort -integer -index 0 [lmap leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf
        }]] 0 1]
        $iterm disconnect
        $iterm connect [[$nearest findITerm Y] getNet]
        puts "cts: [[$iterm getInst] getName] from [$net getName] to [$nearest getName]"
    }
}

# SRAM clock pins on the register tree
# Each pin (25 fF) gets a buffer of its own beside it, a twin of the nearest
# leaf buffer of its clock and driven from the same net, so that it sees the
# registers' insertion delay. Leaves behind a clock gate are passed over,
# since the SRAM would then take the gate's enable.
proc gated {inst} {
    while {[string match BUF* [[$inst getMaster] getName]]} {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
    }
    return 1
}

proc nearest_leaf {clock x y} {
    set best ""
    set best_distance 1e12
    foreach pin [register_clock_pins $clock] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [gated $inst]} continue
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

foreach item $sram_pins {
    lassign $item iterm clock
    set sram [$iterm getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaf [nearest_leaf $clock $x $y]
    set feed [[$leaf findITerm A] getNet]
    set name [string map {. _} [$sram getName]]_[[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$x + 2 * int($macro_halo * [$block getDefUnits])}] $y
    $buffer setPlacementStatus PLACED
    puts "cts: [[$iterm getMTerm] getName] of [$sram getName] from [$buffer getName], beside [$leaf getName]"
}
global_connect
detailed_placement

# Budgets and propagated clocks
estimate_parasitics -placement
read_clocked_sdc
report_clock_tree 8_cts_tree

# repair
# Setup first, worst at SS, then hold, worst at FF. Setup keeps the stage's
# margin for the router.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree 8_cts
report_stage 8_cts
save_stage 8_cts
