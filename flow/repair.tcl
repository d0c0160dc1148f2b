# Electrical and setup repair on the placed netlist
source flow/settings.tcl
source flow/load.tcl
open_stage 5_scan_stitch
estimate_parasitics -placement

# The placer's own buffering leaves chains on high-fanout nets such as
# scan_en, so it is removed and redone as trees with a fanout limit.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set_max_fanout $repair_max_fanout [current_design]
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

estimate_parasitics -placement
report_stage 6_repair
save_stage 6_repair
