# Top macros, sourced by the floorplan: partitions west to east, log SRAMs in the centre column

# Partitions in R0 between the north and south bands, with plain channels
# between 0 and 1 and between 2 and 3, and the centre column between 1 and 2.
set partition_y [expr {$core_y1 + $band_height}]
set x $core_x1
foreach p {0 1 2 3} {
    place_macro -macro_name u_part$p -location [list $x $partition_y] -orientation R0 -exact
    set part_x1($p) $x
    set part_x2($p) [expr {$x + $partition_width}]
    set x [expr {$part_x2($p) + ($p == 1 ? $centre_width : $channel_width)}]
}
set column_x1 $part_x2(1)
set column_x2 $part_x1(2)

# The channels hold no cells.
foreach {west east} {0 1 2 3} {
    create_blockage -region [list $part_x2($west) $partition_y $part_x1($east) [expr {$partition_y + $partition_height}]]
}

# Log SRAMs flush with the column's sides and centred on the strip, with
# their pins facing into the column: the tap log west (mirrored), the error
# log east.
set log_srams {}
foreach name {u_tap_log u_error_log} {
    set found ""
    foreach cell [get_cells -filter "ref_name == $logram"] {
        if {[string match $name.* [get_full_name $cell]]} { set found [get_full_name $cell] }
    }
    if {$found eq ""} { error "floorplan: no $logram under $name" }
    lappend log_srams $found
}
set master [[ord::get_db] findMaster $logram]
set logram_width [expr {[$master getWidth] / double($dbu)}]
set logram_height [expr {[$master getHeight] / double($dbu)}]
# Rows and M4 tracks meet every 4.32 um, so the SRAMs' pins stay on track.
set logram_y [snap [expr {($core_y1 + $core_y2 - $logram_height) / 2}] [expr {16 * $row_height}]]
place_macro -macro_name [lindex $log_srams 0] -location [list $column_x1 $logram_y] -orientation MY
place_macro -macro_name [lindex $log_srams 1] -location [list [expr {$column_x2 - $logram_width}] $logram_y] -orientation R0
