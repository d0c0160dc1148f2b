# Box list of a stage for flow/image.py (STAGE and BOXES set)
source flow/settings.tcl
read_db $out_dir/$::env(STAGE).odb
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

proc box_line {kind box} {
    set scale [[ord::get_db_block] getDefUnits]
    return [format "%s %.3f %.3f %.3f %.3f" $kind \
        [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] \
        [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]]
}

puts $out [box_line die [$block getDieArea]]
foreach blockage [$block getBlockages] { puts $out [box_line blockage [$blockage getBBox]] }
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match ${spare_prefix}* [$inst getName]]} {
        set kind spare
    } elseif {[string match TAPCELL* $name]} {
        set kind tap
    } elseif {[$master isSequential] || [string match SDF* $name]} {
        set kind flop
    } elseif {[string match ICG* $name]} {
        set kind gate
    } elseif {[string match BUF* $name] || [string match HB* $name]} {
        set kind buffer
    } else {
        set kind logic
    }
    puts $out [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set scale [$block getDefUnits]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set half [expr {int(0.3 * $scale)}]
            set rect [odb::Rect]
            $rect init [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
            puts $out [box_line pin $rect]
        }
    }
}
close $out
