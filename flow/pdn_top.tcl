# Top grid above the partitions, sourced by the floorplan: M8 and M9 straps,
# joined to the top's own M5 straps and to every partition's M5 supply pins

# The stacks from M5 to M8 put their V6 cuts 34 nm apart by default, where
# the deck wants 45 (V6.S.1-2-3), so every stack takes a 78 nm cut pitch.
# Across a 1.6 um M8 strap the stack's M6 pad grew 1.5 um tall, where M6 may
# be 640 nm at most (M6.W.2), so a stack has at most 8 rows of cuts (578 nm).
set stack_cut_pitch {0.078 0.078}
set stack_rows 8
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset

# M9 bump columns
# M9 is thin and at most 2 um wide, so each rail's column under its bumps is
# a group of fingers, VSS centred 20 um before VDD on a 40 um pitch.
foreach {net centre} [list VSS $m9_vss_centre VDD [expr {$m9_vss_centre + $m9_pitch / 2}]] {
    for {set finger 0} {$finger < $m9_fingers} {incr finger} {
        set offset [expr {$centre - ($m9_fingers * $m9_finger_pitch) / 2.0 + $finger * $m9_finger_pitch + ($m9_finger_pitch - $m9_finger_width) / 2.0}]
        add_pdn_stripe -grid core -layer M9 -nets $net -width $m9_finger_width -pitch $m9_pitch -offset $offset
    }
}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The partitions' M5 straps stand under the top's M8 straps.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells iqse_partition
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows
