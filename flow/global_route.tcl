# Global route on the partition layers, with repair on its parasitics
source flow/settings.tcl
source flow/load.tcl
source flow/clocked.tcl
open_clocked_stage 8_cts

# route
set_global_routing_layer_adjustment $min_layer($level)-$max_layer($level) 0.25
pin_access
global_route -congestion_iterations 30 -congestion_report_file $out_dir/9_global_route.congestion.rpt -verbose

estimate_parasitics -global_routing
read_clocked_sdc
report_stage 9_global_route.before_repair

# repair
# The write address nets that run from the window writer to both SRAMs came
# out over 10% slower after extraction than on the global routes, so the
# partition repairs slew here with twice the flow's margin.
repair_design -slew_margin [expr {2 * $slew_margin}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/9_global_route.congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_clock_tree 9_global_route
report_stage 9_global_route
save_stage 9_global_route
