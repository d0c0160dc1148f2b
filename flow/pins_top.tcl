# Top pins, sourced by the pin placement: each partition's slots above it and
# its symbols below it, clock, reset, flags and scan at the column

# carrier recovery
set slots {{0 1 2} {3 4} {5 6} {7 8 9}}
foreach p {0 1 2 3} {
    set names {}
    foreach slot [lindex $slots $p] {
        set first [expr {12 * $slot}]
        lappend names {*}[bits rx_x $first [expr {$first + 11}]] {*}[bits rx_y $first [expr {$first + 11}]]
    }
    place_row $names north [expr {$part_x1($p) + 1.0}] [expr {$part_x2($p) - 1.0}]
}

# FEC decoder
foreach p {0 1 2 3} {
    set names {}
    foreach symbol [list [expr {2 * $p}] [expr {2 * $p + 1}]] {
        lappend names {*}[bits fec_x_soft [expr {16 * $symbol}] [expr {16 * $symbol + 15}]]
        lappend names {*}[bits fec_x_dec [expr {4 * $symbol}] [expr {4 * $symbol + 3}]]
        lappend names {*}[bits fec_y_soft [expr {16 * $symbol}] [expr {16 * $symbol + 15}]]
        lappend names {*}[bits fec_y_dec [expr {4 * $symbol}] [expr {4 * $symbol + 3}]]
    }
    place_row $names south [expr {$part_x1($p) + 1.0}] [expr {$part_x2($p) - 1.0}]
}

# column
set middle [concat [bits scan_in 0 35] scan_en rx_valid rx_overhead clk rst_n [bits scan_out 0 35]]
set half [expr {[group_width $middle] / 2}]
place_row $middle north [expr {$die_middle - $half}] [expr {$die_middle + $half}]
set half [expr {[group_width {fec_valid fec_overhead}] / 2}]
place_row {fec_valid fec_overhead} south [expr {$die_middle - $half}] [expr {$die_middle + $half}]
