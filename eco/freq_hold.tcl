# freq_hold (CONTROL[3]) in spare cells and metal on release 1.3's final top

source flow/settings.tcl
source flow/load.tcl
source flow/clocked.tcl
source flow/clocked_top.tcl

proc fail {message} {
    puts "Error: freq_hold: $message"
    exit 1
}

# session
set base_dir $out_dir
set out_dir build/eco/flow/top
file mkdir $out_dir
foreach file [list $base_dir/6_final.odb $base_dir/6_final.spef] {
    if {![file readable $file]} { fail "cannot read $file" }
}
set stage_threads 4
set out_dir $base_dir
open_clocked_stage 6_final
set out_dir build/eco/flow/top
foreach corner $flow_corners { read_spef -corner $corner $base_dir/6_final.spef }
read_clocked_sdc
set block [ord::get_db_block]
set microns [expr {double([$block getDefUnits])}]
set report {}
proc note {line} {
    global report
    puts $line
    lappend report $line
}

# netlist helpers
proc plain {name} { string map {\\ {}} $name }

proc output_function {master pin} {
    global functions
    set key $master/$pin
    if {![info exists functions($key)]} {
        set port [lindex [get_lib_pins -quiet */$key] 0]
        if {$port eq ""} { fail "no Liberty pin $key" }
        set functions($key) [$port function]
    }
    return $functions($key)
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return ""
}

proc is_register {inst} {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} { return 0 }
    set output [output_iterm $inst]
    return [expr {$output ne "" && [output_function [$master getName] [[$output getMTerm] getName]] ne ""}]
}

proc is_clock_gate {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![is_register $inst]}]
}

# A timing start or end: register, clock gate, SRAM or partition.
proc is_boundary {inst} { [$inst getMaster] isSequential }

proc lib_cell_kind {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq ""} { return other }
    if {[get_property $cell is_buffer]} { return buffer }
    if {[get_property $cell is_inverter]} { return inverter }
    return other
}

proc driver_inst {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    return [$driver getInst]
}

proc driver_iterm {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { fail "net [$net getName] has no driver" }
    return $driver
}

proc input_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend found $iterm }
    }
    return $found
}

proc load_iterms {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { lappend found $iterm }
    }
    return $found
}

proc pin_name {iterm} { return [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] }

proc centre_of {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The port at the far end of a buffer chain, or nothing
proc source_port {net} {
    while {1} {
        set terms [$net getBTerms]
        if {[llength $terms]} { return [[lindex $terms 0] getName] }
        set inst [driver_inst $net]
        if {$inst eq "" || [lib_cell_kind $inst] ne "buffer"} { return "" }
        set net [[lindex [input_iterms $inst] 0] getNet]
    }
}

# Clock gates and port that a clock pin comes from, through the tree's buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    set chain {}
    while {1} {
        set terms [$net getBTerms]
        if {[llength $terms]} { return [join [concat $chain [list "port [[lindex $terms 0] getName]"]] " <- "] }
        set inst [driver_inst $net]
        if {$inst eq ""} { return [join [concat $chain [list "undriven [$net getName]"]] " <- "] }
        if {[is_clock_gate $inst]} {
            lappend chain "gate [plain [$inst getName]]"
            foreach input [input_iterms $inst] {
                if {[[$input getMTerm] getSigType] eq "CLOCK"} { set net [$input getNet] }
            }
            continue
        }
        if {[lib_cell_kind $inst] ni {buffer inverter}} { return [join [concat $chain [list "cell [plain [$inst getName]]"]] " <- "] }
        set net [[lindex [input_iterms $inst] 0] getNet]
    }
}

set registers {}
foreach inst [$block getInsts] {
    if {[is_register $inst]} { dict set registers [plain [$inst getName]] $inst }
}

proc registers_matching {pattern} {
    global registers
    set found {}
    dict for {name inst} $registers {
        if {[regexp $pattern $name]} { lappend found $inst }
    }
    return $found
}

# Synthesis appends the cell type to every register name ($_DFF_P_ and the
# like), so registers are found by their RTL name and that suffix.
proc one_register {pattern} {
    set found [registers_matching $pattern]
    if {[llength $found] != 1} { fail "[llength $found] registers match $pattern" }
    return [lindex $found 0]
}

