# Placed design against the floorplan and scan targets (openroad -exit scripts/check_floorplan.tcl, LEVEL set)
source flow/settings.tcl
set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "$out_dir/7_detail_place.odb"}]
set start [expr {[info exists ::env(START)] ? $::env(START) : "$out_dir/3_scan_swap.odb"}]
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "check_floorplan: FAIL $message"
}

proc note {message} {
    puts "check_floorplan: $message"
}

proc open_block {file} {
    if {![file readable $file]} {
        puts "check_floorplan: FAIL cannot read $file"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return [[$db getChip] getBlock]
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Spare cells are left out, since the outline was sized without them.
proc area_of {block {physical 1}} {
    global spare_prefix
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        if {[string match ${spare_prefix}* [$inst getName]]} continue
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight])}]
        if {[$master isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}] }
    }
    set core [$block getCoreArea]
    return [list $cells $macros [expr {[$core dx] * double([$core dy])}]]
}

# utilization at start
set block [open_block $start]
set dbu [$block getDefUnits]
lassign [area_of $block] cells macros core_area
if {$level eq "partition"} {
    set utilization [expr {($cells + $macros) / $core_area}]
    note [format "start utilization %.1f%% (at most %.1f%%)" [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
    if {$utilization > $start_utilization} {
        fail [format "start utilization %.1f%%, over %.1f%%" [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
    }
}

if {![file readable $placed]} {
    puts "check_floorplan: FAIL cannot read $placed"
    exit 1
}
read_db $placed
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [area_of $block] cells macros core_area
note [format "placed utilization %.1f%%" [expr {100 * ($cells + $macros) / $core_area}]]

# outline fixed at RTL freeze
proc check_size {what dx dy width height} {
    set actual_width [microns $dx]
    set actual_height [microns $dy]
    note [format "%s %.3f x %.3f um" $what $actual_width $actual_height]
    if {abs($actual_width - $width) > 0.0005 || abs($actual_height - $height) > 0.0005} {
        fail [format "%s is %.3f x %.3f um, not the fixed %.3f x %.3f um" $what $actual_width $actual_height $width $height]
    }
}
check_size die [$die dx] [$die dy] {*}$fixed_die($level)
if {$level eq "top"} {
    set partitions 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "iqse_partition"} continue
        set box [$inst getBBox]
        check_size [$inst getName] [$box getDX] [$box getDY] {*}$fixed_die(partition)
        incr partitions
    }
    if {$partitions != 4} { fail "$partitions partitions, not 4" }
}

# macros
set halo [expr {round($macro_halo * $dbu)}]
set macro_list {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_list $inst }
}

# Signal pins of a macro as placed: the edge they all lie on, or "mixed".
proc pin_edge {inst} {
    set box [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} { set edge west } elseif {[$pin xMax] == [$box xMax]} { set edge east } \
        elseif {[$pin yMin] == [$box yMin]} { set edge south } elseif {[$pin yMax] == [$box yMax]} { set edge north } \
        else { set edge inside }
        dict set edges $edge 1
    }
    return [expr {[dict size $edges] == 1 ? [dict keys $edges] : "mixed"}]
}

if {$level eq "partition"} {
    set regfiles {}
    foreach inst $macro_list {
        if {[[$inst getMaster] getName] eq $regfile} { lappend regfiles $inst }
    }
    if {[llength $regfiles] != 2} { fail "[llength $regfiles] window SRAMs, not 2" }
    foreach inst $regfiles {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getOrient] ne "MY"} { fail "$name is [$inst getOrient], not MY" }
        if {[$box xMin] != [$core xMin]} { fail "$name is not flush with the west edge of the core" }
        if {[pin_edge $inst] ne "east"} { fail "$name has its pins on the [pin_edge $inst] side, not facing the logic" }
    }
    set by_name [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $regfiles]
    if {[llength $by_name] == 2 && [[[lindex $by_name 0] getBBox] yMin] <= [[[lindex $by_name 1] getBBox] yMin]} {
        fail "window SRAM of X is not north of that of Y"
    }
} else {
    set west_x -1
    foreach p {0 1 2 3} {
        set inst [$block findInst u_part$p]
        if {$inst eq "NULL"} { fail "no u_part$p"; continue }
        if {[$inst getOrient] ne "R0"} { fail "u_part$p is [$inst getOrient], not R0" }
        if {[[$inst getBBox] xMin] <= $west_x} { fail "u_part$p is not east of u_part[expr {$p - 1}]" }
        set west_x [[$inst getBBox] xMin]
        set part_box($p) [$inst getBBox]
    }
    foreach inst $macro_list {
        if {[[$inst getMaster] getName] ne $logram} continue
        set box [$inst getBBox]
        set edge [pin_edge $inst]
        if {[$box xMin] == [$part_box(1) xMax]} {
            if {$edge ne "east"} { fail "[$inst getName] on the column's west side has pins facing $edge" }
        } elseif {[$box xMax] == [$part_box(2) xMin]} {
            if {$edge ne "west"} { fail "[$inst getName] on the column's east side has pins facing $edge" }
        } else {
            fail "[$inst getName] is not flush with a side of the centre column"
        }
    }
}

