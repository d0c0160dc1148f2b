# Pin placement by query, sourced by the floorplan

set die [$block getDieArea]
set die_x1 [expr {[$die xMin] / double($dbu)}]
set die_x2 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMin] / double($dbu)}]
set die_y2 [expr {[$die yMax] / double($dbu)}]
set die_middle [expr {($die_x1 + $die_x2) / 2}]

# Bits of a bus, lowest first, or a slice of it.
proc bits {bus first last} {
    set names {}
    for {set i $first} {$i <= $last} {incr i} { lappend names "$bus\[$i\]" }
    return $names
}

# Vertical pin tracks in [x1, x2] that keep clear of the M5 supply straps.
proc free_tracks {x1 x2} {
    global pin_track_pitch pin_track_offset core_x1 strap_offset strap_pitch strap_width strap_spacing pin_width
    set clear [expr {$strap_spacing + $pin_width / 2}]
    set tracks {}
    set first [expr {int(ceil(($x1 - $pin_track_offset) / $pin_track_pitch))}]
    set last [expr {int(floor(($x2 - $pin_track_offset) / $pin_track_pitch))}]
    for {set i $first} {$i <= $last} {incr i} {
        set x [expr {$pin_track_offset + $i * $pin_track_pitch}]
        set phase [expr {fmod($x - $core_x1 - $strap_offset, $strap_pitch)}]
        if {$phase < 0} { set phase [expr {$phase + $strap_pitch}] }
        set pair [expr {2 * $strap_width + $strap_spacing}]
        if {$phase > $strap_pitch - $clear || $phase < $pair + $clear} continue
        lappend tracks $x
    }
    return $tracks
}

# Spread pins west to east over [x1, x2] on the north or south edge.
proc place_row {names edge x1 x2} {
    global die_y1 die_y2 pin_layer_vertical pin_width pin_length pin_spacing_tracks
    set tracks [free_tracks $x1 $x2]
    set count [llength $names]
    if {$count == 0} return
    if {[llength $tracks] < $count * $pin_spacing_tracks} {
        error "pins: $count pins need [expr {$count * $pin_spacing_tracks}] tracks in $x1 to $x2, only [llength $tracks] free"
    }
    set step [expr {double([llength $tracks]) / $count}]
    set y [expr {$edge eq "north" ? $die_y2 - $pin_length / 2 : $die_y1 + $pin_length / 2}]
    set i 0
    foreach name $names {
        if {[get_ports -quiet $name] eq ""} { error "pins: no port $name" }
        set x [lindex $tracks [expr {int(($i + 0.5) * $step)}]]
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $y] \
            -pin_size [list $pin_width $pin_length] -placed_status
        incr i
    }
}

# Width that a group of pins needs at the closest spacing, with some slack.
proc group_width {names} {
    global pin_track_pitch pin_spacing_tracks strap_pitch strap_width strap_spacing
    set free [expr {1.0 - (2 * $strap_width + 3 * $strap_spacing) / $strap_pitch}]
    return [expr {1.2 * [llength $names] * $pin_spacing_tracks * $pin_track_pitch / $free}]
}

if {$level eq "partition"} {
    # Slots 0 and 1 go west of the middle group, slots 2 and 3 east of it,
    # X then Y within a slot.
    set west {}
    set east {}
    foreach slot {0 1 2 3} {
        set first [expr {12 * $slot}]
        set last [expr {$first + 11}]
        set names [concat [bits in_x $first $last] [bits in_y $first $last]]
        if {$slot < 2} { lappend west {*}$names } else { lappend east {*}$names }
    }

    # Middle group: X loop and adaptation ports west of the clocks, Y east.
    set middle [concat \
        [bits loop_sincos_x 0 17] [bits loop_perr_x 0 9] \
        [bits adapt_tap_data 0 19] adapt_tap_valid adapt_window adapt_restart \
        [bits scan_in 0 7] scan_en \
        in_valid in_overhead clk clk_adapt rst_n \
        [bits scan_out 0 7] \
        adapt_grad_valid adapt_grad_update [bits adapt_grad_data 0 37] \
        [bits loop_perr_y 0 9] [bits loop_sincos_y 0 17]]
    set half [expr {[group_width $middle] / 2}]
    set middle_x1 [expr {$die_middle - $half}]
    set middle_x2 [expr {$die_middle + $half}]
    set edge_clear 2.0
    place_row $west north [expr {$die_x1 + $edge_clear}] [expr {$middle_x1 - 1.0}]
    place_row $middle north $middle_x1 $middle_x2
    place_row $east north [expr {$middle_x2 + 1.0}] [expr {$die_x2 - $edge_clear}]

    # Outputs in symbol order: a, then b, each X soft, X decision, Y soft, Y decision.
    set south {}
    foreach symbol {0 1} {
        lappend south {*}[bits out_x_soft [expr {16 * $symbol}] [expr {16 * $symbol + 15}]]
        lappend south {*}[bits out_x_dec [expr {4 * $symbol}] [expr {4 * $symbol + 3}]]
        lappend south {*}[bits out_y_soft [expr {16 * $symbol}] [expr {16 * $symbol + 15}]]
        lappend south {*}[bits out_y_dec [expr {4 * $symbol}] [expr {4 * $symbol + 3}]]
    }
    place_row $south south [expr {$die_x1 + $edge_clear}] [expr {$die_x2 - $edge_clear}]
} else {
    source flow/pins_top.tcl
}

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} { error "pins: [llength $unplaced] ports not placed: [lrange $unplaced 0 9]" }