proc qn_net {inst} { return [[output_iterm $inst] getNet] }

# Registers and ports behind a net, through combinational cells
proc support {net} {
    global supports
    set key [$net getName]
    if {[info exists supports($key)]} { return $supports($key) }
    set inst [driver_inst $net]
    if {$inst eq ""} {
        set supports($key) [list port:[$net getName]]
    } elseif {[is_boundary $inst]} {
        set supports($key) [list [plain [$inst getName]]]
    } else {
        set found {}
        foreach iterm [input_iterms $inst] { lappend found {*}[support [$iterm getNet]] }
        set supports($key) [lsort -unique $found]
    }
    return $supports($key)
}

# Nets of the combinational fan-in of some register inputs
proc cone_nets {iterms} {
    set seen [dict create]
    set stack {}
    foreach iterm $iterms { lappend stack [$iterm getNet] }
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        set inst [driver_inst $net]
        if {$inst eq "" || [is_boundary $inst]} continue
        dict set seen [$net getName] $net
        foreach iterm [input_iterms $inst] { lappend stack [$iterm getNet] }
    }
    return [dict values $seen]
}

# Register and macro inputs reached from a pin
proc endpoints {iterm} {
    global reach
    set inst [$iterm getInst]
    if {[is_boundary $inst]} { return [list [pin_name $iterm]] }
    set key [$inst getName]
    if {[info exists reach($key)]} { return $reach($key) }
    set reach($key) {}
    set found {}
    set net [[output_iterm $inst] getNet]
    foreach load [load_iterms $net] { lappend found {*}[endpoints $load] }
    if {[llength [$net getBTerms]]} { lappend found port }
    set reach($key) [lsort -unique $found]
    return $reach($key)
}

# Logic value of a net. Registers hold the values in the array state
# (0 where not set), and SRAM and partition outputs read 0.
proc value {net} {
    global state memo
    set key [$net getName]
    if {[info exists memo($key)]} { return $memo($key) }
    set inst [driver_inst $net]
    if {$inst eq ""} { fail "value of port net $key" }
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[is_register $inst]} {
        set stored [expr {[info exists state($name)] ? $state($name) : 0}]
        set function [output_function $master [[[output_iterm $inst] getMTerm] getName]]
        if {$function eq "IQN"} {
            set memo($key) [expr {!$stored}]
        } elseif {$function eq "IQ"} {
            set memo($key) $stored
        } else {
            fail "register $name has output function $function"
        }
        return $memo($key)
    }
    if {[is_boundary $inst]} { return [set memo($key) 0] }
    array set inputs {}
    foreach iterm [input_iterms $inst] { set inputs([[$iterm getMTerm] getName]) [value [$iterm getNet]] }
    set function [output_function $master [[[output_iterm $inst] getMTerm] getName]]
    set function [string map {* && + ||} $function]
    regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $function {$inputs(\1)} function
    set memo($key) [expr $function]
    return $memo($key)
}

proc clear_values {} {
    global state memo
    array unset state
    array unset memo
}

# packet fields
# The packet registers are found from the pins that feed them (packet =
# {rx_y[71:48], rx_x[71:48]}), because synthesis renamed most of them.
set from_port {}
dict for {name inst} $registers {
    set port [source_port [[$inst findITerm D] getNet]]
    if {$port ne ""} { dict set from_port $port $inst }
}
proc packet_register {bit} {
    global from_port
    set port [expr {$bit < 24 ? "rx_x\[[expr {$bit + 48}]\]" : "rx_y\[[expr {$bit + 24}]\]"}]
    if {![dict exists $from_port $port]} { fail "no register behind $port (packet bit $bit)" }
    return [dict get $from_port $port]
}
set field [dict create valid [one_register {^packet_valid\$}]]
foreach bit {0 1} { dict set field opcode$bit [packet_register [expr {46 + $bit}]] }
for {set bit 0} {$bit < 11} {incr bit} { dict set field address$bit [packet_register [expr {32 + $bit}]] }
set write_data_3 [packet_register 3]

# control registers
set control {}
foreach name {adapt_enable log_enable restart_pending} {
    dict set control $name [one_register "^$name\\\$"]
}
set reset_register [one_register {^reset\$}]
set reset_name [plain [$reset_register getName]]

