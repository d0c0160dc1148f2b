# Top clock tree balanced to the partitions' registers, then setup and hold repair
source flow/settings.tcl
source flow/load.tcl
source flow/clocked.tcl
source flow/clocked_top.tcl
open_stage 7_detail_place
set_thread_count $stage_threads
set block [ord::get_db_block]
set dbu [$block getDefUnits]

clock_wires

# Sinks off the tree
# Left to itself, the builder puts clock gates, SRAMs and partitions on one
# macro tree, and the top's registers then spread from 225 to 1,292 ps at SS.
# Every gate, SRAM and partition clock pin is taken off here, each gated net
# gets its own tree, and the roots are balanced below by measurement.
set gate_pins {}
set sram_pins {}
set partition_pins {}
set partition_gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set iterm [$inst findITerm CLK]
        set sink ""
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[[[$load getInst] getMaster] getName] eq $partition_master} { set sink [$load getInst] }
        }
        if {$sink ne ""} {
            dict set partition_gates [$sink getName] $inst
        } else {
            lappend gate_pins [list $iterm [[$iterm getNet] getName]]
        }
    } elseif {$master eq $logram} {
        set iterm [$inst findITerm $log_clock_pin]
        lappend sram_pins [list $iterm [[$iterm getNet] getName]]
    } elseif {$master eq $partition_master} {
        set iterm [$inst findITerm clk]
        lappend partition_pins [list $iterm [[$iterm getNet] getName]]
    }
}
set tree_nets {clk}
set tree_clock [dict create clk clk]
foreach item $gate_pins {
    lassign $item iterm net
    set gated [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    lappend tree_nets $gated
    dict set tree_clock $gated [expr {[[$iterm getInst] getName] eq $adapt_gate ? "clk_adapt" : $net}]
}
foreach item [concat $gate_pins $sram_pins $partition_pins] { [lindex $item 0] disconnect }
dict for {part gate} $partition_gates { [$gate findITerm CLK] disconnect }

# trees
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 25 \
    -dont_use_dummy_load -repair_clock_nets

# Each tree's root buffer, found on the net that it was built from
set roots {}
foreach name $tree_nets {
    foreach load [[$block findNet $name] getITerms] {
        if {[$load isInputSignal]} { dict set roots $name $load }
    }
}

# One root buffer at the clock port drives the gates, the trees and the
# partition branches.
set source [$block findNet clk]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers end]] clkroot_buffer]
set root_net [odb::dbNet_create $block clkroot_net]
$root_net setSigType CLOCK
set port_box [[lindex [[lindex [$source getBTerms] 0] getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[$port_box yMin] - int($band_height / 2 * $dbu)}]
[dict get $roots clk] disconnect
[$root_buffer findITerm A] connect $source
[$root_buffer findITerm Y] connect $root_net
[dict get $roots clk] connect $root_net
$root_buffer setLocation $root_x $root_y
$root_buffer setPlacementStatus PLACED

# The divider's gate stands beside the port, and drives only a root buffer
# of its own, so that its delay does not depend on the branches.
set divider [$block findInst $adapt_gate]
$divider setLocation [expr {$root_x + 2 * int($macro_halo * $dbu)}] $root_y
$divider setPlacementStatus PLACED
set adapt_root_buffer [odb::dbInst_create $block [$root_buffer getMaster] clkroot_adapt_buffer]
set adapt_net [odb::dbNet_create $block clkroot_adapt_net]
$adapt_net setSigType CLOCK
set gated_net [[$divider findITerm GCLK] getNet]
[dict get $roots [$gated_net getName]] disconnect
[$adapt_root_buffer findITerm A] connect $gated_net
[$adapt_root_buffer findITerm Y] connect $adapt_net
[dict get $roots [$gated_net getName]] connect $adapt_net
$adapt_root_buffer setLocation [expr {$root_x + 4 * int($macro_halo * $dbu)}] $root_y
$adapt_root_buffer setPlacementStatus PLACED

# Other gates at the root of their own clock
foreach item $gate_pins {
    lassign $item iterm net
    if {$net eq "clk"} {
        $iterm connect $root_net
    } else {
        $iterm connect $adapt_net
    }
}

# Partition branches
# Each partition's clk pin gets a chain of branch buffers along the north
# band, the same number for near and far partitions, so that only the wire
# differs between them. The partition's own clk_adapt gate stands at the end
# of the chain beside the pins, so that both clocks share the chain and only
# the gate, the cell that matches it and the last few microns of wire are
# theirs alone.
set branch_stages 4
set branch_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set branch_y $root_y
set branches {}
foreach item $partition_pins {
    lassign $item iterm net
    set part [$iterm getInst]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set name [$part getName]
    set feed $root_net
    set first ""
    for {set stage 0} {$stage < $branch_stages} {incr stage} {
        set buffer [odb::dbInst_create $block $branch_master clkbranch_${name}_$stage]
        # A net named as its driver loses its parasitics in OpenSTA's SPEF
        # reader, which takes the net's nodes for the buffer's pins.
        set out [odb::dbNet_create $block clkbranch_${name}_${stage}_net]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $out
        set x [expr {$root_x + ($pin_x - $root_x) * $stage / ($branch_stages - 1)}]
        $buffer setLocation $x $branch_y
        $buffer setPlacementStatus PLACED
        if {$first eq ""} { set first [$buffer findITerm A] }
        set feed $out
    }
    # The clk pin takes the branch through two cells of its own, which stand
    # for the gate and the cell behind it on the clk_adapt side.
    set match_feed $feed
    foreach stage {0 1} {
        set match [odb::dbInst_create $block $branch_master clkmatch_${name}_clk$stage]
        set match_net [odb::dbNet_create $block clkmatch_${name}_clk${stage}_net]
        $match_net setSigType CLOCK
        [$match findITerm A] connect $match_feed
        [$match findITerm Y] connect $match_net
        $match setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $branch_y
        $match setPlacementStatus PLACED
        set match_feed $match_net
    }
    $iterm connect $match_feed
    dict set branches ${name}_clk [list $first $iterm clk $iterm]

    set gate [dict get $partition_gates $name]
    [$gate findITerm CLK] connect $feed
    set adapt_iterm [$part findITerm clk_adapt]
    set adapt_box [$adapt_iterm getBBox]
    set adapt_x [expr {([$adapt_box xMin] + [$adapt_box xMax]) / 2}]
    $gate setLocation $adapt_x $branch_y
    $gate setPlacementStatus PLACED
    set gated_net [[$gate findITerm GCLK] getNet]
    $gated_net setSigType CLOCK

    # The clk_adapt pin takes the gate through a cell of its own, and the
    # gate and the four cells are sized together in the balancing.
    set adapt_match [odb::dbInst_create $block $branch_master clkmatch_${name}_adapt]
    set adapt_match_net [odb::dbNet_create $block clkmatch_${name}_adapt_net]
    $adapt_match_net setSigType CLOCK
    $adapt_iterm disconnect
    [$adapt_match findITerm A] connect $gated_net
    [$adapt_match findITerm Y] connect $adapt_match_net
    $adapt_iterm connect $adapt_match_net
    $adapt_match setLocation $adapt_x $branch_y
    $adapt_match setPlacementStatus PLACED
    dict set branches ${name}_clk_adapt [list $first [$part findITerm clk_adapt] clk_adapt [$gate findITerm CLK]]
}
global_connect
detailed_placement

# Balancing
source flow/balance_top.tcl

match_clock_pins
balance_twice placement $out_dir/8_cts.steps
detailed_placement

# SRAM clock pins on the register tree
# Each pin gets a twin of the nearest leaf buffer of the ungated clk tree,
# driven from the same net, so that it sees the registers' insertion delay.
set roots_by_inst [dict create [[[dict get $roots clk] getInst] getName] clk]
foreach item $sram_pins {
    lassign $item iterm net
    set sram [$iterm getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e12
    foreach pin [register_clock_pins clk] {
        set register_iterm [sta::sta_to_db_pin $pin]
        if {[tree_of $register_iterm $roots_by_inst] ne "clk"} continue
        set leaf [[[$register_iterm getNet] getFirstOutput] getInst]
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set name [string map {. _} [$sram getName]]_[[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_$name]
    set out [odb::dbNet_create $block clknet_$name]
    $out setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $out
    $iterm connect $out
    $buffer setLocation [expr {$x - 2 * int($macro_halo * $dbu)}] $y
    $buffer setPlacementStatus PLACED
    puts "cts: $log_clock_pin of [$sram getName] from [$buffer getName], beside [$best getName]"
}
global_connect
detailed_placement

# Budgets and propagated clocks
estimate_parasitics -placement
read_clocked_sdc
report_top_clocks 8_cts_tree
report_stage 8_cts_tree

# repair
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_top_clocks 8_cts
report_stage 8_cts
save_stage 8_cts
