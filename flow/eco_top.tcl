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

# The incremental route starts first, so that it routes the new nets too.
global_route -start_incremental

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

# A pin of a net that was not routed again can still lose its access point
# (DRT-1231), which stops the router. The named pins' nets then lose their
# wires too and the router runs again, up to three times.
set attempt 0
while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out_dir/11_eco.drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {[incr attempt] > 3 || ![llength $pins]} { error "eco: detailed route failed: $message" }
    foreach {line name} $pins {
        set iterm [$block findITerm [string map {\\ {}} $name]]
        if {$iterm eq "NULL"} { set iterm [$block findITerm $name] }
        if {$iterm eq "NULL"} { error "eco: no pin $name in the design" }
        set net [$iterm getNet]
        puts "eco: DRT-1231 on $name, net [$net getName] routed again"
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
check_antennas -report_file $out_dir/11_eco.antenna.rpt
if {![design_is_routed]} { error "eco: nets left unrouted" }
save_stage 11_eco

# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out_dir/11_eco.spef
foreach corner $flow_corners { read_spef -corner $corner $out_dir/11_eco.spef }
report_top_clocks 11_eco
report_stage 11_eco