# packet decode
# Every candidate is checked on all values of its own support, so a match
# is exact. Polarity is given against the decoded condition.
proc decode_matches {candidates keys condition} {
    global field state
    set want [lsort [lmap key $keys { plain [[dict get $field $key] getName] }]]
    set polarity {}
    foreach net $candidates {
        if {[support $net] eq $want} { dict set polarity $net "" }
    }
    for {set code 0} {$code < (1 << [llength $keys])} {incr code} {
        clear_values
        set valid 0
        set opcode 0
        set address 0
        set index 0
        foreach key $keys {
            set bit [expr {($code >> $index) & 1}]
            incr index
            set state([plain [[dict get $field $key] getName]]) $bit
            if {$key eq "valid"} {
                set valid $bit
            } elseif {[regexp {^opcode(\d+)$} $key -> position]} {
                set opcode [expr {$opcode | ($bit << $position)}]
            } else {
                regexp {^address(\d+)$} $key -> position
                set address [expr {$address | ($bit << $position)}]
            }
        }
        set expected [expr $condition]
        dict for {net seen} $polarity {
            set this [expr {[value $net] == $expected ? "true" : "inverted"}]
            if {$seen eq ""} {
                dict set polarity $net $this
            } elseif {$seen ne $this} {
                dict unset polarity $net
            }
        }
    }
    set found {}
    dict for {net seen} $polarity { lappend found [list $net $seen] }
    return $found
}

