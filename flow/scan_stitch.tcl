# Scan stitch by location after global placement, each chain on one clock
source flow/settings.tcl
source flow/load.tcl
open_stage 4_global_place
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The clock that reaches a flop's CLK pin, traced back through buffers and
# clock gates to a port, or at the top to a clk_adapt gate.
proc clock_root {iterm} {
    global adapt_gates
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "scan stitch: [[$iterm getInst] getName] has no clock" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { error "scan stitch: clock net [$net getName] has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[info exists adapt_gates] && [string match $adapt_gates [$inst getName]]} { return clk_adapt }
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            error "scan stitch: clock of [[$iterm getInst] getName] passes through a $master"
        }
    }
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Spare flops
# A cluster's flops join the ungated clock of the registers nearest to it:
# the clock port, or at the top the clk_adapt gate that drives them.
proc clock_root_net {iterm} {
    global adapt_gates
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        if {[llength [$net getBTerms]]} { return $net }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[info exists adapt_gates] && [string match $adapt_gates [$inst getName]]} { return $net }
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
}

set registers {}
set spare_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match ${spare_prefix}* [$inst getName]]} {
        regexp "^(${spare_prefix}\\d+)_" [$inst getName] -> cluster
        dict lappend spare_flops $cluster $inst
    } else {
        lappend registers [concat [centre $inst] [list $inst]]
    }
}
set spare_neighbours 16
dict for {cluster list} $spare_flops {
    lassign [centre [lindex $list 0]] x y
    set nearest {}
    foreach item $registers {
        lassign $item rx ry inst
        lappend nearest [list [expr {hypot($rx - $x, $ry - $y)}] $inst]
    }
    set votes [dict create]
    foreach item [lrange [lsort -real -index 0 $nearest] 0 [expr {$spare_neighbours - 1}]] {
        set net [clock_root_net [[lindex $item 1] findITerm CLK]]
        if {$net ne ""} { dict incr votes $net }
    }
    if {[dict size $votes] == 0} { error "scan stitch: no clock near spare cluster $cluster" }
    set net [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    foreach inst $list { [$inst findITerm CLK] connect $net }
    puts "scan stitch: spare flops of $cluster on [$net getName] ([dict get $votes $net] of $spare_neighbours neighbours)"
}

# flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend flops [clock_root [$inst findITerm CLK]] $inst
}
set total 0
dict for {clock list} $flops { incr total [llength $list] }

# chains per clock, in proportion to its flops
set chains $chain_count($level)
set share [dict create]
set given 0
dict for {clock list} $flops {
    set count [expr {max(1, int(round(double($chains) * [llength $list] / $total)))}]
    dict set share $clock $count
    incr given $count
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $share] 0]
dict incr share $largest [expr {$chains - $given}]

# Each clock's flops are cut into vertical stripes of equal count. A chain
# runs down the west half of its stripe and back up the east half, so that
# both of its ends lie at the north edge near the scan ports.
set band [expr {8 * $row_height}]
set stripes {}
dict for {clock list} $flops {
    set count [dict get $share $clock]
    set placed {}
    foreach inst $list { lappend placed [concat [centre $inst] [list $inst]] }
    set placed [lsort -real -index 0 $placed]
    set size [expr {double([llength $placed]) / $count}]
    for {set s 0} {$s < $count} {incr s} {
        set stripe [lrange $placed [expr {int(round($s * $size))}] [expr {int(round(($s + 1) * $size)) - 1}]]
        set middle [lindex $stripe [expr {[llength $stripe] / 2}] 0]
        set west {}
        set east {}
        foreach item $stripe {
            lassign $item x y inst
            set row [expr {int(floor($y / $band))}]
            if {$x < $middle} {
                lappend west [list [expr {-$row}] [expr {($row % 2) ? -$x : $x}] $inst]
            } else {
                lappend east [list $row [expr {($row % 2) ? $x : -$x}] $inst]
            }
        }
        set order {}
        foreach half [list $west $east] {
            foreach item [lsort -real -index 0 [lsort -real -index 1 $half]] { lappend order [lindex $item 2] }
        }
        lappend stripes [list [lindex $stripe 0 0] $clock $order]
    }
}
set stripes [lsort -real -index 0 $stripes]

# Find or make the net on an output pin.
proc output_net {iterm} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# stitch
set report [open $out_dir/scan_chains.rpt w]
set index $chain_first($level)
foreach stripe $stripes {
    lassign $stripe x clock order
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan stitch: no scan ports for chain $index" }

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $net
    }
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { error "scan stitch: [$inst getName] is already on a chain" }
        $si connect $net
        set net [output_net [$inst findITerm QN]]
    }

    # The RTL ties scan_out low. The tie is dropped once nothing else uses it.
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        set tie ""
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} { set tie [$iterm getInst] } else { incr loads }
        }
        if {$loads == 0} {
            odb::dbNet_destroy $tied
            if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        } else {
            # The tie also holds SRAM pins low. It keeps the port's name
            # otherwise, and write_verilog then shorts it to the chain's end.
            $tied rename "scan_out_${index}_tie"
        }
    }
    $scan_out connect $net
    puts $report [format "chain %d clock %s flops %d first %s last %s" $index $clock [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr index
}
close $report
puts [read [open $out_dir/scan_chains.rpt]]

report_stage 5_scan_stitch
save_stage 5_scan_stitch
