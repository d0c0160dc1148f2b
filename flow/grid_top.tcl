# Top supply grid with V6 cuts at the deck's pitch, sourced after pdngen -ripup

# The grid of the floorplan stacks M5 to M8 with V6 cuts 34 nm apart, where
# the deck wants 45 (V6.S.1-2-3), so it is built again with the stack's cuts
# on a 78 nm pitch.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer($level)
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# M8 and M9
set stack_cut_pitch {0.078 0.078}
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions' M5 supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells iqse_partition
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch $stack_cut_pitch

# log SRAMs
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $regfile $logram] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
