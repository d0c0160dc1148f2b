# Global placement, timing and routability driven
source flow/settings.tcl
source flow/load.tcl
open_stage 3_scan_swap

global_placement -timing_driven -routability_driven -density $place_density

# Loop capture registers
# The placer pulls the registers that take the partitions' phase errors out
# along the north band towards the partitions' pins, where the top's tree
# reached them 90 ps after its mean (port skew). They belong beside the loop
# logic, so they are moved into the centre column, and detailed placement
# legalizes them there.
if {$level eq "top"} {
    set block [ord::get_db_block]
    set column_x1 [[[$block findInst u_part1] getBBox] xMax]
    set column_x2 [[[$block findInst u_part2] getBBox] xMin]
    set margin [expr {int(4 * $macro_halo * [$block getDefUnits])}]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match u_loop_*.captured* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set x [expr {min(max($x, $column_x1 + $margin), $column_x2 - $margin - [[$inst getMaster] getWidth])}]
        $inst setLocation $x $y
        incr moved
    }
    if {!$moved} { error "global place: no loop capture register found" }
    puts "global place: $moved loop capture registers in the centre column"
}

estimate_parasitics -placement
report_stage 4_global_place
save_stage 4_global_place
