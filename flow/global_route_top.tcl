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

estimate_parasitics -global_routing
report_top_clocks 9_global_route.before_repair
report_stage 9_global_route.before_repair

# repair
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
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
balance $before 24.5 14.2
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/9_global_route.congestion_repaired.rpt

# Hold and setup once more on the balanced tree, from fresh parasitics
estimate_parasitics -global_routing
report_top_clocks 9_global_route.balanced
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/9_global_route.congestion_balanced.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_top_clocks 9_global_route
report_stage 9_global_route
save_stage 9_global_route
