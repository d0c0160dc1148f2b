# Abstract and timing model of the placed partition, one corner a session (CORNER set)
source flow/settings.tcl
source flow/load.tcl
set corner $::env(CORNER)
set flow_corners [list $corner]
set_thread_count $threads
# CI writes early views from the globally placed database.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_detail_place"}]
read_db $out_dir/$stage.odb
read_libraries
set ::writing_views 1
read_sdc $sdc
source $rc_script
set_routing_layers -signal $min_layer($level)-$max_layer($level) -clock $min_layer($level)-$max_layer($level)
estimate_parasitics -placement

file mkdir $out_dir/views
write_timing_model -library_name ${design}_$corner_lower($corner) -cell_name $design $out_dir/views/$design.$corner.lib
if {$corner eq [lindex $corners 0]} {
    write_abstract_lef -bloat_occupied_layers $out_dir/views/$design.lef
}
