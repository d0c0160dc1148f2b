# Detailed route of the globally routed top
source flow/settings.tcl
source flow/load.tcl
source flow/clocked.tcl
source flow/clocked_top.tcl
open_clocked_stage 9_global_route

detailed_route -output_drc $out_dir/10_detail_route.drc.rpt -output_maze $out_dir/10_detail_route.maze.log \
    -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $out_dir/10_detail_route.antenna.rpt
if {![design_is_routed]} { error "detail route: nets left unrouted" }

# The database is written before extraction, which drops the router's patches.
save_stage 10_detail_route

# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out_dir/10_detail_route.spef
foreach corner $flow_corners { read_spef -corner $corner $out_dir/10_detail_route.spef }
read_clocked_sdc
report_top_clocks 10_detail_route
report_stage 10_detail_route
