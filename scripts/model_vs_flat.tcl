# Port timing of one level from its timing model or from flat timing, for
# scripts/model_vs_flat.py: sta -no_init -exit scripts/model_vs_flat.tcl with
# LEVEL, SESSION (flat or model), MODE, CORNER, CLOCK, CONDITION and OUT set,
# and MODEL (the Liberty) in a model session. Exits with status 2 on a
# missing input.
#
# Both sessions give every data port a zero external delay against CLOCK
# at its port, cut the paths of the level's other clock port, and keep the
# mode's uncertainty and derates, the model's cell derated like any other.
# A port's slack is then what the level leaves to its surroundings:
#   input, setup:  the latest arrival after the clock edge that meets setup
#   input, hold:   the earliest arrival after the clock edge that meets hold
#   output, setup: the period less the clock-to-output delay
#   output, hold:  the fastest clock-to-output delay
# CONDITION sdc drives every input, clocks too, with the SDC's BUFx2 and
# loads the outputs with its 5 fF. CONDITION slow sets 150 ps at every data input, 60 ps at the
# clock ports and 20 fF on the outputs, between the model's table points.
# CONDITION top sets each partition pin to the slowest transition and the
# largest load that the top gives it (BOUNDARY, from scripts/boundary.tcl).
source flow/settings.tcl
source scripts/port_timing.tcl
set session $::env(SESSION)
set mode $::env(MODE)
set corner $::env(CORNER)
set clock $::env(CLOCK)
set condition $::env(CONDITION)
set out_file $::env(OUT)
set scratch_dir [file dirname $out_file]

if {$session eq "flat"} {
    read_flat_level $level $corner
    read_mode_clocks $level $mode $scratch_dir
} elseif {$session eq "model"} {
    set model $::env(MODEL)
    set netlist build/flow/$level/6_final.v
    foreach file [list $model $netlist] {
        if {![file exists $file]} { fail "missing $file" }
    }
    foreach lib [concat [cell_libs $corner] $macro_libs] { read_liberty $lib }
    read_liberty $model

    # A wrapper with the level's ports, taken from the declarations that
    # follow the module line of its netlist
    set in [open $netlist]
    set declarations {}
    set names {}
    set inside 0
    while {[gets $in line] >= 0} {
        if {!$inside} {
            set inside [regexp "^module $design\\M" $line]
            continue
        }
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line whole direction range name]} {
            lappend declarations "    $direction $range $name;"
            lappend names $name
        } elseif {[regexp {^\s*(wire|reg|assign|[A-Za-z_][A-Za-z0-9_]*\s+[A-Za-z_\\])} $line] && [llength $names]} {
            break
        }
    }
    close $in
    if {![llength $names]} { fail "no ports of $design in $netlist" }
    foreach name [port_clocks $level] {
        if {$name ni $names} { fail "no $name port in $netlist" }
    }
    set wrapper $scratch_dir/model_wrapper_$level.[pid].v
    set out [open $wrapper w]
    puts $out "module model_wrapper ([join $names {, }]);"
    puts $out [join $declarations "\n"]
    puts $out "    $design u_model ([join [lmap name $names { string cat ".$name" "($name)" }] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design model_wrapper

    if {$level eq "partition"} {
        # The partition's mode SDC names only its ports and library cells.
        read_mode_clocks $level $mode $scratch_dir
    } else {
        # The top's SDC names its own clock gates, so the model session
        # takes the clock, margins and derates that it sets at the port.
        upvar #0 sdc_$mode sdc_files
        set in [open $sdc_files(top)]
        set text [read $in]
        close $in
        if {![regexp {create_clock -name clk -period (\S+) \[get_ports clk\]} $text whole period]} {
            fail "no clk in $sdc_files(top)"
        }
        create_clock -name clk -period $period [get_ports clk]
        set_propagated_clock [all_clocks]
        set_clock_uncertainty -setup 35 [get_clocks clk]
        set_clock_uncertainty -hold 8 [get_clocks clk]
        set_timing_derate -early 0.95 -cell_delay
        set_timing_derate -late 1.05 -cell_delay
        set_timing_derate -early 0.95 -net_delay
        set_timing_derate -late 1.05 -net_delay
    }
} else {
    fail "SESSION must be flat or model, not $session"
}
if {$clock ni [port_clocks $level]} { fail "$clock is not a clock port of $level" }
time_against $level $clock

set inputs [data_inputs $level]
set outputs [data_outputs]
if {![llength $inputs] || ![llength $outputs]} { fail "no data ports found" }
if {$condition eq "sdc"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $inputs [get_ports [port_clocks $level]]]
    set_load 5 $outputs
} elseif {$condition eq "slow"} {
    set_input_transition 150 $inputs
    set_input_transition 60 [get_ports [port_clocks $level]]
    set_load 20 $outputs
} elseif {$condition eq "top"} {
    set boundary $::env(BOUNDARY)
    if {![file exists $boundary]} { fail "missing $boundary" }
    set in [open $boundary]
    set count 0
    foreach line [split [read $in] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 3 || [lindex $line 0] ni {slew load}} { fail "$boundary: unparsed line: $line" }
        lassign $line kind pin value
        set port [get_ports -quiet $pin]
        if {$port eq ""} { fail "$boundary: no port $pin" }
        if {$kind eq "slew"} { set_input_transition $value $port } else { set_load $value $port }
        incr count
    }
    close $in
    if {$count != [llength [get_ports *]]} { fail "$boundary gives $count of [llength [get_ports *]] ports" }
} else {
    fail "CONDITION must be sdc, slow or top, not $condition"
}
if {$session eq "flat"} { read_flat_parasitics $level }

# one line a port bit: name, kind, setup and hold slack in ps ("none" for no path)
set out [open $out_file w]
puts $out "# $level $session $mode $corner $clock $condition: port kind setup_ps hold_ps"
foreach port [concat $inputs $outputs] {
    set kind [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    puts $out "[get_full_name $port] $kind [port_slack $port slack_max] [port_slack $port slack_min]"
}
close $out
puts "model_vs_flat: $level $session $mode $corner $clock $condition wrote [expr {[llength $inputs] + [llength $outputs]}] ports to $out_file"
