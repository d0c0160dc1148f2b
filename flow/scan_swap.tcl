# Scan swap: every flop becomes an SDFH scan flop with SE on scan_en, then the spare cells
source flow/settings.tcl
source flow/load.tcl
open_stage 2_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} { error "scan swap: port $scan_enable_port has no net" }

# flops
# SDFH keeps the flop's D to QN function when SE is low. Its SI stays open
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp $flop_pattern $name -> drive vt]} {
        if {[$master isSequential] && ![string match ICG* $name] && ![$master isBlock]} {
            error "scan swap: [$inst getName] is a $name, which has no scan twin"
        }
        continue
    }
    set scan_master [$db findMaster [format $scan_flop_format $drive $vt]]
    set inst_name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {term net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $term] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# Clock gates from synthesis have SE tied low: it goes to scan_en, which opens them in shift.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set se [$inst findITerm SE]
    if {[$se getNet] ne $scan_enable} {
        $se disconnect
        $se connect $scan_enable
    }
    incr gates
}
puts "scan swap: $swapped flops, $gates clock gates on $scan_enable_port"

# Spare cells go in after the area sum that fixed the outline.
source flow/spares.tcl

report_stage 3_scan_swap
save_stage 3_scan_swap
