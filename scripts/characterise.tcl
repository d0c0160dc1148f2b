# Port timing of one level from its final netlists and parasitics, over a
# grid of clock transitions, data transitions and output loads, for the
# timing models that scripts/timing_model.py writes. One mode, corner and
# clock port a session: sta -no_init -exit scripts/characterise.tcl with
# LEVEL, MODE, CORNER, CLOCK and OUT set. Exits with status 2 on a missing input.
#
# Every data port is timed at zero external delay against CLOCK at its
# port, with no uncertainty, so that each slack gives an arc directly:
#   input setup constraint   period - setup slack
#   input hold constraint    - hold slack
#   output late delay        period - setup slack
#   output early delay       hold slack
# Each holds the SDC's derates. The clock port's period is the relation
# of every check here: the clocks that it launches or captures against
# rise on its edges.
source flow/settings.tcl
source scripts/port_timing.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set clock $::env(CLOCK)
set out_file $::env(OUT)
if {$clock ni [port_clocks $level]} { fail "$clock is not a clock port of $level" }

read_flat_level $level $corner
read_mode_clocks $level $mode [file dirname $out_file]
foreach from [all_clocks] {
    set_clock_uncertainty -setup 0 $from
    set_clock_uncertainty -hold 0 $from
    foreach to [all_clocks] {
        set_clock_uncertainty -setup 0 -from $from -to $to
        set_clock_uncertainty -hold 0 -from $from -to $to
    }
}
time_against $level $clock
set period [get_property [get_clocks $clock] period]

# grid (ps, fF)
# The top gives the partition's inputs up to about 260 ps and its clock
# pins about 30 ps at SS. Each load reads the parasitics again.
set clock_slews {1 10 20 30 45 65 100}
set data_slews {1 10 20 35 50 75 100 135 170 210 260 320}
set loads {1 2.5 5 10 20 35 60 100}

set inputs [data_inputs $level]
set outputs [data_outputs]
set out [open $out_file w]
puts $out "# $level $mode $corner against $clock, period $period ps"
puts $out "index clock_slew $clock_slews"
puts $out "index data_slew $data_slews"
puts $out "index load $loads"

proc write_inputs {clock_slew step} {
    global out inputs clock period
    foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set setup [port_slack $port slack_max_$edge]
            set hold [port_slack $port slack_min_$edge]
            if {$setup ne "none"} { puts $out "setup $name $clock $edge $clock_slew $step [format %.3f [expr {$period - $setup}]]" }
            if {$hold ne "none"} { puts $out "hold $name $clock $edge $clock_slew $step [format %.3f [expr {-$hold}]]" }
        }
    }
}

proc write_outputs {clock_slew step} {
    global out outputs clock period
    foreach port $outputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set setup [port_slack $port slack_max_$edge]
            set hold [port_slack $port slack_min_$edge]
            if {$setup ne "none"} {
                puts $out "late $name $clock $edge $clock_slew $step [format %.3f [expr {$period - $setup}]]"
                puts $out "late_slew $name $clock $edge $clock_slew $step [format %.3f [get_property $port slew_max_$edge]]"
            }
            if {$hold ne "none"} {
                puts $out "early $name $clock $edge $clock_slew $step $hold"
                puts $out "early_slew $name $clock $edge $clock_slew $step [format %.3f [get_property $port slew_min_$edge]]"
            }
        }
    }
}

# OpenSTA keeps the clock network's delays after a new transition at a
# clock port, until delays_invalid or a new read of the parasitics.
proc set_clock_slew {clock_slew} {
    global level
    set_input_transition $clock_slew [get_ports [port_clocks $level]]
    sta::delays_invalid
}

# inputs, and the outputs at the first load
set_load [lindex $loads 0] $outputs
read_flat_parasitics $level
foreach clock_slew $clock_slews {
    set_clock_slew $clock_slew
    for {set step 0} {$step < [llength $data_slews]} {incr step} {
        set_input_transition [lindex $data_slews $step] $inputs
        write_inputs $clock_slew $step
    }
    write_outputs $clock_slew 0
}

# outputs at the other loads
for {set step 1} {$step < [llength $loads]} {incr step} {
    set_load [lindex $loads $step] $outputs
    read_flat_parasitics $level
    foreach clock_slew $clock_slews {
        set_clock_slew $clock_slew
        write_outputs $clock_slew $step
    }
}
close $out
puts "characterise: $level $mode $corner against $clock, [llength $inputs] inputs and [llength $outputs] outputs written to $out_file"
