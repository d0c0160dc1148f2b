# Checks after global placement: constraints, macros and supplies (STAGE set, MODE optional)
source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
set stage $::env(STAGE)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set mode_sdc [expr {$mode eq "func" ? $sdc_func($level) : $sdc_shift($level)}]
read_db $out_dir/$stage.odb
read_libraries
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

# Every SDC command must match what it names, so read_sdc says nothing.
utl::redirectStringBegin
set status [catch {read_sdc $mode_sdc} message]
set sdc_log [utl::redirectStringEnd]
if {$status} { fail "sdc: $mode_sdc does not read: $message" }
foreach line [split $sdc_log \n] {
    if {[regexp {\[(WARNING|ERROR) STA-} $line]} { fail "sdc: $line" }
}

# Every endpoint is constrained. In shift mode OpenSTA stops the clock at a
# gate whose SE is held high, so only the functional mode is judged here.
if {$mode eq "func"} {
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
        -generated_clocks -no_input_delay -no_output_delay
    set setup_log [string trim [utl::redirectStringEnd]]
    if {$setup_log ne ""} {
        fail "constraints: [join [lrange [split $setup_log \n] 0 5] { }]"
    }
}

# macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# supplies: every supply pin on a net of its kind, and the grid connected
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr unconnected] <= 5} { fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
if {$unconnected > 5} { fail "supply: [expr {$unconnected - 5}] more supply pins unconnected" }

# Each macro supply pin needs a via of its net's grid landing on it, which
# check_power_grid does not ask.
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set vias {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lappend vias [list [[$via getBottomLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set landed 0
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            foreach via $vias {
                lassign $via bottom x1 y1 x2 y2
                if {$bottom eq [$layer getName] && $x1 < [$rect xMax] && [$rect xMin] < $x2 && $y1 < [$rect yMax] && [$rect yMin] < $y2} {
                    set landed 1
                    break
                }
            }
            if {$landed} break
        }
        if {!$landed} { fail "grid: [$inst getName]/[[$iterm getMTerm] getName] has no via from the grid" }
    }
}
# Cells are not on their rows until detailed placement, so only the grid, the
# taps and the macros are traced here.
foreach net {VDD VSS} {
    utl::redirectStringBegin
    set status [catch {check_power_grid -floorplanning -net $net} message]
    set grid_log [utl::redirectStringEnd]
    if {$status || ![regexp {All shapes on net \S+ are connected} $grid_log]} {
        fail "grid: $net: [lindex [split [string trim $grid_log] \n] 0]"
    }
}

if {[llength $failures]} {
    puts "ci checks: [llength $failures] failures on $stage ($mode)"
    exit 1
}
puts "ci checks: $stage ($mode) passed"