set decode_pins {}
foreach pattern {{^(adapt_enable|log_enable|restart_pending)\$} {^u_registers\.(data_2|status_2|address_2|tag_2|log_2)\[?}} {
    foreach inst [registers_matching $pattern] { lappend decode_pins [$inst findITerm D] }
}
set decode_nets [cone_nets $decode_pins]
set opcode_keys {valid opcode0 opcode1}
set address_keys {}
for {set bit 0} {$bit < 11} {incr bit} { lappend address_keys address$bit }
set decodes {
    is_read {$valid && $opcode == 2} opcode
    address_control {$address == 1} address
    write_control {$valid && $opcode == 1 && $address == 1} both
    read_control {$valid && $opcode == 2 && $address == 1} both
}
set decoded {}
foreach {name condition keys} $decodes {
    switch $keys {
        opcode { set keys $opcode_keys }
        address { set keys $address_keys }
        both { set keys [concat $opcode_keys $address_keys] }
    }
    dict set decoded $name [decode_matches $decode_nets $keys $condition]
}
foreach name {is_read address_control write_control} {
    if {![llength [dict get $decoded $name]]} { fail "no $name net" }
}

# Where a decode has copies, the one with most loads is used.
proc decoded_net {name} {
    global decoded
    set best ""
    foreach match [dict get $decoded $name] {
        if {$best eq "" || [llength [[lindex $match 0] getITerms]] > [llength [[lindex $best 0] getITerms]]} { set best $match }
    }
    return $best
}

# reset at the CONTROL registers
set reset_nets {}
foreach net [cone_nets [lmap inst [dict values $control] { $inst findITerm D }]] {
    if {[support $net] ne [list $reset_name]} continue
    clear_values
    set state($reset_name) 1
    if {[value $net] == 1} { lappend reset_nets $net }
}
if {![llength $reset_nets]} { fail "no true reset net in the CONTROL cones" }
set reset_net [lindex $reset_nets 0]
set write_data_net [qn_net $write_data_3]

# ki into the loops
# Each ki output is followed through buffers and inverters until a pin
# leads only to frequency registers. Those pins take ki gated by
# freq_hold; the others (read-back, ki's own hold, scan) keep ki.
set ki_registers [registers_matching {^ki\[}]
if {[llength $ki_registers] != 4} { fail "[llength $ki_registers] ki registers, not 4" }
proc frontier {net inverted bit} {
    global loop_pins mixed_gates
    foreach load [load_iterms $net] {
        set into_loop 0
        set other 0
        foreach end [endpoints $load] {
            if {[regexp {^frequency_[xy]\[} $end]} { incr into_loop } else { incr other }
        }
        if {!$into_loop} continue
        set inst [$load getInst]
        if {!$other} {
            dict lappend loop_pins [list $bit $inverted [$net getName]] $load
            continue
        }
        set kind [lib_cell_kind $inst]
        if {$kind eq "buffer"} {
            frontier [[output_iterm $inst] getNet] $inverted $bit
        } elseif {$kind eq "inverter"} {
            frontier [[output_iterm $inst] getNet] [expr {!$inverted}] $bit
        } else {
            lappend mixed_gates [pin_name $load]
        }
    }
}

# ki resets to 1. The polarity of the cut rests on the ki registers holding
# ki itself, not its inverse, which their reset values show.
set loop_pins {}
set mixed_gates {}
foreach inst $ki_registers {
    regexp {\[(\d+)\]} [plain [$inst getName]] -> bit
    clear_values
    set state($reset_name) 1
    if {[value [[$inst findITerm D] getNet]] != ($bit == 0)} { fail "ki\[$bit\] does not hold ki" }
    set function [output_function [[$inst getMaster] getName] [[[output_iterm $inst] getMTerm] getName]]
    frontier [qn_net $inst] [expr {$function eq "IQN"}] $bit
}
if {[llength $mixed_gates]} { fail "ki meets other logic before the loops at [join $mixed_gates {, }]" }
if {![dict size $loop_pins]} { fail "no path from ki into the frequency registers" }
set groups {}
dict for {key pins} $loop_pins {
    lassign $key bit inverted net
    dict lappend groups [list $bit $inverted] $key
}

# answer delay line
# The read-back is ORed into answer_3[3]'s D, which holds only if that
# register keeps the answer bit itself: every hop to the port is counted.
set answer_stages {}
foreach stage {3 4 5 6 7} { lappend answer_stages [one_register [format {^u_registers\.answer_%d\[3\]\$} $stage]] }
lappend answer_stages [one_register {^answer\[3\]\$}]
set answer_join [[lindex $answer_stages 0] findITerm D]
set answer_source [$answer_join getNet]
set parity 0
foreach from [lrange $answer_stages 0 end-1] to [lrange $answer_stages 1 end] {
    set levels {}
    foreach bit {0 1} {
        clear_values
        set state([plain [$from getName]]) $bit
        lappend levels [value [[$to findITerm D] getNet]]
    }
    if {$levels eq {0 1}} continue
    if {$levels ne {1 0}} { fail "answer bit 3 does not pass from [plain [$from getName]]" }
    set parity [expr {!$parity}]
}

# The last stage leaves on a soft symbol port through the answer select, so
# the port must follow it, not its inverse, in every state of the select.
set last [lindex $answer_stages end]
set ports {}
set nets [list [qn_net $last]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] { dict set ports [$bterm getName] $net }
    foreach load [load_iterms $net] {
        set inst [$load getInst]
        if {[is_boundary $inst] || [output_iterm $inst] eq ""} continue
        lappend nets [[output_iterm $inst] getNet]
    }
}
if {[dict size $ports] != 1} { fail "answer bit 3 reaches [dict size $ports] ports" }
set port_net [lindex [dict values $ports] 0]
set selects {}
foreach name [support $port_net] {
    if {[dict exists $registers $name] && $name ne [plain [$last getName]]} { lappend selects $name }
}
if {[llength $selects] > 8} { fail "answer bit 3 meets [llength $selects] registers on the way out" }
set follows {}
for {set code 0} {$code < (1 << [llength $selects])} {incr code} {
    set levels {}
    foreach bit {0 1} {
        clear_values
        foreach name $selects index [lsearch -all $selects *] { set state($name) [expr {($code >> $index) & 1}] }
        set state([plain [$last getName]]) $bit
        lappend levels [value $port_net]
    }
    if {[lindex $levels 0] != [lindex $levels 1]} { dict set follows $levels 1 }
}
if {[dict keys $follows] eq {{1 0}}} {
    set parity [expr {!$parity}]
} elseif {[dict keys $follows] ne {{0 1}}} {
    fail "answer bit 3 does not reach [dict keys $ports] plainly"
}
if {$parity} { fail "answer_3\[3\] holds the inverse of answer bit 3" }

# change list
# An entry is: name, place, spare kind, inputs (pin and net, where the name
# of another entry means its output), existing pins moved onto its output,
# and existing pins moved to another net. The freq_hold and hold_read_2
# registers keep the inverse of their RTL value, since the SDFH cells have
# QN only: their QN then gives freq_hold and the read-back true.
set plan {}
proc step {name place kind inputs {moves {}} {others {}}} {
    global plan
    lappend plan [dict create name $name place $place kind $kind inputs $inputs moves $moves others $others]
}
set control_clock [[[dict get $control adapt_enable] findITerm CLK] getNet]
set answer_clock [[[lindex $answer_stages 0] findITerm CLK] getNet]
set write_control_net [lindex [decoded_net write_control] 0]
set address_net [lindex [decoded_net address_control] 0]
step freq_hold control SDFHx4 [list CLK $control_clock D hold_d]
step hold_load control NAND2x1 [list A $write_control_net B $write_data_net]
step hold_next control OAI21x1 [list A1 $write_control_net A2 freq_hold B hold_load]
step hold_d control OR2x2 [list A $reset_net B hold_next]
set read_control [decoded_net read_control]
set is_read [decoded_net is_read]
if {$read_control ne "" && [lindex $read_control 1] eq "true"} {
    step hold_read_d control NAND2x1 [list A freq_hold B [lindex $read_control 0]]
} elseif {[lindex $is_read 1] eq "inverted"} {
    step hold_read_address control NAND2x1 [list A freq_hold B $address_net]
    step hold_read_d control OR2x2 [list A [lindex $is_read 0] B hold_read_address]
} else {
    step hold_read_select control AND2x2 [list A [lindex $is_read 0] B $address_net]
    step hold_read_d control NAND2x1 [list A freq_hold B hold_read_select]
}
step hold_read_2 answer SDFHx1 [list CLK $answer_clock D hold_read_d]
step answer_3_bit3 answer OR2x2 [list A $answer_source B hold_read_2] [list $answer_join]

# A gated copy of ki feeds the loop pins of its nets: OR2 of ki's QN and
# freq_hold where the nets carry ki inverted, NOR2 where they carry it true.
# Where one of its nets is driven by a buffer from another of them, the copy
# drives that buffer instead, and the buffer's other loads go to the
# ungated net.
set gate_of {}
dict for {group keys} $groups {
    lassign $group bit inverted
    set ki_net [qn_net [lindex [registers_matching "^ki\\\[$bit\\\]"] 0]]
    set names [lmap key $keys { lindex $key 2 }]
    set moves {}
    set others {}
    foreach key $keys {
        set net [$block findNet [lindex $key 2]]
        set driver [driver_inst $net]
        set source [[lindex [input_iterms $driver] 0] getNet]
        if {[lib_cell_kind $driver] eq "buffer" && [$source getName] in $names} {
            lappend moves [lindex [input_iterms $driver] 0]
            foreach load [load_iterms $net] {
                if {$load ni [dict get $loop_pins $key]} { lappend others $load $source }
            }
        } else {
            lappend moves {*}[dict get $loop_pins $key]
        }
    }
    set kind [expr {$inverted ? "OR2x2" : "NOR2x1"}]
    set name ki${bit}_[expr {$inverted ? "inverted" : "true"}]
    step $name ki_entry $kind [list A $ki_net B freq_hold] $moves $others
    dict set gate_of $name $group
}
set plan_names [lmap entry $plan { dict get $entry name }]

# spare cells
# Each entry takes the nearest free spare of its kind to the cells that
# drive its inputs and the pins it takes over. A register takes the middle
# of the cells it feeds, and only a spare flop already on its clock.
set spares {}
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} { lappend spares $inst }
}
if {![llength $spares]} { fail "no spare cells in the database" }
set taken {}
set spare_of {}
set distance_of {}
proc take_spare {name kind anchors {clock ""}} {
    global spares taken spare_of distance_of microns
    lassign [centre_of $anchors] x y
    set best ""
    set best_distance 1e12
    foreach inst $spares {
        if {$inst in $taken || [regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] ""] ne $kind} continue
        if {$clock ne "" && [clock_root [$inst findITerm CLK]] ne $clock} continue
        set box [$inst getBBox]
        set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { fail "no free spare $kind for $name" }
    lappend taken $best
    dict set spare_of $name $best
    dict set distance_of $name [expr {$best_distance / $microns}]
}

