# Global route of the top on M2 to M7, with repair on its parasitics
source flow/settings.tcl
source flow/load.tcl
source flow/clocked.tcl
source flow/clocked_top.tcl
open_clocked_stage 8_cts

# The clocks are read ahead of the router, so that it knows the tree's nets
# and keeps them to the clock layers.
estimate_parasitics -placement
read_clocked_sdc

# route
# Over the partitions M6 and M7 carry only the top's nets, so they keep
# more of their tracks than the layers below.
set_global_routing_layer_adjustment $min_layer($level)-M5 0.25
set_global_routing_layer_adjustment M6-$max_layer($level) 0.10
pin_access
global_route -congestion_iterations 30 -congestion_report_file $out_dir/9_global_route.congestion.rpt -verbose

# Clock branches
# In route-top-7 the router took one branch segment, about 75 um long,
# through 687 um of guides, and the balance below then chased it. Every
# branch net is measured against its pins' span, and a detoured one is
# routed again alone once every other net is in place. The allowance of
# 150 um is for the band's short branches, which zigzag between M6 rows:
# the rebuild on release 1.2's partition models gave one of 30 um 154 um
# of guides, and the same route again when rerouted alone or with the 346
# nets around it.
proc guide_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + max([$box dx], [$box dy])}]
    }
    return [expr {$length / double([[ord::get_db_block] getDefUnits])}]
}

proc pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {$span / double([[ord::get_db_block] getDefUnits])}]
}

proc detoured_branches {} {
    set detoured {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match clkbranch_* [$net getName]]} continue
        set length [guide_length $net]
        set span [pin_span $net]
        set detour [expr {$length > 3 * $span + 150}]
        puts [format "global route: %-32s guides %6.1f um, pins %6.1f um apart%s" [$net getName] $length $span [expr {$detour ? ", detoured" : ""}]]
        if {$detour} { lappend detoured $net }
    }
    return $detoured
}

set detoured [detoured_branches]
if {[llength $detoured]} {
    global_route -start_incremental
    foreach net $detoured {
        set driver [$net getFirstOutput]
        $driver disconnect
        $driver connect $net
    }
    global_route -end_incremental -congestion_report_file $out_dir/9_global_route.congestion_branches.rpt
    if {[llength [detoured_branches]]} { error "global route: clock branches still detoured" }
}

estimate_parasitics -global_routing
report_top_clocks 9_global_route.before_repair
report_stage 9_global_route.before_repair

# repair
# The register read select (u_registers.address to data_2) left this stage
# at the 10 ps margin in the first release 1.1 run and lost 6.7 ps to
# extraction, where the ECO repairs only hold and slew, so the top repairs
# setup to 25 ps here.
set route_setup_margin 25
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -repair_tns 100

# Balancing again
# On placement parasitics the partition branches read 80 to 100 ps faster
# than on the global routes, whose figures agree with extraction, so the
# groups are measured again here and the early ones delayed. It comes after
# the repair, in one pass with the stage delay that the tree stage measured,
# because a repair after the new nets stopped with an inconsistent
# parasitics state (EST-0104).
source flow/balance_top.tcl
find_groups
set before [measure_groups]
global_route -start_incremental
set in [open $out_dir/8_cts.steps]
set steps [read $in]
close $in
balance $before 21.0 11.0 $steps
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/9_global_route.congestion_repaired.rpt

# Hold and setup once more on the balanced tree, from fresh parasitics
estimate_parasitics -global_routing
report_top_clocks 9_global_route.balanced
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/9_global_route.congestion_balanced.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_top_clocks 9_global_route
report_stage 9_global_route
save_stage 9_global_route
