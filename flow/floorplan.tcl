# Floorplan: outline, macros, pins, taps and power grid
source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads

read_lefs
read_libraries
read_verilog $out_dir/1_synth.v
link_design $design
set_dont_use $dont_use
read_sdc $sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

# ABC's buffers are dropped, since repair buffers again on placed wires.
remove_buffers

# area from synthesis, with the scan flops that the swap brings
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        if {[$master getName] ne "iqse_partition"} { set macro_area [expr {$macro_area + $area}] }
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $flop_pattern [$master getName] -> drive vt]} {
        set scan_master [format $scan_flop_format $drive $vt]
        set cell_area [expr {$cell_area + [master_area $scan_master] - $area}]
    }
}
puts [format "floorplan: cells %.1f um2 with scan, macros %.1f um2" $cell_area $macro_area]

# outline
# The partition's die is the fixed outline. Its netlist must fit at no more
# than the start utilization, and starts lower where it has shrunk since the
# outline was fixed. The top is a strip of four partitions and the centre
# column, with a band for port buffers along each long edge. The column holds
# the top's own logic and log SRAMs at the start utilization, and is never
# narrower than 55 um.
if {$level eq "partition"} {
    lassign $fixed_die($level) die_width die_height
    set margin_x $core_margin
    set core_width [expr {$die_width - 2 * $margin_x}]
    set core_height [expr {$die_height - 2 * $core_margin}]
    set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
    puts [format "floorplan: start utilization %.1f%%" [expr {100 * $utilization}]]
    if {$utilization > $start_utilization} {
        error [format "floorplan: the netlist needs %.1f%% of the fixed outline, over %.1f%%" [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
    }
} else {
    set partition_master [[ord::get_db] findMaster iqse_partition]
    set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
    set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
    set channel_width [expr {ceil($channel_width / $block_pitch) * $block_pitch}]
    set column_area [expr {($cell_area + $macro_area) / $start_utilization}]
    set centre_width [expr {max($centre_width, $column_area / ($partition_height + 2 * $band_height))}]
    set centre_width [expr {ceil($centre_width / $block_pitch) * $block_pitch}]
    puts [format "floorplan: centre column %.3f um, channels %.3f um" $centre_width $channel_width]
    set margin_x [expr {ceil($core_margin / $block_pitch) * $block_pitch}]
    set core_width [expr {4 * $partition_width + 2 * $channel_width + $centre_width}]
    set core_height [expr {$partition_height + 2 * $band_height}]
    set die_width [expr {$core_width + 2 * $margin_x}]
    set die_height [expr {$core_height + 2 * $core_margin}]
}
lassign $fixed_die($level) fixed_width fixed_height
if {abs($die_width - $fixed_width) > 0.001 || abs($die_height - $fixed_height) > 0.001} {
    error [format "floorplan: die %.3f x %.3f um, but the outline is fixed at %.3f x %.3f um" $die_width $die_height $fixed_width $fixed_height]
}
set core_x1 $margin_x
set core_y1 $core_margin
set core_x2 [expr {$margin_x + $core_width}]
set core_y2 [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x1 $core_y1 $core_x2 $core_y2]
source $kit/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

# macros
if {$level eq "partition"} {
    # Window SRAMs flush with the west edge, X above Y, mirrored so that their
    # pins face east into the logic.
    set regfiles {}
    foreach cell [get_cells -filter "ref_name == $regfile"] { lappend regfiles [get_full_name $cell] }
    set regfiles [lsort $regfiles]
    if {[llength $regfiles] != 2 || ![string match *_x.* [lindex $regfiles 0]] || ![string match *_y.* [lindex $regfiles 1]]} {
        error "floorplan: expected one window SRAM per polarization, found $regfiles"
    }
    set master [[ord::get_db] findMaster $regfile]
    set macro_height [expr {[$master getHeight] / double($dbu)}]
    set gap [snap [expr {($core_height - 2 * $macro_height) / 3}] $row_height]
    set y_south [expr {$core_y1 + $gap}]
    set y_north [snap [expr {$core_y2 - $gap - $macro_height}] $row_height]
    place_macro -macro_name [lindex $regfiles 0] -location [list $core_x1 $y_north] -orientation MY
    place_macro -macro_name [lindex $regfiles 1] -location [list $core_x1 $y_south] -orientation MY
} else {
    source flow/floorplan_top.tcl
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# taps
# Row pieces narrower than a channel are dropped, which empties the channels
# between partitions.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_[lindex $vts 0] \
    -endcap_master TAPCELL_ASAP7_75t_[lindex $vts 0] \
    -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width $channel_width

# Room for hold buffers along each SRAM's pin edge. The global placer keeps
# the band clear, and legalizing may fill it up to this density.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ni [list $regfile $logram]} continue
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set band [list [expr {$x2 + $macro_halo}] $y1 [expr {$x2 + $macro_halo + $hold_band_width}] $y2]
    } else {
        set band [list [expr {$x1 - $macro_halo - $hold_band_width}] $y1 [expr {$x1 - $macro_halo}] $y2]
    }
    create_blockage -region $band -max_density $hold_band_density
}

# pins
source flow/pins.tcl

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer($level)
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
if {$level eq "top"} {
    source flow/pdn_top.tcl
}
# The SRAMs' M4 supply pins are joined by the M5 straps that run over them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $regfile $logram] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

report_stage 2_floorplan
save_stage 2_floorplan