# keep-outs: no row and no cell within a macro's halo
foreach inst $macro_list {
    set box [$inst getBBox]
    set keep [odb::Rect]
    $keep init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $keep]} {
            fail "row [$row getName] runs into the keep-out of [$inst getName]"
            break
        }
    }
}
set intruders 0
foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    foreach inst $macro_list {
        if {[overlaps [$cell getBBox] [$inst getBBox]]} {
            if {[incr intruders] <= 3} { fail "[$cell getName] overlaps [$inst getName]" }
        }
    }
}

# Room for hold buffers: the band at each SRAM's pin edge stays below its density.
foreach inst $macro_list {
    if {[[$inst getMaster] getName] ni [list $regfile $logram]} continue
    set box [$inst getBBox]
    set width [expr {round($hold_band_width * $dbu)}]
    set band [odb::Rect]
    if {[pin_edge $inst] eq "east"} {
        $band init [expr {[$box xMax] + $halo}] [$box yMin] [expr {[$box xMax] + $halo + $width}] [$box yMax]
    } else {
        $band init [expr {[$box xMin] - $halo - $width}] [$box yMin] [expr {[$box xMin] - $halo}] [$box yMax]
    }
    set used 0.0
    foreach cell [$block getInsts] {
        set cell_box [$cell getBBox]
        if {[[$cell getMaster] isBlock] || ![overlaps $cell_box $band]} continue
        set dx [expr {min([$cell_box xMax], [$band xMax]) - max([$cell_box xMin], [$band xMin])}]
        set dy [expr {min([$cell_box yMax], [$band yMax]) - max([$cell_box yMin], [$band yMin])}]
        set used [expr {$used + double($dx) * $dy}]
    }
    set density [expr {100.0 * $used / ([$band dx] * double([$band dy]))}]
    note [format "hold band of %s at %.0f%% density" [$inst getName] $density]
    if {$density > $hold_band_density} {
        fail [format "hold band of %s is %.0f%% full, over %d%%" [$inst getName] $density $hold_band_density]
    }
}

# pins: side, layer and order
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set die_width [$die dx]
proc pin_place {name} {
    global block die
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} { return {} }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[$box yMax] == [$die yMax]} { set side north } elseif {[$box yMin] == [$die yMin]} { set side south } \
    elseif {[$box xMin] == [$die xMin]} { set side west } elseif {[$box xMax] == [$die xMax]} { set side east } \
    else { set side inside }
    return [list $side [expr {([$box xMin] + [$box xMax]) / 2.0}] $layer]
}

# Each port of a group on one side and pin layer; keys sort the group, and
# every key must lie wholly west of the next.
proc check_group {label side names keys} {
    global pin_layer_vertical
    set spans [dict create]
    foreach name $names key $keys {
        set place [pin_place $name]
        if {$place eq ""} { fail "$name is not placed"; continue }
        lassign $place pin_side x layer
        if {$pin_side ne $side} { fail "$name is on the $pin_side edge, not $side"; continue }
        if {$layer ne $pin_layer_vertical} { fail "$name is on $layer, not $pin_layer_vertical" }
        if {[dict exists $spans $key]} {
            lassign [dict get $spans $key] low high
            dict set spans $key [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
        } else {
            dict set spans $key [list $x $x]
        }
    }
    set previous ""
    foreach key [lsort -integer [dict keys $spans]] {
        if {$previous ne "" && [lindex [dict get $spans $key] 0] <= [lindex [dict get $spans $previous] 1]} {
            fail "$label $key is not east of $label $previous"
        }
        set previous $key
    }
}

proc bus_bits {bus width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} { lappend names "$bus\[$i\]" }
    return $names
}

