# Hand-off views of one level's final database (LEVEL set, and CORNER or MODE)
source flow/settings.tcl
source flow/load.tcl
source flow/clocked.tcl
set handoff_dir build/handoff/$level
file mkdir $handoff_dir

# The top's timing model is written at one corner a session, because with
# several corners loaded the fast model takes the slow delays, and is the
# skeleton whose data arcs scripts/timing_model.py takes from flat timing.
# The partition's models are those of its final views. The SDC of a mode is
# resolved at both sign-off corners, as the flow's own sessions resolve it.
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} else {
    set corner $::env(CORNER)
    set flow_corners [list $corner]
}

# Two threads are enough: the sessions run one after another and spend most
# of their time reading the database and the parasitics.
set_thread_count 2
read_db $out_dir/6_final.odb
read_libraries
foreach scene $flow_corners { read_spef -corner $scene $out_dir/6_final.spef }
set ::clock_tree_built 1

if {[info exists mode]} {
    # constraints by mode
    read_sdc [set sdc_${mode}($level)]
    write_sdc -no_timestamp $handoff_dir/$design.$mode.sdc
} else {
    # timing model
    # Both levels' SDC leave the clock ports undriven while views are
    # written, so that the model holds no assumed clock buffer.
    set ::writing_views 1
    read_sdc $sdc
    if {$level eq "top"} {
        file mkdir $handoff_dir/skeleton
        write_timing_model -library_name ${design}_$corner_lower($corner) -cell_name $design \
            $handoff_dir/skeleton/$design.$corner.lib
    }

    # abstract and netlist
    if {$corner eq [lindex $corners 0]} {
        write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
        write_verilog -include_pwr_gnd $handoff_dir/$design.v
    }
}
