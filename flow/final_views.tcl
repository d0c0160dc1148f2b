# Abstract and timing model of the routed partition, one corner a session (CORNER set)
source flow/settings.tcl
source flow/load.tcl
source flow/clocked.tcl
set corner $::env(CORNER)
set flow_corners [list $corner]
set_thread_count $stage_threads
read_db $out_dir/6_final.odb
read_libraries
read_spef $out_dir/6_final.spef

# The SDC leaves the clock ports without a driving cell while views are
# written, and measures the port budgets on the built tree.
set ::writing_views 1
set ::clock_tree_built 1
read_sdc $sdc

# Insertion delay that the top balances to, without the driving cell
foreach clock {clk clk_adapt} {
    puts [format "views: %s %s mean insertion %.1f ps" $corner $clock [mean_clock_arrival $clock $corner]]
}

# The timing model's pins and clock tree arcs, whose data arcs
# scripts/timing_model.py then takes from flat timing
set views $out_dir/final
write_timing_model -library_name ${design}_$corner_lower($corner) -cell_name $design $views/skeleton/$design.$corner.lib
if {$corner eq [lindex $corners 0]} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