if {$level eq "partition"} {
    set names {}
    set keys {}
    foreach bus {in_x in_y} {
        foreach name [bus_bits $bus 48] { lappend names $name; lappend keys [expr {[regexp -inline {\d+} $name] / 12}] }
    }
    check_group slot north $names $keys
    set names {}
    set keys {}
    foreach {bus width bits} {out_x_soft 32 16 out_y_soft 32 16 out_x_dec 8 4 out_y_dec 8 4} {
        foreach name [bus_bits $bus $width] { lappend names $name; lappend keys [expr {[regexp -inline {\d+} $name] / $bits}] }
    }
    check_group symbol south $names $keys
    set centre_ports [list clk clk_adapt rst_n in_valid in_overhead scan_en adapt_window adapt_restart adapt_tap_valid \
        adapt_grad_valid adapt_grad_update {*}[bus_bits scan_in 8] {*}[bus_bits scan_out 8] \
        {*}[bus_bits loop_sincos_x 18] {*}[bus_bits loop_sincos_y 18] {*}[bus_bits loop_perr_x 10] \
        {*}[bus_bits loop_perr_y 10] {*}[bus_bits adapt_tap_data 20] {*}[bus_bits adapt_grad_data 38]]
} else {
    set names {}
    set keys {}
    foreach bus {rx_x rx_y} {
        foreach name [bus_bits $bus 120] { lappend names $name; lappend keys [expr {[regexp -inline {\d+} $name] / 12}] }
    }
    check_group slot north $names $keys
    set names {}
    set keys {}
    foreach {bus width bits} {fec_x_soft 128 16 fec_y_soft 128 16 fec_x_dec 32 4 fec_y_dec 32 4} {
        foreach name [bus_bits $bus $width] { lappend names $name; lappend keys [expr {[regexp -inline {\d+} $name] / $bits}] }
    }
    check_group symbol south $names $keys
    set centre_ports [list clk rst_n rx_valid rx_overhead scan_en {*}[bus_bits scan_in 36] {*}[bus_bits scan_out 36]]
}
# Clock, reset, loop, adaptation and scan ports sit in the middle third of the north edge.
foreach name $centre_ports {
    set place [pin_place $name]
    if {$place eq ""} { fail "$name is not placed"; continue }
    lassign $place side x layer
    if {$side ne "north" || abs($x - $die_middle) > $die_width / 6.0} {
        fail [format "%s is on the %s edge at %.1f um, not at the middle of the north edge" $name $side [microns $x]]
    }
}

# routing layers
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer $max_layer($level)]
set supply [$tech findLayer $supply_layer($level)]
note "routing layers up to level [$block getMaxRoutingLayer] ($max_layer($level) is [$top_layer getRoutingLevel])"
if {[$block getMaxRoutingLayer] != [$top_layer getRoutingLevel]} {
    fail "routing stops at level [$block getMaxRoutingLayer], not at $max_layer($level)"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne $supply} { fail "supply pin [$bterm getName] on [$layer getName], not $supply_layer($level)" }
            } elseif {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
                fail "pin [$bterm getName] on [$layer getName], above $max_layer($level)"
            }
        }
    }
}
if {$level eq "partition"} {
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
                    fail "[$net getName] has a strap on [[$box getTechLayer] getName]"
                    break
                }
            }
        }
    }
}

# scan chains: the count, the ends, one clock each, and every scan flop on one
proc clock_source {iterm} {
    global adapt_gates
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[info exists adapt_gates] && [string match $adapt_gates [$inst getName]]} { return clk_adapt }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { set iterm [$inst findITerm CLK] } \
        elseif {[regexp {^(BUF|INV|HB)} $master]} { set iterm [$inst findITerm A] } \
        else { return "" }
    }
}

# Next scan flop from a net, through repair buffers.
proc next_scan_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
        if {[regexp {^(BUF|HB)} $master]} {
            set found [next_scan_pin [[$inst findITerm Y] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [reaches_port [[$inst findITerm Y] getNet] $port]} { return 1 }
    }
    return 0
}

set on_chain [dict create]
set chains 0
for {set index $chain_first($level)} {$index < $chain_first($level) + $chain_count($level)} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} { fail "scan_in\[$index\] drives no chain"; continue }
    set net [$scan_in getNet]
    set clocks [dict create]
    set length 0
    while 1 {
        set si [next_scan_pin $net]
        if {$si eq ""} break
        set inst [$si getInst]
        if {[dict exists $on_chain [$inst getName]]} { fail "[$inst getName] is on two chains or a loop"; break }
        dict set on_chain [$inst getName] $index
        dict set clocks [clock_source [$inst findITerm CLK]] 1
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    if {$length == 0} { fail "chain $index is empty"; continue }
    if {$net eq "NULL" || ![reaches_port $net "scan_out\[$index\]"]} { fail "chain $index does not end at scan_out\[$index\]" }
    if {[dict size $clocks] != 1 || [dict keys $clocks] eq ""} { fail "chain $index has clocks [dict keys $clocks]" }
    note "chain $index: $length flops on [dict keys $clocks]"
    incr chains
}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && ![string match SDFH* [$master getName]]} {
        fail "[$inst getName] is a [$master getName], not a scan flop"
    }
    if {[string match SDFH* [$master getName]]} { incr scan_flops }
}
if {$scan_flops != [dict size $on_chain]} { fail "[expr {$scan_flops - [dict size $on_chain]}] scan flops are on no chain" }
if {$chains != $chain_count($level)} { fail "$chains chains, not $chain_count($level)" }

