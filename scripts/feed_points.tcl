# Feed points of the top's grid for signoff's [power] sources. The bumps sit
# in two rows 40 um apart, centred on the strip, over every M9 column of
# each rail. The columns are 40 um apart per rail and VSS sits 20 um from
# VDD, so the bumps form the 40 um grid per rail that the integration notes
# assume. A bump is a 16 um pad over its column, so it feeds every finger of
# the column at points 2 um apart along the 16 um under the pad. M9 is thin,
# and one point a bump reads about twice the drop of the pad.
# openroad -exit scripts/feed_points.tcl with DB set; prints TOML.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set rows [list [expr {$middle - 20.0}] [expr {$middle + 20.0}]]
set pad 16.0

foreach name {VDD VSS} {
    set fingers {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M9"} continue
            lappend fingers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    if {![llength $fingers]} { error "no M9 strap on $name" }

    # columns: fingers less than a pad apart
    set columns {}
    set column {}
    foreach finger [lsort -real -index 0 $fingers] {
        if {[llength $column] && [lindex $finger 0] - [lindex $column end 0] > $pad / 2} {
            lappend columns $column
            set column {}
        }
        lappend column $finger
    }
    lappend columns $column

    set points {}
    foreach column $columns {
        set centre [expr {([lindex $column 0 0] + [lindex $column end 0]) / 2.0}]
        foreach finger $column {
            lassign $finger x bottom top
            if {abs($x - $centre) > $pad / 2} { error "$name finger at $x lies outside the pad at $centre" }
            foreach row $rows {
                for {set y [expr {$row - $pad / 2 + 1}]} {$y < $row + $pad / 2} {set y [expr {$y + 2.0}]} {
                    if {$y < $bottom || $y > $top} { error "feed point $x $y is off the $name strap" }
                    lappend points [list $x $y]
                }
            }
        }
    }
    puts "# $name: [llength $columns] columns, [llength $points] points"
    puts "sources.$name = \["
    foreach point [lsort -real -index 0 [lsort -real -index 1 $points]] { puts [format "    \[\"M9\", %.3f, %.3f\]," {*}$point] }
    puts "\]"
}
