# Spare cell clusters, sourced by the scan swap stage after the floorplan's area sum
#
# Each cluster holds the level's fixed mix (spare_mix), packed into rows of
# at most spare_row_width. The cluster centres lie on a grid over the
# partition's core, or over the top's centre column, with more in the
# north and the south band on each side of the column (spare_band_boxes).
# The rest of the top's bands gets none, because a spare flop there is a
# clock sink far from any register, which broke the clock slew and port
# skew limits at sign-off when it was tried. A centre that falls on a
# macro, its halo, a hold-buffer band, a channel or a tap moves to the
# nearest free place.
# Cells are fixed, and all but the flops are marked dont_touch after
# they are tied, so that repair and buffer removal leave them alone. Spare
# flops get their clock at the scan stitch and stay free of dont_touch,
# since the tree and the chains must connect them.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]

proc dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# mix
set mix {}
foreach {name count} $spare_mix($level) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    for {set i 0} {$i < $count} {incr i} { lappend mix $master }
}
set inputs 0
foreach master $mix {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK SE SI}} { incr inputs }
    }
}
set tie_master [$db findMaster $spare_tie]
set ties [expr {($inputs + $spare_tie_loads - 1) / $spare_tie_loads}]
for {set i 0} {$i < $ties} {incr i} { lappend mix $tie_master }
set cluster_area 0.0
foreach master $mix {
    set cluster_area [expr {$cluster_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Rows of the cluster, widest cells first
set cluster_rows {}
set row {}
set row_width 0
foreach master [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $mix] {
    if {$row_width + [$master getWidth] > [dbu $spare_row_width] && [llength $row]} {
        lappend cluster_rows $row
        set row {}
        set row_width 0
    }
    lappend row $master
    incr row_width [$master getWidth]
}
lappend cluster_rows $row
set cluster_width 0
foreach row $cluster_rows {
    set width 0
    foreach master $row { incr width [$master getWidth] }
    set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_height [expr {[llength $cluster_rows] * $row_step}]
puts [format "spares: cluster of %d cells in %d rows, %.2f um2, %.2f x %.2f um" [llength $mix] [llength $cluster_rows] \
    $cluster_area [expr {$cluster_width / double($dbu)}] [expr {$cluster_height / double($dbu)}]]

# placement rows by their lower edge
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Obstacles: placed cells, macros with their halo, and blockages
set halo [dbu $macro_halo]
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend obstacles [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc row_orient {x y width} {
    global rows_at
    if {![dict exists $rows_at $y]} { return "" }
    foreach row [dict get $rows_at $y] {
        lassign $row x1 x2 orient
        if {$x >= $x1 && $x + $width <= $x2} { return [list $orient $x1] }
    }
    return ""
}

proc is_free {box near} {
    lassign $box x1 y1 x2 y2
    foreach other $near {
        lassign $other ox1 oy1 ox2 oy2
        if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} { return 0 }
    }
    return 1
}

# The free origin nearest to a target centre, searched over the rows and
# sites within spare_pitch of it.
proc find_place {tx ty} {
    global rows_at obstacles cluster_rows cluster_width cluster_height row_step site_step spare_pitch level
    set reach [dbu $spare_pitch($level)]
    set near {}
    foreach box $obstacles {
        lassign $box x1 y1 x2 y2
        if {$x2 < $tx - 2 * $reach || $x1 > $tx + 2 * $reach || $y2 < $ty - 2 * $reach || $y1 > $ty + 2 * $reach} continue
        lappend near $box
    }
    set candidates {}
    foreach y [dict keys $rows_at] {
        set dy [expr {$y + $cluster_height / 2.0 - $ty}]
        if {abs($dy) > $reach} continue
        for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx [expr {8 * $site_step}]} {
            lappend candidates [list [expr {hypot($dx, $dy)}] [expr {round($tx + $dx - $cluster_width / 2.0)}] $y]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x y
        set origin [row_orient $x $y $cluster_width]
        if {$origin eq ""} continue
        set x [expr {[lindex $origin 1] + (($x - [lindex $origin 1]) / $site_step) * $site_step}]
        set fits 1
        for {set r 0} {$r < [llength $cluster_rows]} {incr r} {
            if {[row_orient $x [expr {$y + $r * $row_step}] $cluster_width] eq ""} { set fits 0; break }
        }
        if {!$fits} continue
        set box [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]
        if {[is_free $box $near]} { return $box }
    }
    error "spares: no free place within $spare_pitch($level) um of ($tx, $ty)"
}

# Cluster centres
# A region is a box and the grid's pitch across and along it.
set core [$block getCoreArea]
set regions {}
if {$level eq "partition"} {
    lappend regions [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] $spare_pitch($level) $spare_pitch_along($level)]
} else {
    set column_x1 [[[$block findInst u_part1] getBBox] xMax]
    set column_x2 [[[$block findInst u_part2] getBBox] xMin]
    lappend regions [list $column_x1 [$core yMin] $column_x2 [$core yMax] $spare_pitch($level) $spare_pitch_along($level)]

    # The placer pulls some registers of the column out into the bands
    # beside it: tap adaptation capture registers north, towards the
    # partitions' adapt_ pins, and the answer delay line south, towards the
    # answer's fec_ pins.
    set north_y [[[$block findInst u_part0] getBBox] yMax]
    set south_y [[[$block findInst u_part0] getBBox] yMin]
    foreach {band y1 y2} [list north $north_y [$core yMax] south [$core yMin] $south_y] {
        set width [dbu [expr {$spare_band_boxes($band) * $spare_band_width}]]
        lappend regions [list [expr {$column_x1 - $width}] $y1 $column_x1 $y2 $spare_band_width $spare_band_width]
        lappend regions [list $column_x2 $y1 [expr {$column_x2 + $width}] $y2 $spare_band_width $spare_band_width]
    }
}
set centres {}
foreach region $regions {
    lassign $region x1 y1 x2 y2 pitch pitch_along
    set columns [expr {int(ceil(($x2 - $x1) / double([dbu $pitch])))}]
    set lines [expr {int(ceil(($y2 - $y1) / double([dbu $pitch_along])))}]
    for {set j 0} {$j < $lines} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            lappend centres [list [expr {$x1 + ($i + 0.5) * ($x2 - $x1) / $columns}] [expr {$y1 + ($j + 0.5) * ($y2 - $y1) / $lines}]]
        }
    }
}

# Clusters
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set index 0
set protected {}
set protected_nets {}
set report [open $out_dir/spares.rpt w]
foreach centre $centres {
    lassign $centre tx ty
    lassign [find_place $tx $ty] x y x2 y2
    lappend obstacles [list $x $y $x2 $y2]
    set name [format "%s%02d" $spare_prefix $index]
    set cells {}
    set tie_cells {}
    set count [dict create]
    set row_y $y
    foreach row $cluster_rows {
        set cell_x $x
        lassign [row_orient $x $row_y $cluster_width] orient
        foreach master $row {
            set kind [regsub {_ASAP7_75t_[LR]$} [$master getName] ""]
            dict incr count $kind
            set inst [odb::dbInst_create $block $master [format "%s_%s_%d" $name $kind [dict get $count $kind]]]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            incr cell_x [$master getWidth]
            if {$master eq $tie_master} { lappend tie_cells $inst } else { lappend cells $inst }
        }
        incr row_y $row_step
    }

    # Tie every logic input low, round the cluster's ties.
    set tie_nets {}
    foreach tie $tie_cells {
        set net [odb::dbNet_create $block "[$tie getName]_net"]
        [$tie findITerm L] connect $net
        lappend tie_nets $net
    }
    set load 0
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
            switch [$mterm getName] {
                SE { $iterm connect $scan_enable }
                CLK - SI { }
                default {
                    $iterm connect [lindex $tie_nets [expr {$load / $spare_tie_loads}]]
                    incr load
                }
            }
        }
    }
    foreach inst [concat $cells $tie_cells] {
        if {![[$inst getMaster] isSequential]} { lappend protected $inst }
    }
    lappend protected_nets {*}$tie_nets
    puts $report [format "%s at %.3f %.3f %.3f %.3f, %d cells" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] [expr {[llength $cells] + [llength $tie_cells]}]]
    incr index
}
close $report

# Supplies first, since global connection skips dont_touch cells.
global_connect
foreach inst $protected { $inst setDoNotTouch 1 }
foreach net $protected_nets { $net setDoNotTouch 1 }
puts [format "spares: %d clusters, %.1f um2" $index [expr {$index * $cluster_area}]]