proc own_anchors {entry} {
    global plan_names
    set anchors [lmap iterm [dict get $entry moves] { $iterm getInst }]
    foreach {pin input} [dict get $entry inputs] {
        if {$pin eq "CLK" || $input in $plan_names} continue
        set driver [driver_inst $input]
        if {$driver ne ""} { lappend anchors $driver }
    }
    return $anchors
}

set anchor_of {}
foreach entry $plan { dict set anchor_of [dict get $entry name] [own_anchors $entry] }
foreach entry $plan {
    set name [dict get $entry name]
    if {[llength [dict get $anchor_of $name]]} continue
    set anchors {}
    foreach other $plan {
        if {[lsearch -exact [dict get $other inputs] $name] >= 0} { lappend anchors {*}[dict get $anchor_of [dict get $other name]] }
    }
    if {![llength $anchors]} { fail "no place for $name" }
    dict set anchor_of $name $anchors
}
foreach entry $plan {
    set clock ""
    set inputs [dict get $entry inputs]
    if {[dict exists $inputs CLK]} {
        foreach iterm [[dict get $inputs CLK] getITerms] {
            if {[$iterm isInputSignal]} { set clock [clock_root $iterm]; break }
        }
    }
    take_spare [dict get $entry name] [dict get $entry kind] [dict get $anchor_of [dict get $entry name]] $clock
}

