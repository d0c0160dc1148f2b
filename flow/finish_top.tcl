# Fill, final database, DEF, netlist and extracted parasitics of the top
source flow/settings.tcl
source flow/load.tcl
source flow/clocked.tcl
source flow/clocked_top.tcl
open_clocked_stage 11_eco

# fill
# Plain fillers only: decap cells put in after routing can break spacing to
# the wires already there.
set fillers {}
foreach vt $vts { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fillers
check_placement -verbose

# grid
# The platform gives M8 and M9 no resistance, which stops the grid check,
# so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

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
report_top_clocks 6_final
report_stage 6_final
