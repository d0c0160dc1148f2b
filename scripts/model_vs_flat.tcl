# Port timing of iqse from its hand-off timing model and from flat timing, at
# one corner and in one of two sessions (sta -no_init -exit, with SESSION set
# to flat or model, CORNER to SS or FF and OUT to the table to write).
#
# Both sessions give every data port a zero external delay against clk at the
# port, so that each port's slack is what the block leaves to the chip:
#   input, setup:  the latest arrival after the clk edge that still meets setup
#   input, hold:   the earliest arrival after the clk edge that still meets hold
#   output, setup: the period less the clock-to-output delay
#   output, hold:  the fastest clock-to-output delay
# The flat session reads both levels' final netlists and parasitics with the
# functional SDC (propagated clocks, derates, uncertainty). The model session
# reads the model with the clock propagated from its clk pin, no tree ahead
# of it, and the same uncertainty, since the model's arcs already hold the
# block's tree and the derates. Both read the
# data inputs through the SDC's BUFx2 and load the outputs with its 5 fF, and
# neither drives clk. scripts/model_vs_flat.py compares the two tables.
# Exits with status 2 on a missing input.
set ::env(LEVEL) top
source flow/settings.tcl
set session $::env(SESSION)
set corner $::env(CORNER)
set out_file $::env(OUT)
set top_dir build/flow/top
set partition_dir build/flow/partition
set model_dir build/handoff/top

proc fail {message} {
    puts "model_vs_flat: $message"
    exit 2
}

if {$session eq "flat"} {
    set inputs [list $top_dir/6_final.v $top_dir/6_final.spef $partition_dir/6_final.v $partition_dir/6_final.spef]
} elseif {$session eq "model"} {
    set inputs [list $model_dir/$design.$corner.lib $top_dir/6_final.v]
} else {
    fail "SESSION must be flat or model, not $session"
}
foreach file $inputs {
    if {![file exists $file]} { fail "missing $file" }
}

foreach lib [cell_libs $corner] { read_liberty $lib }

if {$session eq "flat"} {
    foreach lib $macro_libs { read_liberty $lib }
    read_verilog $partition_dir/6_final.v
    read_verilog $top_dir/6_final.v
    link_design $design
    set copies [get_cells -filter "ref_name == iqse_partition"]
    if {[llength $copies] != 4} { fail "expected 4 partition copies, found [llength $copies]" }
    read_spef $top_dir/6_final.spef
    foreach copy $copies { read_spef -path [get_full_name $copy] $partition_dir/6_final.spef }
    set ::clock_tree_built 1
    set ::writing_views 1
    read_sdc $sdc_func(top)
    set_propagated_clock [all_clocks]
} else {
    read_liberty $model_dir/$design.$corner.lib
    # A wrapper with the block's ports, taken from the top's netlist
    set in [open $top_dir/6_final.v]
    set text [read $in]
    close $in
    set declarations {}
    set names {}
    foreach {whole direction range name} [regexp -all -inline -line \
            {^\s*(input|output)\s+(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $text] {
        lappend declarations "    $direction $range $name;"
        lappend names $name
    }
    if {[lsearch $names clk] < 0} { fail "no clk port in $top_dir/6_final.v" }
    set wrapper [file join [file dirname $out_file] model_wrapper.v]
    set out [open $wrapper w]
    puts $out "module model_wrapper ([join $names {, }]);"
    puts $out [join $declarations "\n"]
    puts $out "    $design u_model ([join [lmap name $names { string cat ".$name" "($name)" }] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design model_wrapper
    create_clock -name clk -period 1142.8 [get_ports clk]
    set_clock_uncertainty -setup 35 [get_clocks clk]
    set_clock_uncertainty -hold 8 [get_clocks clk]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set_load 5 [all_outputs]
    # Propagated, as in a chip whose tree is built. With an ideal clock
    # OpenSTA subtracts the model's clock tree path delays from the checks
    # ("macro clock tree delay"), whose arcs are already taken from the pin.
    set_propagated_clock [all_clocks]
}

# zero external delays on every data port
set data_inputs [get_ports -filter "direction == input" {rx_* rst_n}]
set data_outputs [get_ports -filter "direction == output" {fec_*}]
if {![llength $data_inputs] || ![llength $data_outputs]} { fail "no data ports found" }
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk $data_outputs

# one line a port bit: name, kind, setup and hold slack in ps ("none" for no path)
proc port_slack {port min_max} {
    set value [get_property $port [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
    if {$value eq "" || abs($value) > 1e20} { return none }
    return [format %.1f $value]
}
set out [open $out_file w]
puts $out "# $session $corner: port kind setup_ps hold_ps"
foreach port [concat $data_inputs $data_outputs] {
    set kind [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    puts $out "[get_full_name $port] $kind [port_slack $port max] [port_slack $port min]"
}
close $out
puts "model_vs_flat: $session $corner wrote [expr {[llength $data_inputs] + [llength $data_outputs]}] ports to $out_file"
