# Top session set-up and clock reports, on the routed partition's views

set partition_master iqse_partition
set log_clock_pin clk
set clock_layers M4-M7

# The routed partition's own mean insertion delay by clock and corner, as
# its view sessions measured it
proc partition_insertion {clock corner} {
    global partition_views
    set in [open $partition_views/$corner.log]
    set text [read $in]
    close $in
    if {![regexp "views: $corner $clock mean insertion (\\S+) ps" $text -> value]} {
        error "clock: no $clock insertion in $partition_views/$corner.log"
    }
    return $value
}

# With both corners in one session, OpenSTA takes a generated clock's early
# source latency from FF and its late one from SS at both corners, so the
# midpoint of every clk_adapt sink is early at SS and late at FF by about
# half the slow-to-fast difference up to the divider's gate (18 and 22 ps of
# a 40 ps difference on the release 1.0 top). Sign-off reads one corner at
# a time, so the reports take that half off.
proc adapt_source_error {{gate ""}} {
    global adapt_gate
    if {$gate eq ""} { set gate $adapt_gate }
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $gate/CLK] vertices] 0]
    set times {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) } [$path tag] -> corner]} { dict set times $corner [sta::time_sta_ui [$path arrival]] }
    }
    $paths finish
    return [expr {[dict get $times SS] - [dict get $times FF]}]
}

# The partitions' gates make no generated clock in a session of both corners
# (constraints, clk_adapt), so their pins need no correction.
proc corrected {clock corner latency {gate ""}} {
    global adapt_gate
    if {$gate ne "" && $gate ne $adapt_gate} { return $latency }
    if {$clock ne "clk_adapt"} { return $latency }
    set half [expr {[adapt_source_error $gate] / 2.0}]
    return [expr {$corner eq "FF" ? $latency - $half : $latency + $half}]
}

# The clock gate that drives a pin, through buffers
proc pin_gate {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [$inst getName] }
        if {![string match BUF* $master]} { return "" }
        set iterm [$inst findITerm A]
    }
}

# Partition clock pins of one clock
proc partition_clock_pins {clock} {
    global partition_master
    set pins {}
    foreach cell [get_cells -filter "ref_name == $partition_master"] {
        lappend pins [get_pins [get_full_name $cell]/$clock]
    }
    return $pins
}

# Register clock pins of the top's own registers
proc top_register_pins {clock} {
    global partition_master logram
    set pins {}
    foreach pin [register_clock_pins $clock] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in [list $partition_master $logram]} continue
        lappend pins $pin
    }
    return $pins
}

# Top registers, each partition's registers (pin latency and the view's
# insertion) and the log SRAMs, against the top's clk registers at each corner
proc report_top_clocks {name} {
    global out_dir flow_corners logram log_clock_pin
    set file $out_dir/$name.clocks.rpt
    set out [open $file w]
    foreach corner $flow_corners {
        set reference [mean_clock_arrival clk $corner]
        puts $out [format "%s reference: clk registers of the top, mean %.1f ps" $corner $reference]
        if {$corner eq "FF"} { puts $out [format "FF clk_adapt figures of the top less %.1f ps, SS ones plus as much, for the mixed source latency up to the divider" [expr {[adapt_source_error] / 2.0}]] }
        foreach clock {clk clk_adapt} {
            set times [lsort -real [lmap pin [top_register_pins $clock] { corrected $clock $corner [dict get [pin_latency $pin] $corner] }]]
            set mean [corrected $clock $corner [mean_clock_arrival $clock $corner]]
            puts $out [format "%s %-9s top registers  mean %6.1f ps (%+6.1f), %6.1f to %6.1f ps" \
                $corner $clock $mean [expr {$mean - $reference}] [lindex $times 0] [lindex $times end]]
        }
        foreach clock {clk clk_adapt} {
            set inside [partition_insertion $clock $corner]
            foreach pin [partition_clock_pins $clock] {
                set latency [corrected $clock $corner [dict get [pin_latency $pin] $corner] [pin_gate $pin]]
                set registers [expr {$latency + $inside}]
                puts $out [format "%s %-9s %-16s pin %6.1f ps, registers %6.1f ps (%+6.1f)" \
                    $corner $clock [get_full_name $pin] $latency $registers [expr {$registers - $reference}]]
            }
        }
        foreach cell [get_cells -hierarchical -filter "ref_name == $logram"] {
            set pin [get_pins [get_full_name $cell]/$log_clock_pin]
            set latency [dict get [pin_latency $pin] $corner]
            puts $out [format "%s clk       %-28s %6.1f ps (%+6.1f)" $corner [get_full_name $pin] $latency [expr {$latency - $reference}]]
        }
    }
    set worst 0.0
    foreach pin [all_registers -clock_pins] { set worst [expr {max($worst, [get_property $pin slew_max])}] }
    puts $out [format "worst clock pin slew %.1f ps, over all corners" $worst]
    close $out
    set in [open $file]
    puts [read $in]
    close $in
}
