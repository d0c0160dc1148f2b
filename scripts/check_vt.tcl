# No SLVT instance in any netlist or database (openroad -exit scripts/check_vt.tcl, VT_FILES set)

set files [expr {[info exists ::env(VT_FILES)] ? $::env(VT_FILES) : ""}]
if {[llength $files] == 0} {
    puts "check_vt: FAIL, no netlist or database to read"
    exit 1
}

# SLVT cells of the kit end in _SL.
set pattern {\m([A-Za-z0-9_]+_ASAP7_75t_SL)\M}
set failed 0
foreach file $files {
    if {![file readable $file]} {
        puts "check_vt: FAIL, cannot read $file"
        incr failed
        continue
    }
    set found {}
    set instances 0
    if {[file extension $file] eq ".odb"} {
        set db [odb::dbDatabase_create]
        odb::read_db $db $file
        set block [[$db getChip] getBlock]
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            incr instances
            if {[regexp $pattern $name]} { dict incr found $name }
        }
        odb::dbDatabase_destroy $db
    } else {
        set handle [open $file]
        set text [read $handle]
        close $handle
        foreach {match name} [regexp -all -inline -line "^\\s*$pattern\\s+\\S+\\s*\\(" $text] {
            dict incr found $name
        }
        set instances [regexp -all -line {^\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s+\S+\s*\(} $text]
    }
    if {$instances == 0} {
        puts "check_vt: FAIL, $file holds no cell of the kit"
        incr failed
    } elseif {[dict size $found]} {
        puts "check_vt: FAIL, $file has SLVT cells: $found"
        incr failed
    } else {
        puts "check_vt: $file: $instances instances, none SLVT"
    }
}
if {$failed} { exit 1 }
puts "check_vt: passed, [llength $files] files"
