# Flow settings for both levels, read by every stage and by the floorplan check

set level $::env(LEVEL)
set threads 8
set out_dir build/flow/$level

# levels
array set design_name {partition iqse_partition top iqse}
array set rtl_dirs {partition {rtl/common rtl/partition} top {rtl/common rtl/top}}
set design $design_name($level)
set partition_rtl rtl/partition/iqse_partition.v

# kit
set kit build/kit/asap7
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set vts {L R}
set cell_lefs {}
foreach vt $vts { lappend cell_lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
set regfile fakeregfile_128x64
set logram fakeram_256x64
set macro_lefs [list $kit/lef/$regfile.lef $kit/lef/$logram.lef]
set rc_script $kit/setRC.tcl

# Liberty by corner
set corners {SS FF TT}
array set corner_lower {SS ss FF ff TT tt}
proc cell_libs {corner} {
    global kit vts
    set files {}
    foreach vt $vts {
        set vtname ${vt}VT
        foreach group {AO OA SIMPLE} { lappend files $kit/lib/NLDM/asap7sc7p5t_${group}_${vtname}_${corner}_nldm_211120.lib.gz }
        lappend files $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vtname}_${corner}_nldm_220122.lib.gz
        lappend files $kit/lib/NLDM/asap7sc7p5t_SEQ_${vtname}_${corner}_nldm_220123.lib
    }
    return $files
}
# The SRAMs have a typical view only, used at every corner.
set macro_libs [list $kit/lib/NLDM/$regfile.lib $kit/lib/NLDM/$logram.lib]

# cells
# DFFHQx4 has Q and no scan twin, and SDF and ICG cells come only from scan and clock gating.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set flop_pattern {^DFFHQNx([123])_ASAP7_75t_([LR])$}
set scan_flop_format SDFHx%s_ASAP7_75t_%s
set clock_gate_cell ICGx1_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L

# synthesis
set synth_corner SS
set synth_period 1142.8
# ABC maps the logic between two registers, so its delay target is the
# period less the setup uncertainty and the scan flop's own 96 ps at SS
# (66 ps clock to QN, 30 ps setup), shrunk by the 5% derate.
set synth_delay_target [format %.1f [expr {($synth_period - 35.0 - 96.0) / 1.05}]]
# ABC sees four buffer inputs on every output.
set synth_load 3.898
# No Kogge-Stone adder map: with the period in map it made the partition
# 2,600 cells larger and 43 ps slower before placement (unit sizes record).
set synth_args {}
# Units whose multipliers are Booth encoded, the rest are plain arrays. On
# the flat partition at the delay target, Booth in any one unit added cells
# (rotators 608, filters 2,530, gradient engine 878), so none is.
set booth_units {}
set clock_gate_min_flops 8

# constraints
array set sdc_func {partition constraints/iqse_partition.func.sdc top constraints/iqse.func.sdc}
array set sdc_shift {partition constraints/iqse_partition.shift.sdc top constraints/iqse.shift.sdc}
set sdc $sdc_func($level)

# floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set start_utilization 0.53
# Outline fixed at RTL freeze (specification, Floorplan). The partition
# takes it as given, and the top derives it from the partition's LEF and
# stops if it comes out different.
array set fixed_die {partition {127.008 106.380} top {576.288 117.180}}
set core_margin 1.08
set macro_halo 1.08
set hold_band_width 3.24
set hold_band_density 40

# spare cells
# One cluster mix per level, as master and count. Inputs are tied low through
# the cluster's own tie cells, at most spare_tie_loads a tie.
array set spare_mix {
    partition {
        SDFHx1_ASAP7_75t_L 5
        NAND2x1_ASAP7_75t_L 4 NOR2x1_ASAP7_75t_L 4 AND2x2_ASAP7_75t_L 2 OR2x2_ASAP7_75t_L 2
        XOR2x1_ASAP7_75t_L 2 XNOR2x1_ASAP7_75t_L 2
        INVx2_ASAP7_75t_L 4 BUFx2_ASAP7_75t_R 2 BUFx6f_ASAP7_75t_L 1
        AOI21x1_ASAP7_75t_L 2 OAI21x1_ASAP7_75t_L 2 AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1
        AO22x1_ASAP7_75t_L 2
    }
    top {
        SDFHx4_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 1
        NAND2x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 4 AND2x2_ASAP7_75t_L 2 OR2x2_ASAP7_75t_L 4
        XOR2x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1
        INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_R 1 BUFx4f_ASAP7_75t_L 1
        AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1
        AO22x1_ASAP7_75t_L 2
    }
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_loads 16
set spare_prefix spare_
set spare_row_width 4.32
# Cluster grid pitch across and along the partition's core and the top's
# centre column, the width of a band box beside the column that takes one
# cluster, and the boxes side by side on each side of the column in the
# north and the south band. The tap adaptation capture registers spread up
# to 57 um east of the column in the north band, towards the partitions'
# adapt_ pins, so the north band has two boxes a side.
array set spare_pitch {partition 26.0 top 27.0}
array set spare_pitch_along {partition 27.0 top 39.0}
set spare_band_width 26.0
array set spare_band_boxes {north 2 south 1}
# Every cell of the logic lies within spare_reach of a cluster. The top's
# bands away from the column have no cluster (flow/spares.tcl), so their
# cells are held to spare_band_reach only.
set spare_reach 25.0
set spare_band_reach 260.0
set spare_area_range {1.5 3.0}

# pins
set pin_layer_vertical M5
set pin_width 0.024
set pin_length 0.240
set pin_track_pitch 0.048
set pin_track_offset 0.012
set pin_spacing_tracks 4

# top floorplan
set channel_width 5.0
# Partition origins sit on both the site and the M5 track grid, so that
# their pins land on the top's tracks.
set block_pitch 0.432
set band_height 4.32
set centre_width 55.0

# power grid
array set supply_layer {partition M5 top M9}
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.5

# routing layers
array set min_layer {partition M2 top M2}
array set max_layer {partition M5 top M7}

# scan
array set chain_count {partition 8 top 4}
array set chain_first {partition 0 top 32}
set scan_enable_port scan_en

# placement
set place_density 0.62
set repair_max_fanout 16
set max_wire_length 100
set slew_margin 10
set port_buffer BUFx4f_ASAP7_75t_L
set setup_margin 10

# top
set adapt_gate u_clock_divider.u_gate.u_cell
set adapt_gates u_clock_divider.u_gate*.u_cell
set top_strap_width 1.7
set m8_pitch 5.4
set m8_spacing 1.0
set m8_offset 1.35
# Feed points land on a 40 um grid per rail, VDD and VSS 20 um apart.
set m9_pitch 40.0
set m9_vss_centre 10.8
set m9_fingers 5
set m9_finger_width 2.0
set m9_finger_pitch 3.6
