# Session set-up and clock reports for the stages after the clock tree

set stage_threads 6
set clock_layers M4-M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# The platform's clock wire estimate is 51 ohm/um, but the tree is routed on
# M4 and M5 at about 20, so the stock value lengthens every clock path.
proc clock_wires {} {
    global clock_layers
    set_routing_layers -clock $clock_layers
    set_wire_rc -clock -layers {M4 M5}
}

# Stage set-up as in open_stage, without the SDC. Port budgets count from
# the registers' mean clock arrival, so each stage reads the SDC once the
# parasitics that it is judged on are in place.
proc open_clocked_stage {name} {
    global out_dir rc_script stage_threads dont_use level min_layer max_layer
    mark_flow_session
    set_thread_count $stage_threads
    read_db $out_dir/$name.odb
    read_libraries
    set_dont_use $dont_use
    source $rc_script
    set_routing_layers -signal $min_layer($level)-$max_layer($level)
    clock_wires
}

proc read_clocked_sdc {} {
    global sdc
    set ::clock_tree_built 1
    read_sdc $sdc
}

# Hold is repaired to 15 ps. Extraction after routing took 7 ps from the
# global-route figure, and flat timing at the top reads hold inside a block
# 4 to 6 ps worse than the block alone.
set hold_margin 15

# Register clock pins of one clock, SRAMs left out
proc register_clock_pins {clock} {
    global regfile
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $regfile} continue
        lappend pins $pin
    }
    return $pins
}

# Rising clock arrival at a pin by corner, in ps, midway between early and late
proc pin_latency {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> corner]} {
                dict lappend times $corner [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    return [dict map {corner values} $times { expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2} }]
}

# Insertion delay and skew of each clock at each corner, and the SRAM clock
# pins against the registers' mean
proc report_clock_tree {name} {
    global out_dir flow_corners regfile
    set file $out_dir/$name.clocks.rpt
    set out [open $file w]
    foreach clock {clk clk_adapt} {
        set latencies [lmap pin [register_clock_pins $clock] { pin_latency $pin }]
        foreach corner $flow_corners {
            set mean [mean_clock_arrival $clock $corner]
            set times [lsort -real [lmap latency $latencies { dict get $latency $corner }]]
            puts $out [format "%s %-9s mean insertion %6.1f ps, registers %6.1f to %6.1f ps, %4.1f ps off the mean at most" \
                $corner $clock $mean [lindex $times 0] [lindex $times end] \
                [expr {max($mean - [lindex $times 0], [lindex $times end] - $mean)}]]
        }
    }
    set worst 0.0
    foreach pin [all_registers -clock_pins] { set worst [expr {max($worst, [get_property $pin slew_max])}] }
    puts $out [format "worst clock pin slew %.1f ps, over all corners" $worst]
    foreach cell [get_cells -hierarchical -filter "ref_name == $regfile"] {
        foreach pin {wclk rclk} {
            set latency [pin_latency [get_pins [get_full_name $cell]/$pin]]
            foreach corner $flow_corners {
                puts $out [format "%s %-36s %6.1f ps" $corner [get_full_name $cell]/$pin [dict get $latency $corner]]
            }
        }
    }
    close $out
    foreach corner $flow_corners {
        report_clock_latency -clocks {clk clk_adapt} -scenes $corner -digits 1 >> $file
    }
    set in [open $file]
    puts [read $in]
    close $in
}
