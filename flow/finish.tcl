# Fill, final database, DEF, netlist and extracted parasitics
source flow/settings.tcl
source flow/load.tcl
source flow/clocked.tcl
open_clocked_stage 10_detail_route

# fill
# Plain fillers only: decap cells put in after routing can break spacing to
# the wires already there.
set fillers {}
foreach vt $vts { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fillers
check_placement -verbose

# hand-off
save_stage 6_final
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner $flow_corners { read_spef -corner $corner $out_dir/6_final.spef }
read_clocked_sdc
write_sdc -no_timestamp $out_dir/6_final.sdc
report_clock_tree 6_final
report_stage 6_final
