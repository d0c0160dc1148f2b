# Flat timing of iqse with every partition copy in place, one mode and one
# corner a session: sta -no_init -exit scripts/flat_timing.tcl with MODE,
# CORNER and REPORT set. Exits with status 1 on a miss and 2 on a missing input.
set ::env(LEVEL) top
source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set top_dir build/flow/top
if {[info exists ::env(TOP_DIR)]} { set top_dir $::env(TOP_DIR) }
set partition_dir build/flow/partition
set skew_budget 20.0

proc fail {status message} {
    puts "flat: $message"
    exit $status
}

foreach file [list $top_dir/6_final.v $top_dir/6_final.spef $partition_dir/6_final.v $partition_dir/6_final.spef] {
    if {![file exists $file]} { fail 2 "missing $file" }
}

# libraries
foreach lib [concat [cell_libs $corner] $macro_libs] { read_liberty $lib }

# netlists
read_verilog $partition_dir/6_final.v
read_verilog $top_dir/6_final.v
link_design $design
set copies [lsort [lmap cell [get_cells -filter "ref_name == iqse_partition"] { get_full_name $cell }]]
if {[llength $copies] != 4} { fail 2 "expected 4 partition copies, found [llength $copies]" }

# parasitics
# The top's SPEF holds its own nets, and each copy reads the partition's.
read_spef $top_dir/6_final.spef
foreach copy $copies { read_spef -path $copy $partition_dir/6_final.spef }

# constraints
set ::clock_tree_built 1
read_sdc [set sdc_${mode}(top)]
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# so in shift clk_adapt would start at the divider's output with no source
# latency. scan_en is left free here, which times the shift paths and the
# functional ones together at the shift period.
if {$mode eq "shift"} { unset_case_analysis [get_ports scan_en] }

# slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report.hold.rpt

# Clock arrival at the registers, by group: the top's own registers and
# each partition copy's, for each clock
set latencies [::clock_arrival::latencies]
set sums {}
dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
        set name [get_full_name $pin]
        set group top
        foreach copy $copies {
            if {[string first $copy/ $name] == 0} { set group $copy }
        }
        dict lappend sums "$clock $group" [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
}
set means {}
set spans {}
dict for {key values} $sums {
    dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set spans $key [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
if {![dict exists $means "clk top"]} { fail 2 "no register of the top on clk" }
set reference [dict get $means "clk top"]

set out [open $report.rpt w]
set failed 0
puts $out [format "flat %s %s setup WNS %.1f ps TNS %.1f ps" $mode $corner $setup_wns $setup_tns]
puts $out [format "flat %s %s hold WNS %.1f ps TNS %.1f ps" $mode $corner $hold_wns $hold_tns]
if {$setup_wns < 0 || $hold_wns < 0} { set failed 1 }
# The 20 ps between the levels protects hold, so it binds at the fast
# corner, and the slow corner's offsets are reported only.
foreach key [lsort [dict keys $means]] {
    set offset [expr {[dict get $means $key] - $reference}]
    set verdict [expr {abs($offset) <= $skew_budget ? "within" : "over"}]
    if {$corner ne "FF"} { set verdict "reported, $verdict" }
    if {$verdict eq "over"} { set failed 1 }
    lassign [dict get $spans $key] earliest latest
    puts $out [format "flat %s %s registers %-20s mean %6.1f ps, %+6.1f ps from the top's clk registers (%s %.0f ps), %6.1f to %6.1f ps" \
        $mode $corner $key [dict get $means $key] $offset $verdict $skew_budget $earliest $latest]
}
# Insertion delay and skew of every register of the design, by clock
foreach clock {clk clk_adapt} {
    set values {}
    dict for {key list} $sums { if {[lindex $key 0] eq $clock} { lappend values {*}$list } }
    if {![llength $values]} continue
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    puts $out [format "flat %s %s insertion %-9s %6.1f to %6.1f ps, skew %5.1f ps over %d registers" \
        $mode $corner $clock $earliest $latest [expr {$latest - $earliest}] [llength $values]]
}
# Clock pins of each partition, read at the first cells behind them. The
# partition is signed off with both pins at one time and 20 ps between its
# clocks, and the derate on the cells after the split takes about 1 ps of
# that at FF and 4 ps at SS (design review, G6).
set pin_gap_limit [dict get {FF 18.0 SS 16.0} $corner]
proc rise_arrival {pin} {
    set values {}
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {\^ \(clock prop} [$path tag]]} { lappend values [sta::time_sta_ui [$path arrival]] }
        }
        $paths finish
    }
    if {![llength $values]} { return "" }
    return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
}
foreach copy $copies {
    set arrivals {}
    foreach clock {clk clk_adapt} {
        set times {}
        foreach pin [get_pins -of_objects [get_nets $copy/$clock]] {
            if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
            set time [rise_arrival $pin]
            if {$time ne ""} { lappend times $time }
        }
        if {![llength $times]} { fail 2 "no clocked cell behind $copy/$clock" }
        dict set arrivals $clock [tcl::mathfunc::min {*}$times]
    }
    set gap [expr {[dict get $arrivals clk_adapt] - [dict get $arrivals clk]}]
    set verdict [expr {abs($gap) <= $pin_gap_limit ? "within" : "over"}]
    if {$verdict eq "over"} { set failed 1 }
    puts $out [format "flat %s %s clock pins %-8s clk %6.1f ps, clk_adapt %6.1f ps, %+5.1f ps apart (%s %.0f ps)" \
        $mode $corner $copy [dict get $arrivals clk] [dict get $arrivals clk_adapt] $gap $verdict $pin_gap_limit]
}
foreach clock {clk clk_adapt} {
    foreach group [concat top $copies] {
        if {![dict exists $means "$clock $group"]} {
            puts $out "flat $mode $corner registers $clock $group: none found"
            set failed 1
        }
    }
}
puts $out "flat $mode $corner: [expr {$failed ? "FAIL" : "PASS"}]"
close $out
set in [open $report.rpt]
puts -nonewline [read $in]
close $in
exit $failed