# touched paths
# Slack through every pin that the change joins or moves, at both corners,
# on the extracted parasitics before and after.
proc pin_slacks {iterm {corners ""}} {
    global flow_corners
    if {$corners eq ""} { set corners $flow_corners }
    set pin [get_pins [pin_name $iterm]]
    set option -through
    if {[$iterm getIoType] eq "INPUT" && [is_boundary [$iterm getInst]]} { set option -to }
    set slacks {}
    foreach corner $corners {
        foreach {check side} {setup max hold min} {
            set ends [find_timing_paths $option $pin -path_delay $side -scenes $corner]
            if {[llength $ends]} {
                lappend slacks [format %.1f [get_property [lindex $ends 0] slack]]
            } else {
                lappend slacks none
            }
        }
    }
    return $slacks
}

proc design_slacks {} {
    global flow_corners
    set text {}
    foreach corner $flow_corners {
        set scene [sta::find_scene $corner]
        lappend text [format "%s setup %.1f hold %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    return [join $text ", "]
}

set watch {}
foreach name {write_control is_read address_control} {
    lappend watch $name [driver_iterm [lindex [decoded_net $name] 0]]
}
lappend watch write_data3 [output_iterm $write_data_3] reset [driver_iterm $reset_net]
lappend watch answer_3_bit3_d $answer_join answer_3_bit3_source [driver_iterm $answer_source]
foreach entry $plan {
    foreach iterm [dict get $entry moves] {
        if {$iterm ni $watch} { lappend watch "[dict get $entry name] load" $iterm }
    }
    foreach {iterm net} [dict get $entry others] { lappend watch "[dict get $entry name] kept" $iterm }
}
array set before {}
foreach {label iterm} $watch { set before($iterm) [pin_slacks $iterm] }
set design_before [design_slacks]
report_stage freq_hold.before

# Setup at SS on placement parasitics, for the repair below
set loop_moves {}
foreach entry $plan {
    if {[dict exists $gate_of [dict get $entry name]]} { lappend loop_moves {*}[dict get $entry moves] }
}
estimate_parasitics -placement
array set placed_before {}
foreach iterm $loop_moves { set placed_before($iterm) [lindex [pin_slacks $iterm SS] 0] }

# The incremental route starts first, so that it sees every edit.
global_route -start_incremental

# edits
# Spares and their tie nets are dont_touch, which ODB must be told to drop
# before it reconnects them. Every net that gains or loses a pin is routed
# again, the ties included, since their old wires reach the freed pins.
set touched {}
set released {}
set output_of {}
proc move_pin {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}

proc open_spare {name} {
    global spare_of released output_of block touched
    set inst [dict get $spare_of $name]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend released $inst
    }
    set output [output_iterm $inst]
    if {$output eq ""} {
        set net [odb::dbNet_create $block eco_$name]
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { $iterm connect $net }
        }
    } else {
        # A spare flop's QN already feeds its scan chain, which stays.
        set net [$output getNet]
    }
    dict set output_of $name $net
    dict set touched [$net getName] $net
}

