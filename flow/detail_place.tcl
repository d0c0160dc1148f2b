# Detailed placement and the placement reports
source flow/settings.tcl
source flow/load.tcl
open_stage 6_repair

# The hold-buffer bands have kept the global placer away from the SRAM pins.
# The legalizer would treat them as hard blockages, so they go now and leave
# their room free for the buffers of the later stages.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 7_detail_place
save_stage 7_detail_place
