# Feed points of the top's grid for signoff's [power] sources: two rows on
# every M9 strap of each rail, 40 um apart and centred on the strip. The
# straps are 40 um apart per rail and VSS sits 20 um from VDD, so the points
# form the 40 um grid per rail that the integration notes assume.
# openroad -exit scripts/feed_points.tcl with DB set; prints TOML.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set rows [list [expr {$middle - 20.0}] [expr {$middle + 20.0}]]

foreach name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M9"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            foreach y $rows {
                if {$y * $dbu < [$box yMin] || $y * $dbu > [$box yMax]} { error "feed point $x $y is off the $name strap" }
                lappend points [list $x $y]
            }
        }
    }
    if {![llength $points]} { error "no M9 strap on $name" }
    set points [lsort -real -index 0 $points]
    puts "sources.$name = \["
    foreach point $points { puts [format "    \[\"M9\", %.3f, %.3f\]," {*}$point] }
    puts "\]"
}