proc join_entry {entry} {
    global spare_of released output_of
    set inst [dict get $spare_of [dict get $entry name]]
    foreach {pin input} [dict get $entry inputs] {
        if {$pin eq "CLK"} continue
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        if {$tie ne "NULL" && [$tie isDoNotTouch]} {
            $tie setDoNotTouch 0
            lappend released $tie
        }
        if {[dict exists $output_of $input]} { set input [dict get $output_of $input] }
        move_pin $iterm $input
    }
    foreach iterm [dict get $entry moves] { move_pin $iterm [dict get $output_of [dict get $entry name]] }
    foreach {iterm net} [dict get $entry others] { move_pin $iterm $net }
}

foreach entry $plan { open_spare [dict get $entry name] }
foreach entry $plan { join_entry $entry }

# setup repair
# A gated copy puts its own delay on ki's paths into the loops, the most on
# those through a fanout buffer behind a heavily loaded copy. A moved pin's
# slack is estimated as its extracted slack before the change plus the
# change on placement parasitics. Where the worst pin of a copy is under
# the margin, it takes a copy of its own from the nearest free spare of the
# same kind, for up to three rounds. The margin covers the estimate's
# error, since the new wires are routed only afterwards.
set repair_margin 20.0
proc estimated {iterm} {
    global before placed_before
    set now [lindex [pin_slacks $iterm SS] 0]
    return [expr {[lindex $before($iterm) 0] + $now - $placed_before($iterm)}]
}
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set copies {}
    foreach entry $plan {
        set name [dict get $entry name]
        if {![dict exists $gate_of $name] || [llength [dict get $entry moves]] < 2} continue
        set worst ""
        foreach iterm [dict get $entry moves] {
            set slack [estimated $iterm]
            if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $iterm] }
        }
        if {[lindex $worst 0] < $repair_margin} { lappend copies $name [lindex $worst 1] [lindex $worst 0] }
    }
    if {![llength $copies]} break
    foreach {name iterm slack} $copies {
        set index [lsearch -exact $plan_names $name]
        set entry [lindex $plan $index]
        dict set entry moves [lsearch -all -inline -not -exact [dict get $entry moves] $iterm]
        lset plan $index $entry
        set copy ${name}_$round
        step $copy [dict get $entry place] [dict get $entry kind] [dict get $entry inputs] [list $iterm]
        lappend plan_names $copy
        dict set gate_of $copy [dict get $gate_of $name]
        take_spare $copy [dict get $entry kind] [own_anchors [lindex $plan end]]
        open_spare $copy
        join_entry [lindex $plan end]
        puts [format "freq_hold: %s estimated %.1f ps at SS, moved to %s" [pin_name $iterm] $slack $copy]
    }
}

# new logic
# The new registers, the read-back join and the gated copies of ki are
# checked on every case of their own inputs before anything is routed.
set hold_name [plain [[dict get $spare_of freq_hold] getName]]
set read_name [plain [[dict get $spare_of hold_read_2] getName]]
set hold_d [[[dict get $spare_of freq_hold] findITerm D] getNet]
set read_d [[[dict get $spare_of hold_read_2] findITerm D] getNet]
set failures 0
set cases 0
foreach reset {0 1} {
    foreach hold {0 1} {
        foreach request {write_control read_control write_other read_other none} {
            foreach data {0 1} {
                clear_values
                lassign [dict get {write_control {1 1 1} read_control {1 2 1} write_other {1 1 2} read_other {1 2 3} none {0 1 1}} $request] valid opcode address
                set state([plain [[dict get $field valid] getName]]) $valid
                foreach bit {0 1} { set state([plain [[dict get $field opcode$bit] getName]]) [expr {($opcode >> $bit) & 1}] }
                for {set bit 0} {$bit < 11} {incr bit} { set state([plain [[dict get $field address$bit] getName]]) [expr {($address >> $bit) & 1}] }
                set state([plain [$write_data_3 getName]]) $data
                set state($reset_name) $reset
                set state($hold_name) [expr {!$hold}]
                set next [expr {!$reset && ($request eq "write_control" ? $data : $hold)}]
                set read_back [expr {$hold && $request eq "read_control"}]
                if {![value $hold_d] != $next} { incr failures }
                if {![value $read_d] != $read_back} { incr failures }
                incr cases
            }
        }
    }
}
foreach read_back {0 1} {
    foreach bit {0 1} {
        clear_values
        set state($read_name) [expr {!$read_back}]
        set memo([$answer_source getName]) $bit
        if {[value [$answer_join getNet]] != ($bit || $read_back)} { incr failures }
        incr cases
    }
}
dict for {name gate} $gate_of {
    lassign $gate bit inverted
    set ki_name [plain [[lindex [registers_matching "^ki\\\[$bit\\\]"] 0] getName]]
    foreach hold {0 1} {
        foreach ki {0 1} {
            clear_values
            set state($ki_name) $ki
            set state($hold_name) [expr {!$hold}]
            set seen [expr {$hold ? 0 : $ki}]
            if {[value [dict get $output_of $name]] != ($inverted ? !$seen : $seen)} { incr failures }
            incr cases
        }
    }
}
if {$failures} { fail "the new logic fails $failures of $cases cases" }
puts "freq_hold: new logic right in $cases cases"

