# Global placement, timing and routability driven
source flow/settings.tcl
source flow/load.tcl
open_stage 3_scan_swap

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage 4_global_place
save_stage 4_global_place
