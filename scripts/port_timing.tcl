# Shared by the timing models' characterisation and their comparison with flat timing
# (scripts/characterise.tcl, scripts/model_vs_flat.tcl), sourced after flow/settings.tcl

proc fail {message} {
    puts "port timing: $message"
    exit 2
}

# Final netlists of one level, the partition copies in place at the top
proc read_flat_level {level corner} {
    global macro_libs design_name
    set partition_dir build/flow/partition
    set top_dir build/flow/top
    set files [list $partition_dir/6_final.v $partition_dir/6_final.spef]
    if {$level eq "top"} { lappend files $top_dir/6_final.v $top_dir/6_final.spef }
    foreach file $files {
        if {![file exists $file]} { fail "missing $file" }
    }
    foreach lib [concat [cell_libs $corner] $macro_libs] { read_liberty $lib }
    read_verilog $partition_dir/6_final.v
    if {$level eq "partition"} {
        link_design $design_name(partition)
        return
    }
    read_verilog $top_dir/6_final.v
    link_design $design_name(top)
    set copies [get_cells -filter "ref_name == $design_name(partition)"]
    if {[llength $copies] != 4} { fail "expected 4 partition copies, found [llength $copies]" }
}

# Their parasitics. OpenSTA times a load that is set after the parasitics
# are read as if it were there twice (16 ps at a top output with 25 fF), so
# loads go first, and a new load reads every file again.
proc read_flat_parasitics {level} {
    global design_name
    if {$level eq "partition"} {
        read_spef build/flow/partition/6_final.spef
        return
    }
    read_spef build/flow/top/6_final.spef
    foreach copy [get_cells -filter "ref_name == $design_name(partition)"] {
        read_spef -path [get_full_name $copy] build/flow/partition/6_final.spef
    }
}

# The mode's SDC without its port files: clocks, margins, derates and case
# analysis. The port delays, drivers and loads are set by the caller, and
# OpenSTA cannot replace an input delay that has a reference pin.
proc read_mode_clocks {level mode scratch_dir} {
    upvar #0 sdc_$mode sdc_files
    set in [open $sdc_files($level)]
    set text [read $in]
    close $in
    set removed [regsub -all -line {^source constraints/\S+\.(ports|scan)\.sdc$} $text {} clocks_only]
    if {$removed != 2} { fail "expected 2 port files in $sdc_files($level), found $removed" }
    file mkdir $scratch_dir
    # one file a session, since sessions run side by side
    set clocks_file $scratch_dir/$level.$mode.[pid].clocks.sdc
    set out [open $clocks_file w]
    puts -nonewline $out $clocks_only
    close $out
    set ::clock_tree_built 1
    read_sdc $clocks_file
    set_propagated_clock [all_clocks]
    # As in flat timing: OpenSTA passes no rising edge through a clock gate
    # whose SE is held at 1, so scan_en stays free and the shift paths and
    # the functional ones are timed together at the shift period.
    if {$mode eq "shift"} { unset_case_analysis [get_ports scan_en] }
}

# Clock ports, each of which a model's arcs refer to
proc port_clocks {level} {
    return [expr {$level eq "partition" ? {clk clk_adapt} : {clk}}]
}

proc data_inputs {level} {
    set ports {}
    foreach port [get_ports -filter "direction == input" *] {
        if {[get_full_name $port] ni [port_clocks $level]} { lappend ports $port }
    }
    return $ports
}

proc data_outputs {} {
    return [get_ports -filter "direction == output" *]
}

# Ports that a pass times against one clock port, the others' paths cut
proc time_against {level clock} {
    set_input_delay 0 -clock $clock [data_inputs $level]
    set_output_delay 0 -clock $clock [data_outputs]
    foreach other [port_clocks $level] {
        if {$other eq $clock} continue
        set_false_path -to [get_clocks $other]
        set_false_path -from [get_clocks $other]
    }
}

# A port's slack in ps, or "none" where no path is timed
proc port_slack {port property} {
    set value [get_property $port $property]
    if {$value eq "" || $value eq "INF" || $value eq "-INF" || abs($value) > 1e20} { return none }
    return [format %.3f $value]
}