# route
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set routed_again [lsort [dict keys $touched]]
puts "freq_hold: [llength $plan] spare cells joined, [llength $routed_again] nets routed again"
global_route -end_incremental -congestion_report_file $out_dir/freq_hold.congestion.rpt

# A pin of a net that was not routed again can still lose its access point
# (DRT-1231), which stops the router. The named pins' nets then lose their
# wires too and the router runs again, up to three times.
set attempt 0
while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out_dir/freq_hold.drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {[incr attempt] > 3 || ![llength $pins]} { fail "detailed route failed: $message" }
    foreach {line name} $pins {
        set iterm [$block findITerm [plain $name]]
        if {$iterm eq "NULL"} { set iterm [$block findITerm $name] }
        if {$iterm eq "NULL"} { fail "no pin $name in the design" }
        set net [$iterm getNet]
        puts "freq_hold: DRT-1231 on $name, net [$net getName] routed again"
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend routed_again [$net getName]
    }
}
check_antennas -report_file $out_dir/freq_hold.antenna.rpt
if {![design_is_routed]} { fail "nets left unrouted" }
foreach object $released { $object setDoNotTouch 1 }

# hand-off
save_stage 6_final
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner $flow_corners { read_spef -corner $corner $out_dir/6_final.spef }
write_sdc -no_timestamp $out_dir/6_final.sdc

# report
note "freq_hold on $base_dir/6_final.odb"
note "\nchange list"
note [format "  %-18s %-8s %-8s %-22s %7s  %s" entry place kind spare um joins]
foreach entry $plan {
    set name [dict get $entry name]
    set inst [dict get $spare_of $name]
    set joins [lmap {pin input} [dict get $entry inputs] { string cat $pin = [[[$inst findITerm $pin] getNet] getName] }]
    lappend joins "out=[[dict get $output_of $name] getName]"
    note [format "  %-18s %-8s %-8s %-22s %7.1f  %s" $name [dict get $entry place] [dict get $entry kind] \
        [plain [$inst getName]] [dict get $distance_of $name] [join $joins {, }]]
    if {[llength [dict get $entry moves]]} { note "      takes [join [lmap pin [dict get $entry moves] { pin_name $pin }] { }]" }
    foreach {iterm net} [dict get $entry others] { note "      [pin_name $iterm] to [$net getName]" }
}
set routed_again [lsort -unique $routed_again]
note "\nnets routed again ([llength $routed_again])"
foreach name $routed_again { note "  $name" }

note "\nslack in ps, before and after: setup SS, hold SS, setup FF, hold FF"
foreach {label iterm} $watch {
    note [format "  %-24s %-44s %-28s %s" $label [pin_name $iterm] $before($iterm) [pin_slacks $iterm]]
}
foreach entry $plan {
    set inst [dict get $spare_of [dict get $entry name]]
    note [format "  %-24s %-44s %-28s %s" "[dict get $entry name] out" [pin_name [output_iterm $inst]] new [pin_slacks [output_iterm $inst]]]
    if {[$inst findITerm D] ne "NULL"} {
        note [format "  %-24s %-44s %-28s %s" "[dict get $entry name] D" [pin_name [$inst findITerm D]] new [pin_slacks [$inst findITerm D]]]
    }
}
note "\ndesign before: $design_before"
note "design after:  [design_slacks]"
set out [open $out_dir/freq_hold.rpt w]
puts $out [join $report \n]
close $out

report_top_clocks 6_final
report_stage 6_final
