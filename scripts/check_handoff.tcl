# Hand-off views loaded one at a time as the chip integrator loads them (tclsh scripts/check_handoff.tcl)
set handoff build/handoff
if {[info exists ::env(HANDOFF)]} { set handoff $::env(HANDOFF) }
# settings.tcl needs a level. The driver gives each load its own.
if {![info exists ::env(LEVEL)]} { set ::env(LEVEL) partition }
source flow/settings.tcl

proc view_file {suffix} {
    global handoff level design
    return $handoff/$level/$design.$suffix
}

# one view
# Run by the driver below in the tool that an integrator would use, with
# VIEW, LEVEL and CORNER or MODE set. Each load prints its summary and its
# bit ports, supplies included, and every failure exits with status 1.
if {[info exists ::env(VIEW)]} {
    set view $::env(VIEW)
    if {[catch {
        switch $view {
            lef {
                read_lef $tech_lef
                read_lef [view_file lef]
                set master [[ord::get_db] findMaster $design]
                if {$master eq "NULL"} { error "no macro $design" }
                set signals 0
                set signal_layers {}
                set supplies {}
                foreach mterm [$master getMTerms] {
                    set shapes {}
                    foreach mpin [$mterm getMPins] {
                        foreach box [$mpin getGeometry] { dict incr shapes [[$box getTechLayer] getName] }
                    }
                    if {[$mterm getSigType] in {POWER GROUND}} {
                        set count [tcl::mathop::+ {*}[dict values $shapes]]
                        lappend supplies "[$mterm getName] on [join [dict keys $shapes] /] ($count shapes)"
                    } else {
                        incr signals
                        set signal_layers [lsort -unique [concat $signal_layers [dict keys $shapes]]]
                    }
                }
                set blocked {}
                foreach box [$master getObstructions] {
                    set layer [$box getTechLayer]
                    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} { lappend blocked [$layer getName] }
                }
                puts [format "check: %.3f x %.3f um, %d signal pins on %s, %s, obstructed %s" \
                    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
                    $signals [join $signal_layers /] [join $supplies ", "] [join $blocked " "]]
                puts "pins: [llength [$master getMTerms]]"
            }
            liberty {
                set corner $::env(CORNER)
                read_liberty [view_file $corner.lib]
                set library ${design}_$corner_lower($corner)
                set cell [get_lib_cells -quiet $library/$design]
                if {$cell eq ""} { error "no cell $design in library $library" }
                set bits 0
                foreach pin [get_lib_pins $library/$design/*] {
                    if {![$pin is_bus]} { incr bits }
                }
                puts "check: library $library, cell $design"
                puts "pins: $bits"
            }
            sdc {
                set mode $::env(MODE)
                foreach lib [concat [cell_libs SS] $macro_libs] { read_liberty $lib }
                if {$level eq "top"} { read_liberty $handoff/partition/$design_name(partition).SS.lib }
                read_verilog [view_file v]
                link_design $design
                if {$mode eq "func"} { read_spef [view_file spef] }
                read_sdc [view_file $mode.sdc]

                # Every port but the supplies must have its delay, and every
                # register a clock.
                sta::redirect_string_begin
                check_setup -verbose -no_input_delay -no_output_delay -no_clock -generated_clocks
                set setup_report [sta::redirect_string_end]
                set unconstrained {}
                foreach line [split $setup_report \n] {
                    if {[regexp {^\s+(\S+)$} $line -> name] && $name ni {VDD VSS} && $name ni $unconstrained} {
                        lappend unconstrained $name
                    }
                }
                if {[llength $unconstrained]} { error "not constrained: [lrange $unconstrained 0 9]" }

                set clocks [lmap clock [all_clocks] { get_name $clock }]
                set summary "check: $mode mode, clocks [join $clocks {, }]"
                if {$mode eq "func"} {
                    append summary [format ", SS with SPEF: setup %.1f ps, hold %.1f ps" \
                        [worst_slack -max] [worst_slack -min]]
                }
                puts $summary
                puts "pins: [llength [get_ports *]]"
            }
            hierarchy {
                foreach lib [concat [cell_libs SS] $macro_libs] { read_liberty $lib }
                read_verilog $handoff/partition/$design_name(partition).v
                read_verilog [view_file v]
                link_design $design
                set copies [get_cells -filter "ref_name == $design_name(partition)"]
                if {![llength $copies]} { error "no $design_name(partition) instance" }
                # Spare cells: whole clusters at both levels
                set spares {}
                foreach {label pattern mix} [list top ${spare_prefix}* $spare_mix(top) partition \
                        u_part0/${spare_prefix}* $spare_mix(partition)] {
                    set count [llength [get_cells $pattern]]
                    set clusters [llength [lsort -unique [lmap cell [get_cells $pattern] {
                        regsub {_[A-Za-z0-9]+_[0-9]+$} [get_name $cell] ""
                    }]]]
                    set logic 0
                    foreach {master number} $mix { incr logic $number }
                    set ties [llength [get_cells $pattern -filter "ref_name == $spare_tie"]]
                    if {$clusters == 0 || $count - $ties != $clusters * $logic} {
                        error "$label netlist has $count spare cells in $clusters clusters, not $logic logic cells a cluster"
                    }
                    lappend spares "$label $clusters clusters of $count cells"
                }
                puts "check: [llength $copies] copies of $design_name(partition) linked from its own netlist, spares [join $spares {, }]"
            }
        }
    } message]} {
        puts "check: error $message"
        exit 1
    }
    exit 0
}

# driver
set python python3
if {[info exists ::env(PYTHON_EXE)]} { set python $::env(PYTHON_EXE) }
set script [info script]

# Warnings that every integrator's load gives, by cause: the kit's own
# Liberty quirk, physical-only cells without Liberty, and fake SRAMs whose
# Liberty has no pg_pin
set expected_warnings {
    {timing group from output port}
    {module (FILLER|TAPCELL)\S* not found}
    {port (VDD|VSS) not found}
}

set gds_load {
import sys
import klayout.db as db
path, design = sys.argv[1:3]
layout = db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    sys.exit(f"check: error top cells {tops}, expected {design}")
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
unexpected = [name for name in empty if not name.startswith("fake")]
if unexpected:
    sys.exit(f"check: error no layout for {' '.join(unexpected)}")
box = layout.top_cell().dbbox()
print(f"check: {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, empty {' '.join(empty) or 'none'}")
}

set passed 0
set failed 0
proc result {status level view text} {
    global passed failed
    incr [expr {$status eq "PASS" ? "passed" : "failed"}]
    puts [format "%-4s %-9s %-12s %s" $status $level $view $text]
}

# One load in its own session, which returns the pin count that it printed,
# or -1
proc load {level view tool inputs {setting {}}} {
    global expected_warnings script python gds_load design
    set label [string trim "$view [lindex $setting 1]"]
    foreach file $inputs {
        if {![file exists $file] || [file size $file] == 0} {
            result FAIL $level $label "missing $file"
            return -1
        }
    }
    set ::env(LEVEL) $level
    set ::env(VIEW) $view
    foreach {name value} $setting { set ::env($name) $value }
    switch $tool {
        klayout { set command [list $python -c $gds_load {*}$inputs $design] }
        openroad { set command [list openroad -no_init -no_splash -exit $script] }
        sta { set command [list sta -no_init -exit $script] }
    }
    set status [catch {exec {*}$command 2>@1} output]
    foreach {name value} $setting { unset ::env($name) }
    unset ::env(VIEW)
    set summary [lindex [regexp -all -inline -line {^check: .*$} $output] end]
    set pins -1
    regexp -line {^pins: (\d+)$} $output -> pins
    foreach line [split $output \n] {
        if {![regexp {^(\[WARNING|\[ERROR|Warning|Error)} $line]} continue
        set known 0
        foreach pattern $expected_warnings {
            if {[regexp $pattern $line]} { set known 1 }
        }
        if {!$known} {
            result FAIL $level $label [string trim $line]
            return -1
        }
    }
    if {$status || ![string match "check: *" $summary] || [string match "check: error*" $summary]} {
        set text [string range $summary 7 end]
        if {$summary eq ""} {
            set lines [lsearch -all -inline -not -exact [split [string trim $output] \n] "child process exited abnormally"]
            set text [string trim [lindex $lines end]]
        }
        result FAIL $level $label $text
        return -1
    }
    result PASS $level $label [string range $summary 7 end]
    return $pins
}

# manifest
set manifest $handoff/MANIFEST.txt
if {![file exists $manifest]} {
    result FAIL all manifest "missing $manifest"
    set listed ""
} else {
    set in [open $manifest]
    set listed [read $in]
    close $in
    result PASS all manifest [lindex [split $listed \n] 0]
}

# views of each level
foreach level {partition top} {
    set design $design_name($level)
    set views [list $handoff/$level/$design.gds $handoff/$level/$design.lef]
    foreach corner $corners { lappend views $handoff/$level/$design.$corner.lib }
    lappend views $handoff/$level/$design.v $handoff/$level/$design.spef
    foreach mode {func shift} { lappend views $handoff/$level/$design.$mode.sdc }
    foreach file $views {
        if {$listed ne "" && ![regexp -line "^$level/[file tail $file]\\s" $listed]} {
            result FAIL $level manifest "[file tail $file] not listed"
        }
    }

    set counts {}
    load $level gds klayout [list [view_file gds]]
    dict set counts lef [load $level lef openroad [list [view_file lef]]]
    foreach corner $corners {
        dict set counts $corner.lib [load $level liberty sta [list [view_file $corner.lib]] [list CORNER $corner]]
    }
    set block_views {}
    if {$level eq "top"} { set block_views [list $handoff/partition/$design_name(partition).SS.lib] }
    dict set counts netlist [load $level sdc sta [list [view_file v] [view_file spef] [view_file func.sdc] {*}$block_views] {MODE func}]
    load $level sdc sta [list [view_file v] [view_file shift.sdc] {*}$block_views] {MODE shift}
    if {$level eq "top"} {
        load $level hierarchy sta [list [view_file v] $handoff/partition/$design_name(partition).v]
    }

    # The abstract, every timing model and the netlist must list the same pins.
    if {-1 ni [dict values $counts]} {
        set status [expr {[llength [lsort -unique [dict values $counts]]] == 1 ? "PASS" : "FAIL"}]
        result $status $level pins [join [lmap {view count} $counts { list $view $count }] ", "]
    }
}

puts "check-handoff: $passed passed, $failed failed"
exit [expr {$failed > 0}]
