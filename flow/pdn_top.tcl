# Top grid above the partitions, sourced by the floorplan: M8 and M9 straps,
# joined to the top's own M5 straps and to every partition's M5 supply pins

# The stacks from M5 to M8 put their V6 cuts 34 nm apart by default, where
# the deck wants 45 (V6.S.1-2-3), so every stack takes a 78 nm cut pitch.
set stack_cut_pitch {0.078 0.078}
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The partitions' M5 straps stand under the top's M8 straps.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells iqse_partition
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch $stack_cut_pitch
