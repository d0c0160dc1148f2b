# Transitions and loads that the top gives the partition's pins, for the
# comparison of the partition's timing model with flat timing under them:
# sta -no_init -exit scripts/boundary.tcl with CORNER, MODEL (the partition's
# Liberty) and OUT set. For each pin, the slowest transition at an input and
# the largest load on an output, over the four copies, from the top's final
# netlist and parasitics and the functional SDC.
set ::env(LEVEL) top
source flow/settings.tcl
source scripts/port_timing.tcl
set corner $::env(CORNER)
set model $::env(MODEL)
set out_file $::env(OUT)
set top_dir build/flow/top
foreach file [list $model $top_dir/6_final.v $top_dir/6_final.spef] {
    if {![file exists $file]} { fail "missing $file" }
}

foreach lib [concat [cell_libs $corner] $macro_libs] { read_liberty $lib }
read_liberty $model
read_verilog $top_dir/6_final.v
link_design $design
# The SDC's drivers and loads go ahead of the parasitics, which OpenSTA
# would otherwise time with stale loads.
set ::clock_tree_built 1
read_sdc $sdc_func(top)
set_propagated_clock [all_clocks]
read_spef $top_dir/6_final.spef

set copies [get_cells -filter "ref_name == $design_name(partition)"]
if {[llength $copies] != 4} { fail "expected 4 partition copies, found [llength $copies]" }
set slews {}
set loads {}
foreach copy $copies {
    foreach pin [get_pins -of_objects $copy] {
        set name [get_property $pin lib_pin_name]
        if {$name in {VDD VSS}} continue
        if {[get_property $pin direction] eq "input"} {
            set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
            if {![dict exists $slews $name] || $slew > [dict get $slews $name]} { dict set slews $name $slew }
        } else {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} { fail "[get_full_name $pin] is not connected" }
            sta::redirect_string_begin
            report_net -digits 4 [get_full_name $net]
            set report [sta::redirect_string_end]
            if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $report whole low high]} {
                fail "no capacitance for [get_full_name $pin]"
            }
            set load [expr {$high ne "" ? $high : $low}]
            if {![dict exists $loads $name] || $load > [dict get $loads $name]} { dict set loads $name $load }
        }
    }
}
set out [open $out_file w]
puts $out "# transitions (ps) and loads (fF) that the top gives the partition's pins at $corner, worst of four copies"
dict for {name value} $slews { puts $out [format "slew %s %.3f" $name $value] }
dict for {name value} $loads { puts $out [format "load %s %.3f" $name $value] }
close $out
set worst_slew [tcl::mathfunc::max {*}[dict values $slews]]
set worst_load [tcl::mathfunc::max {*}[dict values $loads]]
puts [format "boundary: %s %d inputs up to %.1f ps, %d outputs up to %.1f fF, written to %s" \
    $corner [dict size $slews] $worst_slew [dict size $loads] $worst_load $out_file]