# spare cells: complete clusters, fixed, tied, open, and near the logic
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

proc from_port {net port} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc tied {iterm} {
    global spare_tie
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [driver_of $net]
    return [expr {$driver ne "" && [[[$driver getInst] getMaster] getName] eq $spare_tie}]
}

set expected [dict create]
foreach {name count} $spare_mix($level) { dict set expected $name $count }
set clusters [dict create]
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp "^(${spare_prefix}\\d+)_" [$inst getName] -> cluster]} continue
    set spare_area [expr {$spare_area + $area}]
    dict lappend clusters $cluster $inst
}
note [format "spares: %d clusters, %.1f um2, %.2f%% of %.1f um2 of standard cells" [dict size $clusters] $spare_area \
    [expr {100.0 * $spare_area / max($cell_area, 1e-9)}] $cell_area]
if {[dict size $clusters] == 0} { fail "no spare cells" }
lassign $spare_area_range low high
set share [expr {100.0 * $spare_area / max($cell_area, 1e-9)}]
if {$share < $low || $share > $high} { fail [format "spare cells take %.2f%% of the standard-cell area, outside %.1f%% to %.1f%%" $share $low $high] }

set boxes {}
dict for {cluster list} $clusters {
    set count [dict create]
    set x1 1e12; set y1 1e12; set x2 -1e12; set y2 -1e12
    foreach inst $list {
        set name [[$inst getMaster] getName]
        dict incr count $name
        set box [$inst getBBox]
        set x1 [expr {min($x1, [$box xMin])}]; set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]; set y2 [expr {max($y2, [$box yMax])}]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "[$inst getName] is [$inst getPlacementStatus], not fixed" }
        if {$name eq $spare_tie} continue
        if {![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} { fail "[$inst getName] is not dont_touch" }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} continue
            set pin [$mterm getName]
            if {[$iterm isOutputSignal]} {
                if {![[$inst getMaster] isSequential] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
                    fail "[$inst getName]/$pin drives a load"
                }
            } elseif {$pin eq "CLK"} {
                if {[clock_source $iterm] ni {clk clk_adapt}} { fail "[$inst getName] is on no live clock" }
            } elseif {$pin eq "SE"} {
                if {![from_port [$iterm getNet] $scan_enable_port]} { fail "[$inst getName]/SE is not on $scan_enable_port" }
            } elseif {$pin ne "SI" && ![tied $iterm]} {
                fail "[$inst getName]/$pin is not tied"
            }
        }
    }
    dict for {name number} $expected {
        if {![dict exists $count $name] || [dict get $count $name] != $number} {
            fail "$cluster has [expr {[dict exists $count $name] ? [dict get $count $name] : 0}] $name, not $number"
        }
    }
    lappend boxes [list $x1 $y1 $x2 $y2]
}

# Distance from a cell's centre to the nearest cluster, in um
proc reach {inst} {
    global boxes dbu
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set best 1e12
    foreach cluster $boxes {
        lassign $cluster x1 y1 x2 y2
        set dx [expr {max($x1 - $x, 0, $x - $x2)}]
        set dy [expr {max($y1 - $y, 0, $y - $y2)}]
        set best [expr {min($best, hypot($dx, $dy))}]
    }
    return [expr {$best / $dbu}]
}

if {$level eq "top"} {
    set column_x1 [[[$block findInst u_part1] getBBox] xMax]
    set column_x2 [[[$block findInst u_part2] getBBox] xMin]
}
set worst [dict create]
set far 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] || [string match ${spare_prefix}* [$inst getName]]} continue
    set limit $spare_reach
    set group logic
    if {$level eq "top"} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        if {($x < $column_x1 || $x > $column_x2) && ![regexp {^(u_registers|u_loop_x|u_loop_y|u_tap_adapt|u_logger)\.} [$inst getName]]} {
            set limit $spare_band_reach
            set group bands
        }
    }
    set distance [reach $inst]
    if {![dict exists $worst $group] || $distance > [lindex [dict get $worst $group] 0]} { dict set worst $group [list $distance [$inst getName]] }
    if {$distance > $limit && [incr far] <= 5} { fail [format "%s is %.1f um from the nearest spare cluster, over %.1f um" [$inst getName] $distance $limit] }
}
dict for {group item} $worst {
    note [format "spares: farthest %s cell %.1f um from a cluster (%s)" $group {*}$item]
}
if {$far > 5} { fail "[expr {$far - 5}] more cells beyond their reach of a spare cluster" }

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"
