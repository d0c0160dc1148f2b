# Hold repair of the routed top on extracted parasitics, as an ECO
source flow/settings.tcl
source flow/load.tcl
source flow/clocked.tcl
source flow/clocked_top.tcl
open_clocked_stage 10_detail_route
foreach corner $flow_corners { read_spef -corner $corner $out_dir/10_detail_route.spef }
read_clocked_sdc
report_stage 11_eco.before

# Routed cells are locked, so that legalization moves only the new ones.
set block [ord::get_db_block]
set routed {}
set locked {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
        $inst setPlacementStatus LOCKED
    }
}

# Clock pins of each partition
# The partition is signed off with its clk and clk_adapt pins at one time
# and 20 ps allowed between them. The tree aligns the partitions' register
# means with the top's instead, which leaves clk_adapt up to 16 ps ahead of
# clk at the pins, and the 5% derate on the two separate branches adds about
# 25 ps to that. Flat hold between the two clocks inside the partition then
# failed by 4.8 ps at FF. The earlier pin of each partition is delayed here
# by whole buffer stages to bring the two pins together, SS counting half as
# in the balance.
# The incremental route starts first, so that it routes the new nets too.
global_route -start_incremental
set align_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set stage_ss 24.5
set stage_ff 14.2
foreach part [$block getInsts] {
    if {[[$part getMaster] getName] ne $partition_master} continue
    set name [$part getName]
    set clk_times [pin_latency [get_pins $name/clk]]
    set adapt_times [pin_latency [get_pins $name/clk_adapt]]
    set difference_ss [expr {[dict get $adapt_times SS] - [dict get $clk_times SS]}]
    set difference_ff [expr {[corrected clk_adapt FF [dict get $adapt_times FF]] - [dict get $clk_times FF]}]
    set best 0
    set best_error [expr {max(abs($difference_ff), 0.5 * abs($difference_ss))}]
    for {set count -3} {$count <= 3} {incr count} {
        set error [expr {max(abs($difference_ff + $count * $stage_ff), 0.5 * abs($difference_ss + $count * $stage_ss))}]
        if {$error < $best_error} {
            set best $count
            set best_error $error
        }
    }
    puts [format "eco: %s clk_adapt pin %+.1f ps from clk at SS, %+.1f ps at FF, %d stages" $name $difference_ss $difference_ff $best]
    if {!$best} continue
    set pin [expr {$best > 0 ? "clk_adapt" : "clk"}]
    set iterm [$part findITerm $pin]
    set feed [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMax] + int($macro_halo * [$block getDefUnits])}]
    $iterm disconnect
    for {set stage 0} {$stage < abs($best)} {incr stage} {
        set buffer [odb::dbInst_create $block $align_master clkalign_${name}_${pin}_$stage]
        set out [odb::dbNet_create $block clkalign_${name}_${pin}_${stage}_net]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $out
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set feed $out
    }
    $iterm connect $feed
}
global_connect

# repair
# A few slew and hold misses remain after detailed routing, where the
# extracted routes differ from the global ones: long nets from the loop
# capture registers, and paths between branches of the top's tree. The hold
# margin is small, so that only those paths are touched.
set eco_hold_margin 5
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $eco_hold_margin -repair_tns 100
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Every net on a new, moved or resized cell is routed again, and so is every
# net of the cells beside them. A new cell beside a routed one left that
# cell's pin without an access point (DRT-1231) while its net kept its wires.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
    lappend changed $inst
}
set reach [expr {int(1.0 * [$block getDefUnits])}]
set neighbours {}
foreach inst $changed {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $reach}]
    set y1 [expr {[$box yMin] - $reach}]
    set x2 [expr {[$box xMax] + $reach}]
    set y2 [expr {[$box yMax] + $reach}]
    foreach other [$block getInsts] {
        set near [$other getBBox]
        if {[$near xMax] < $x1 || [$near xMin] > $x2 || [$near yMax] < $y1 || [$near yMin] > $y2} continue
        if {[[$other getMaster] isBlock]} continue
        dict set neighbours [$other getName] $other
    }
}
set touched {}
foreach inst [concat $changed [dict values $neighbours]] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $changed] cells changed, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $out_dir/11_eco.congestion.rpt
detailed_route -output_drc $out_dir/11_eco.drc.rpt -verbose 1
check_antennas -report_file $out_dir/11_eco.antenna.rpt
if {![design_is_routed]} { error "eco: nets left unrouted" }
save_stage 11_eco

# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out_dir/11_eco.spef
foreach corner $flow_corners { read_spef -corner $corner $out_dir/11_eco.spef }
report_top_clocks 11_eco
report_stage 11_eco
