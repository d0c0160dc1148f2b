# Views, checkpoints and reports common to the OpenROAD stages

set flow_corners {SS FF}
# The top is placed and routed on the routed partition's abstract and views.
set partition_views build/flow/partition/final

proc read_lefs {} {
    global tech_lef cell_lefs macro_lefs level partition_views
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    if {$level eq "top"} {
        read_lef $partition_views/iqse_partition.lef
    }
}

proc read_libraries {} {
    global flow_corners macro_libs level partition_views kit
    source $kit/liberty_suppressions.tcl
    define_corners {*}$flow_corners
    foreach corner $flow_corners {
        foreach lib [concat [cell_libs $corner] $macro_libs] { read_liberty -corner $corner $lib }
        if {$level eq "top"} {
            read_liberty -corner $corner $partition_views/iqse_partition.$corner.lib
        }
    }
}

# A stage's session holds both corners, which the top's SDC reads (see its
# clk_adapt).
proc mark_flow_session {} {
    global flow_corners
    if {[llength $flow_corners] > 1} { set ::flow_session 1 }
}

proc open_stage {name} {
    global out_dir sdc rc_script threads dont_use level min_layer max_layer
    mark_flow_session
    set_thread_count $threads
    read_db $out_dir/$name.odb
    read_libraries
    set_dont_use $dont_use
    read_sdc $sdc
    source $rc_script
    set_routing_layers -signal $min_layer($level)-$max_layer($level) -clock $min_layer($level)-$max_layer($level)
}

# New cells get their supplies before every checkpoint.
proc save_stage {name} {
    global out_dir
    global_connect
    write_db $out_dir/$name.odb
}

proc report_stage {name} {
    global out_dir flow_corners
    set file $out_dir/$name.rpt
    set block [ord::get_db_block]
    set cells 0
    set taps 0
    set std_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match TAPCELL* [$master getName]]} {
            incr taps
            set std_area [expr {$std_area + $area}]
        } else {
            incr cells
            set std_area [expr {$std_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    set out [open $file w]
    puts $out "cells $cells"
    puts $out "taps $taps"
    puts $out [format "cell_area_um2 %.1f" $std_area]
    puts $out [format "macro_area_um2 %.1f" $macro_area]
    puts $out [format "core_area_um2 %.1f" $core_area]
    puts $out [format "utilization_pct %.1f" [expr {100.0 * ($std_area + $macro_area) / $core_area}]]
    foreach corner $flow_corners {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            puts $out [format "%s_wns_%s_ps %.1f" $check $corner $worst]
            puts $out [format "%s_tns_%s_ps %.1f" $check $corner $total]
        }
    }
    close $out
    foreach corner $flow_corners {
        report_checks -path_delay max -scenes $corner -group_path_count 20 -format full_clock_expanded \
            -fields {slew cap fanout input_pin} -digits 1 > $out_dir/$name.setup_$corner.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap fanout input_pin} -digits 1 > $out_dir/$name.hold_$corner.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/$name.electrical.rpt
    set in [open $file]
    puts [read $in]
    close $in
}
