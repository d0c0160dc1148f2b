# Trial ECO for CONTROL[3] freq_hold on the routed top: join points and their slack

source flow/settings.tcl
source flow/load.tcl
source flow/clocked.tcl

proc fail {message} {
    puts "Error: eco_trial: $message"
    exit 1
}

# session
set database build/flow/top/6_final.odb
if {[info exists ::env(ECO_DATABASE)]} { set database $::env(ECO_DATABASE) }
set parasitics [file rootname $database].spef
if {[info exists ::env(ECO_PARASITICS)]} { set parasitics $::env(ECO_PARASITICS) }
foreach file [list $database $parasitics] {
    if {![file readable $file]} { fail "cannot read $file" }
}
puts "eco_trial: database $database"
puts "eco_trial: parasitics $parasitics"
mark_flow_session
set_thread_count 4
read_db $database
read_libraries
set_dont_use $dont_use
source $rc_script
set_routing_layers -signal $min_layer($level)-$max_layer($level)
clock_wires
foreach corner $flow_corners { read_spef -corner $corner $parasitics }
read_clocked_sdc
set block [ord::get_db_block]
set microns [expr {double([$block getDefUnits])}]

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

proc location {inst} {
    global microns
    set box [$inst getBBox]
    return [format "(%.2f, %.2f)" [expr {([$box xMin] + [$box xMax]) / 2 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2 / $microns}]]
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
puts "eco_trial: [dict size $registers] registers"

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
# (0 where not set), SRAM and partition outputs read 0, and a pin listed
# in forced reads its forced value.
proc value {net} {
    global state memo forced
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
    foreach iterm [input_iterms $inst] {
        set pin [[$iterm getMTerm] getName]
        if {[info exists forced($name/$pin)]} {
            set inputs($pin) $forced($name/$pin)
        } else {
            set inputs($pin) [value [$iterm getNet]]
        }
    }
    set function [output_function $master [[[output_iterm $inst] getMTerm] getName]]
    set function [string map {* && + ||} $function]
    regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $function {$inputs(\1)} function
    set memo($key) [expr $function]
    return $memo($key)
}

proc clear_values {} {
    global state memo forced
    array unset state
    array unset memo
    array unset forced
}

# Setup and hold slack through a pin (to it, for a register input) by corner
proc pin_slacks {iterm} {
    global flow_corners
    set pin [get_pins [pin_name $iterm]]
    set option -through
    if {[$iterm getIoType] eq "INPUT" && [is_boundary [$iterm getInst]]} { set option -to }
    set slacks {}
    foreach corner $flow_corners {
        foreach {check side} {setup max hold min} {
            set ends [find_timing_paths $option $pin -path_delay $side -scenes $corner]
            if {[llength $ends]} {
                dict set slacks $check $corner [format %.1f [get_property [lindex $ends 0] slack]]
            } else {
                dict set slacks $check $corner none
            }
        }
    }
    return $slacks
}

proc report_join {label iterm} {
    set slacks [pin_slacks $iterm]
    set inst [$iterm getInst]
    puts [format "  %-22s %-40s %-20s %-18s setup SS %6s FF %6s  hold SS %6s FF %6s" \
        $label [pin_name $iterm] [[$inst getMaster] getName] [location $inst] \
        [dict get $slacks setup SS] [dict get $slacks setup FF] [dict get $slacks hold SS] [dict get $slacks hold FF]]
}

proc driver_iterm {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { fail "net [$net getName] has no driver" }
    return $driver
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
puts "\npacket fields"
dict for {key inst} $field { puts [format "  %-10s %-36s %s" $key [plain [$inst getName]] [location $inst]] }
puts [format "  %-10s %-36s %s" write_data3 [plain [$write_data_3 getName]] [location $write_data_3]]

# control registers
set control {}
foreach name {adapt_enable log_enable restart_pending} {
    dict set control $name [one_register "^$name\\\$"]
}
set reset_register [one_register {^reset\$}]
set window_last [one_register {^u_window\.window_last\$}]
set restart_pending [dict get $control restart_pending]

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
puts "\npacket decode ([llength $decode_nets] nets in the CONTROL and answer field cones)"
set decodes {
    is_write {$valid && $opcode == 1} opcode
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
    set matches [decode_matches $decode_nets $keys $condition]
    dict set decoded $name $matches
    if {![llength $matches]} {
        puts [format "  %-16s none" $name]
        continue
    }
    foreach match $matches {
        lassign $match net polarity
        set inst [driver_inst $net]
        puts [format "  %-16s %-10s %-9s from %-10s %-22s %2d loads %s" $name [$net getName] $polarity \
            [plain [$inst getName]] [[$inst getMaster] getName] [llength [load_iterms $net]] [location $inst]]
    }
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
    if {[support $net] ne [list [plain [$reset_register getName]]]} continue
    clear_values
    set state([plain [$reset_register getName]]) 1
    if {[value $net] == 1} { lappend reset_nets $net }
}
if {![llength $reset_nets]} { fail "no true reset net in the CONTROL cones" }
set reset_net [lindex $reset_nets 0]
puts "\nreset at CONTROL: [join [lmap net $reset_nets { $net getName }] {, }] (true, from [plain [$reset_register getName]])"

# write data bit 3
set write_data_net [qn_net $write_data_3]
set write_data_true ""
foreach load [load_iterms $write_data_net] {
    if {[lib_cell_kind [$load getInst]] eq "inverter"} { set write_data_true [[output_iterm [$load getInst]] getNet] }
}
puts "write data bit 3: [$write_data_net getName] (inverted, QN of [plain [$write_data_3 getName]])"
if {$write_data_true ne ""} { puts "write data bit 3 true: [$write_data_true getName]" } else { puts "write data bit 3 true: none" }

# frequency registers
set frequency {}
foreach loop {x y} {
    dict set frequency $loop [registers_matching "^frequency_${loop}\\\["]
    if {[llength [dict get $frequency $loop]] != 24} { fail "u_loop_$loop: [llength [dict get $frequency $loop]] frequency registers, not 24" }
}
set frequency_all [concat [dict get $frequency x] [dict get $frequency y]]
puts "\nfrequency registers"
foreach loop {x y} {
    set roots [lsort -unique [lmap inst [dict get $frequency $loop] { clock_root [$inst findITerm CLK] }]]
    puts "  u_loop_$loop: 24 registers, clock from [join $roots {, }]"
    foreach root $roots { if {$root ne "port clk"} { fail "u_loop_$loop frequency registers sit behind $root" } }
}
puts "  no clock gate: the enable (ki != 0) and the clears are in each register's own D logic"
set frequency_nets [cone_nets [lmap inst $frequency_all { $inst findITerm D }]]
set frequency_support {}
foreach inst $frequency_all { lappend frequency_support {*}[support [[$inst findITerm D] getNet]] }
set frequency_support [lsort -unique $frequency_support]
puts "  D logic: [llength $frequency_nets] nets, fed by [llength $frequency_support] registers"

# reset and restart_now in the loops
set reset_name [plain [$reset_register getName]]
set window_name [plain [$window_last getName]]
set pending_name [plain [$restart_pending getName]]
set clear_terms {}
foreach net $frequency_nets {
    set names [support $net]
    if {[lsort $names] ni [list [lsort [list $window_name $pending_name]] [lsort [list $reset_name $window_name $pending_name]]]} continue
    set restart_polarity ""
    set clear_polarity ""
    foreach reset {0 1} {
        foreach window {0 1} {
            foreach pending {0 1} {
                clear_values
                array set state [list $reset_name $reset $window_name $window $pending_name $pending]
                set now [expr {$window && $pending}]
                set got [value $net]
                lappend restart_polarity [expr {$got == $now}]
                lappend clear_polarity [expr {$got == ($reset || $now)}]
            }
        }
    }
    foreach {term checks} [list restart_now $restart_polarity reset_or_restart $clear_polarity] {
        if {[lsort -unique $checks] eq "1"} {
            dict lappend clear_terms $term [list $net true]
        } elseif {[lsort -unique $checks] eq "0"} {
            dict lappend clear_terms $term [list $net inverted]
        }
    }
}
foreach term {restart_now reset_or_restart} {
    if {![dict exists $clear_terms $term]} { fail "no $term net in the frequency logic" }
    set roots {}
    foreach match [dict get $clear_terms $term] {
        lassign $match net polarity
        set inst [driver_inst $net]
        if {[lib_cell_kind $inst] in {buffer inverter}} continue
        lappend roots "[$net getName] $polarity from [plain [$inst getName]] [[$inst getMaster] getName] [location $inst]"
    }
    puts "  $term: [llength [dict get $clear_terms $term]] nets, driven first by [join $roots {; }]"
}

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
set loop_pins {}
set mixed_gates {}
foreach inst $ki_registers {
    regexp {\[(\d+)\]} [plain [$inst getName]] -> bit
    set function [output_function [[$inst getMaster] getName] [[[output_iterm $inst] getMTerm] getName]]
    frontier [qn_net $inst] [expr {$function eq "IQN"}] $bit
}
if {[llength $mixed_gates]} { fail "ki meets other logic before the loops at [join $mixed_gates {, }]" }
if {![dict size $loop_pins]} { fail "no path from ki into the frequency registers" }
puts "\nki into the loops: [llength [concat {*}[dict values $loop_pins]]] pins on [dict size $loop_pins] nets"
set groups {}
dict for {key pins} $loop_pins {
    lassign $key bit inverted net
    dict lappend groups [list $bit $inverted] $key
    set reached {}
    foreach pin $pins { lappend reached {*}[endpoints $pin] }
    set reached [lsort -unique $reached]
    set x [llength [lsearch -all $reached frequency_x*]]
    set y [llength [lsearch -all $reached frequency_y*]]
    set kept {}
    foreach load [load_iterms [$block findNet $net]] {
        if {$load ni $pins} { lappend kept [pin_name $load] }
    }
    puts [format "  ki\[%d\] %-8s on %-8s from %-30s %2d pins reach %2d x and %2d y registers" $bit \
        [expr {$inverted ? "inverted" : "true"}] $net [pin_name [driver_iterm [$block findNet $net]]] [llength $pins] $x $y]
    puts "      gated: [join [lmap pin $pins { pin_name $pin }] { }]"
    puts "      kept:  [join $kept { }]"
}
puts "  [dict size $groups] gated copies of ki are needed, OR2 (ki QN, freq_hold) for the inverted ones and NOR2 (ki QN, freq_hold) for the true ones"

# check of the cut
# With every listed pin at its ki = 0 value, freq_hold at 1, the frequency
# registers must keep their value and still clear on reset and restart.
proc random_state {ki} {
    global state
    for {set bit 0} {$bit < 4} {incr bit} { set state([plain [[lindex [registers_matching "^ki\\\[$bit\\\]"] 0] getName]]) [expr {($ki >> $bit) & 1}] }
    foreach inst [registers_matching {^(frequency_[xy]|u_loop_[xy]\.error_sum)\[}] { set state([plain [$inst getName]]) [expr {int(rand() * 2)}] }
}
proc frequency_moves {} {
    global frequency_all state
    set moved 0
    foreach inst $frequency_all {
        set name [plain [$inst getName]]
        if {[value [[$inst findITerm D] getNet]] != $state($name)} { incr moved }
    }
    return $moved
}
proc frequency_ones {} {
    global frequency_all
    set ones 0
    foreach inst $frequency_all { incr ones [value [[$inst findITerm D] getNet]] }
    return $ones
}
expr {srand(20251)}
set trials 64
set free 0
set held 0
set cleared 0
for {set trial 0} {$trial < $trials} {incr trial} {
    set ki [expr {1 + int(rand() * 15)}]
    set seed [expr {int(rand() * 1e9)}]
    expr {srand($seed)}
    clear_values
    random_state $ki
    if {[frequency_moves]} { incr free }
    foreach restart {{0 0 0} {1 0 0} {0 1 1}} {
        expr {srand($seed)}
        clear_values
        random_state $ki
        lassign $restart state($reset_name) state($window_name) state($pending_name)
        dict for {key pins} $loop_pins {
            foreach pin $pins { set forced([pin_name $pin]) [lindex $key 1] }
        }
        if {$restart eq {0 0 0}} {
            if {[frequency_moves] == 0} { incr held }
        } elseif {[frequency_ones] == 0} {
            incr cleared
        }
    }
}
puts "\ncut check on $trials random states with ki 1 to 15"
puts "  freq_hold 0: frequency moves in $free"
puts "  freq_hold 1: frequency held in $held, cleared by reset and by restart_now in $cleared of [expr {2 * $trials}]"
if {$held != $trials || $cleared != 2 * $trials || $free == 0} { fail "the ki cut does not hold the frequency registers" }

# the ki == 0 decode alone
set zero_nets {}
foreach net $frequency_nets {
    set inst [driver_inst $net]
    if {[lib_cell_kind $inst] in {buffer inverter}} continue
    if {[llength [support $net]] != 4 || [lsearch -not -regexp [support $net] {^ki\[}] >= 0} continue
    set match 1
    for {set ki 0} {$ki < 16} {incr ki} {
        clear_values
        random_state $ki
        if {[value $net] != ($ki == 0)} { set match 0 }
    }
    if {$match} { lappend zero_nets $net }
}
foreach net $zero_nets {
    set moved 0
    expr {srand(20251)}
    for {set trial 0} {$trial < $trials} {incr trial} {
        clear_values
        random_state [expr {1 + int(rand() * 15)}]
        set memo([$net getName]) 1
        if {[frequency_moves]} { incr moved }
    }
    set inst [driver_inst $net]
    puts "ki == 0 decode [$net getName] ([plain [$inst getName]] [[$inst getMaster] getName]) forced to 1: frequency still moves in $moved of $trials"
}

# answer delay line
set answer_stages {}
foreach stage {3 4 5 6 7} { lappend answer_stages [one_register [format {^u_registers\.answer_%d\[3\]\$} $stage]] }
# Synthesis named the last stage after the answer port.
lappend answer_stages [one_register {^answer\[3\]\$}]
set answer_join [[lindex $answer_stages 0] findITerm D]
set answer_source [$answer_join getNet]
set answer_driver [driver_iterm $answer_source]
puts "\nanswer bit 3 delay line, n+3 to n+8"
foreach inst $answer_stages {
    puts [format "  %-34s %s clock %s" [plain [$inst getName]] [location $inst] [clock_root [$inst findITerm CLK]]]
}
puts "  answer_3\[3\] D: net [[$answer_join getNet] getName] from [pin_name $answer_driver] [[[$answer_driver getInst] getMaster] getName]"
foreach {label pattern} {status_2 {^u_registers\.status_2\[} address_2 {^u_registers\.address_2\[} \
        status_3 {^u_registers\.answer_3\[4[67]\]} address_3 {^u_registers\.answer_3\[(3[2-9]|4[012])\]}} {
    set found [registers_matching $pattern]
    if {![llength $found]} { fail "no $label registers" }
    puts [format "  %-10s %2d registers, e.g. %s at %s" $label [llength $found] [plain [[lindex $found 0] getName]] [location [lindex $found 0]]]
}

# register clock
puts "\nclock of the register block"
set clocked [concat [dict values $control] [list $write_data_3 [lindex $answer_stages 0]]]
foreach inst $clocked {
    set clock [$inst findITerm CLK]
    set leaf [driver_iterm [$clock getNet]]
    puts [format "  %-34s net %-22s from %-26s root %s" [plain [$inst getName]] [[$clock getNet] getName] [pin_name $leaf] [clock_root $clock]]
}

# join points
puts "\njoin points, slack in ps"
set joins {}
foreach name {write_control is_read address_control} {
    lappend joins $name [driver_iterm [lindex [decoded_net $name] 0]]
}
lappend joins write_data3 [output_iterm $write_data_3]
lappend joins reset [driver_iterm $reset_net]
lappend joins answer_3_bit3_d $answer_join
lappend joins answer_3_bit3_driver $answer_driver
foreach match [dict get $clear_terms reset_or_restart] {
    set inst [driver_inst [lindex $match 0]]
    if {[lib_cell_kind $inst] ni {buffer inverter}} { lappend joins reset_or_restart [output_iterm $inst] }
}
dict for {key pins} $loop_pins {
    lassign $key bit inverted net
    lappend joins "ki$bit [expr {$inverted ? {inverted} : {true}}] source" [driver_iterm [[lindex $pins 0] getNet]]
}
foreach {label iterm} $joins { report_join $label $iterm }

# A flop-to-flop hop on the delay line, for the hold of a sample register
# placed beside answer_3.
set hop [[lindex $answer_stages 1] findITerm D]
report_join answer_4_bit3_d $hop

# worst pin of each ki copy
puts "\nki loop pins, worst setup and hold of each copy"
set tightest ""
dict for {key pins} $loop_pins {
    lassign $key bit inverted net
    set worst_setup ""
    set worst_hold ""
    foreach pin $pins {
        set slacks [pin_slacks $pin]
        foreach corner $flow_corners {
            set setup [dict get $slacks setup $corner]
            set hold [dict get $slacks hold $corner]
            if {$setup ne "none" && ($worst_setup eq "" || $setup < [lindex $worst_setup 0])} { set worst_setup [list $setup $corner [pin_name $pin]] }
            if {$hold ne "none" && ($worst_hold eq "" || $hold < [lindex $worst_hold 0])} { set worst_hold [list $hold $corner [pin_name $pin]] }
        }
    }
    puts [format "  ki\[%d\] %-8s %-8s setup %s, hold %s" $bit [expr {$inverted ? "inverted" : "true"}] $net $worst_setup $worst_hold]
    if {$worst_setup ne "" && ($tightest eq "" || [lindex $worst_setup 0] < [lindex $tightest 0])} { set tightest $worst_setup }
}
puts "\ntightest ki path into the loops"
report_checks -through [get_pins [lindex $tightest 2]] -path_delay max -scenes [lindex $tightest 1] -fields {slew cap fanout} -digits 1

# placement and clocks by unit
# Only registers keep their unit's name after flattening, so a unit is
# boxed by its registers and by the logic in front of them that is fed
# from registers only (port buffers and SRAM outputs are left out).
puts "\nunits, boxes in um"
set units {
    u_registers {^(u_registers\.(packet|opcode|address|log_address|status_2|tag_2|address_2|data_2|log_2|log_error_2|log_half_2|answer_[3-7])|adapt_enable|log_enable|restart_pending|kp|ki|mu|interval|log_read_word|answer)[\[$]}
    u_registers.control {^(adapt_enable|log_enable|restart_pending)\$}
    u_registers.packet {^(u_registers\.(packet|opcode|address|log_address)|log_read_word)[\[$]}
    u_registers.answer {^(u_registers\.answer_[3-7]|answer)\[}
    u_loop_x.frequency {^frequency_x\[}
    u_loop_y.frequency {^frequency_y\[}
    u_loop_x {^(u_loop_x\.|phase_x\[|frequency_x\[|loop_sincos_x\[)}
    u_loop_y {^(u_loop_y\.|phase_y\[|frequency_y\[|loop_sincos_y\[)}
    u_tap_adapt {^(u_tap_adapt\.|u_registers\.updates\[|taps\[|energies\[|adapt_tap_data\[|adapt_tap_valid|fill_applied)}
    u_logger {^(u_logger\.|next_entry\[|wrapped|overflow|tap_log_write_data\[|error_log_write_data\[)}
}
proc box_of {insts} {
    global microns
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    return [format "x %6.1f to %6.1f, y %6.1f to %6.1f" [expr {$x0 / $microns}] [expr {$x1 / $microns}] [expr {$y0 / $microns}] [expr {$y1 / $microns}]]
}
foreach {unit pattern} $units {
    set flops [registers_matching $pattern]
    if {![llength $flops]} { fail "no registers for $unit" }
    set logic {}
    foreach net [cone_nets [lmap inst $flops { $inst findITerm D }]] {
        set inside 1
        foreach name [support $net] {
            if {![dict exists $registers $name]} { set inside 0 }
        }
        if {$inside} { lappend logic [driver_inst $net] }
    }
    set roots {}
    foreach inst $flops { dict incr roots [clock_root [$inst findITerm CLK]] }
    puts [format "  %-20s %4d registers %s" $unit [llength $flops] [box_of $flops]]
    if {[llength $logic]} {
        puts [format "  %-20s %4d D-logic cells %s" "" [llength $logic] [box_of $logic]]
    } else {
        puts [format "  %-20s    0 D-logic cells" ""]
    }
    dict for {root count} $roots { puts [format "  %-20s      clock %s (%d registers)" "" $root $count] }
}
set entry_cells {}
dict for {key pins} $loop_pins { foreach pin $pins { lappend entry_cells [$pin getInst] } }
puts [format "  %-20s %4d cells %s" "ki entry" [llength $entry_cells] [box_of $entry_cells]]

# spare cells
# freq_hold is kept inverted in its register, so its QN gives it true. A
# plan entry is: name, place, kind, trial cell, inputs (pin and net, a
# name of another entry meaning its output), existing pins moved onto the
# output, and existing pins moved elsewhere.
# freq_hold starts ten gates, one of them on the tightest ki path, so the
# trial gives it an x4 LVT register.
set trial_cells {
    SDFH_strong SDFHx4_ASAP7_75t_L
    SDFH SDFHx1_ASAP7_75t_R
    NAND2 NAND2x1_ASAP7_75t_R
    NOR2 NOR2x1_ASAP7_75t_R
    OR2 OR2x2_ASAP7_75t_R
    AND2 AND2x2_ASAP7_75t_R
    OAI21 OAI21x1_ASAP7_75t_R
}
set plan {}
proc step {name place kind cell inputs {moves {}} {others {}}} {
    global plan
    lappend plan [dict create name $name place $place kind $kind cell $cell inputs $inputs moves $moves others $others]
}
set control_clock [[[dict get $control adapt_enable] findITerm CLK] getNet]
set answer_clock [[[lindex $answer_stages 0] findITerm CLK] getNet]
set write_control_net [lindex [decoded_net write_control] 0]
set address_net [lindex [decoded_net address_control] 0]
step freq_hold control SDFH SDFH_strong [list CLK $control_clock D hold_d]
step hold_load control NAND2 NAND2 [list A $write_control_net B $write_data_net]
step hold_next control OAI21 OAI21 [list A1 $write_control_net A2 freq_hold B hold_load]
step hold_d control OR2 OR2 [list A $reset_net B hold_next]
set read_control [decoded_net read_control]
set is_read [decoded_net is_read]
if {$read_control ne ""} {
    step sample_d control NAND2 NAND2 [list A freq_hold B [lindex $read_control 0]]
} elseif {[lindex $is_read 1] eq "inverted"} {
    step sample_address control NAND2 NAND2 [list A freq_hold B $address_net]
    step sample_d control OR2 OR2 [list A [lindex $is_read 0] B sample_address]
} else {
    step sample_read control AND2 AND2 [list A [lindex $is_read 0] B $address_net]
    step sample_d control NAND2 NAND2 [list A freq_hold B sample_read]
}
step sample answer SDFH SDFH [list CLK $answer_clock D sample_d]
step answer_join answer OR2 OR2 [list A $answer_source B sample] [list $answer_join]

# A gated copy feeds the loop pins of its nets. Where one of its nets is
# driven by a buffer from another of them, the copy drives that buffer
# instead, and the buffer's other loads go to the ungated net.
set split_slack 100.0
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
    set kind [expr {$inverted ? "OR2" : "NOR2"}]
    set name ki${bit}_[expr {$inverted ? "inverted" : "true"}]

    # A pin with little setup slack gets a copy of its own, since one copy
    # that drives every pin is slower than the buffer it stands in for.
    set tight {}
    set loose {}
    foreach pin $moves {
        set slack [dict get [pin_slacks $pin] setup SS]
        if {[string is double -strict $slack] && $slack < $split_slack} { lappend tight $pin } else { lappend loose $pin }
    }
    if {[llength $tight] && [llength $loose]} {
        step ${name}_tight ki_entry $kind $kind [list A $ki_net B freq_hold] $tight
        step $name ki_entry $kind $kind [list A $ki_net B freq_hold] $loose $others
    } else {
        step $name ki_entry $kind $kind [list A $ki_net B freq_hold] $moves $others
    }
}

set plan_names [lmap entry $plan { dict get $entry name }]
proc input_label {input} {
    global plan_names
    if {$input in $plan_names} { return eco_$input }
    return [$input getName]
}
puts "\nspare cells and connections"
set cells {}
foreach entry $plan {
    set inputs [lmap {pin input} [dict get $entry inputs] { string cat "$pin " [input_label $input] }]
    puts [format "  %-10s %-6s eco_%-18s %s" [dict get $entry place] [dict get $entry kind] [dict get $entry name] [join $inputs {, }]]
    if {[llength [dict get $entry moves]]} { puts "      output to [join [lmap pin [dict get $entry moves] { pin_name $pin }] { }]" }
    foreach {pin net} [dict get $entry others] { puts "      [pin_name $pin] moves to [$net getName]" }
    dict lappend cells [dict get $entry place] [dict get $entry kind]
}
puts "\nspare cells by place"
set total {}
dict for {place kinds} $cells {
    set counts {}
    foreach kind $kinds {
        dict incr counts $kind
        dict incr total $kind
    }
    puts [format "  %-10s %s" $place [join [lmap {kind count} $counts { string cat "$count $kind" }] ", "]]
}
puts [format "  %-10s %s" all [join [lmap {kind count} $total { string cat "$count $kind" }] ", "]]

# worst path of the top
# The change must add no load or logic on the top's worst setup path (the
# read select into u_registers.data_2).
set worst_end [lindex [find_timing_paths -path_delay max -scenes SS] 0]
set worst_nets {}
foreach point [get_property $worst_end points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm ne "NULL" && $iterm ne ""} { lappend worst_nets [[$iterm getNet] getName] }
}
set worst_nets [lsort -unique $worst_nets]
set touched_nets {}
foreach entry $plan {
    foreach {pin input} [dict get $entry inputs] {
        if {$input ni $plan_names} { lappend touched_nets [$input getName] }
    }
    foreach iterm [dict get $entry moves] { lappend touched_nets [[$iterm getNet] getName] }
    foreach {iterm net} [dict get $entry others] { lappend touched_nets [[$iterm getNet] getName] [$net getName] }
}
set shared {}
foreach net [lsort -unique $touched_nets] {
    if {$net in $worst_nets} { lappend shared $net }
}
puts [format "\nworst setup path at SS: %s to %s, %.1f ps, %d nets" [get_full_name [get_property $worst_end startpoint]] \
    [get_full_name [get_property $worst_end endpoint]] [get_property $worst_end slack] [llength $worst_nets]]
if {[llength $shared]} { fail "the change touches the worst path at [join $shared {, }]" }
puts "  the change touches none of them"

# trial insertion
# The plan is built in this session only and the database is never
# written. SPEF does not cover the new nets, so both the before and after
# figures use placement parasitics, and their difference is added to the
# extracted slack.
set watch {}
foreach {label iterm} $joins { lappend watch $label $iterm }
dict for {key pins} $loop_pins {
    foreach pin $pins { lappend watch "loop [lindex $key 2]" $pin }
}
proc slack_row {iterm} {
    set slacks [pin_slacks $iterm]
    return [list [dict get $slacks setup SS] [dict get $slacks setup FF] [dict get $slacks hold SS] [dict get $slacks hold FF]]
}
array set extracted {}
foreach {label iterm} $watch { set extracted($iterm) [slack_row $iterm] }
estimate_parasitics -placement
array set estimated {}
foreach {label iterm} $watch { set estimated($iterm) [slack_row $iterm] }
proc design_slacks {} {
    global flow_corners
    set text {}
    foreach corner $flow_corners {
        set scene [sta::find_scene $corner]
        lappend text [format "%s setup %.1f hold %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    return [join $text ", "]
}
puts "\ntrial insertion, placement parasitics"
puts "  design before: [design_slacks]"

# Outputs that the change touches, before it, on random states
set touched {}
foreach entry $plan {
    foreach iterm [dict get $entry moves] { lappend touched {*}[endpoints $iterm] }
    foreach {iterm net} [dict get $entry others] { lappend touched {*}[endpoints $iterm] }
}
set compared {}
foreach end [lsort -unique $touched] {
    regexp {^(.*)/([^/]+)$} $end -> name pin
    if {[dict exists $registers $name]} { lappend compared [[dict get $registers $name] findITerm $pin] }
}
set inputs {}
foreach iterm $compared {
    foreach name [support [$iterm getNet]] {
        if {[dict exists $registers $name]} { lappend inputs $name }
    }
}
set inputs [lsort -unique $inputs]
# Every other state runs the loops (no reset, restart or blanking), which
# random values alone would do in about one state in forty.
set quiet [lmap inst [concat [list $reset_register $restart_pending] [registers_matching {^u_window\.blank_count\[}]] { plain [$inst getName] }]
proc random_inputs {seed} {
    global inputs state quiet
    expr {srand($seed)}
    clear_values
    foreach name $inputs { set state($name) [expr {int(rand() * 2)}] }
    if {$seed % 2} {
        foreach name $quiet { set state($name) 0 }
    }
}
set samples 64
array set reference {}
for {set sample 0} {$sample < $samples} {incr sample} {
    random_inputs [expr {1000 + $sample}]
    set reference($sample) [lmap iterm $compared { value [$iterm getNet] }]
}

# Spare cells for the plan
# Each cell of the plan takes the nearest free spare of its kind to the
# pins that it joins. A flop must already be on the clock of the plan.
# Spares are marked dont_touch with their tie nets, which OpenROAD must be
# told to drop before it will reconnect them.
set spare_kinds {SDFH_strong SDFHx4 SDFH SDFHx1 NAND2 NAND2x1 NOR2 NOR2x1 OR2 OR2x2 AND2 AND2x2 OAI21 OAI21x1}
proc centre_of {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
foreach entry $plan {
    set anchors [dict get $entry moves]
    foreach {pin input} [dict get $entry inputs] {
        if {$pin ne "CLK" && $input ni $plan_names} { lappend anchors [$input getFirstOutput] }
    }
    dict set anchor_of [dict get $entry name] $anchors
}
# A new register takes the middle of the cells it feeds.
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

set spares {}
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} { lappend spares $inst }
}
if {![llength $spares]} { fail "no spare cells in $database" }
set taken {}
set new_nets {}
set new_cells {}
puts "\nspare cells taken"
foreach entry $plan {
    set name [dict get $entry name]
    set base [dict get $spare_kinds [dict get $entry cell]]
    lassign [centre_of [dict get $anchor_of $name]] x y
    if {[dict get $entry kind] eq "SDFH"} {
        set sinks [lmap iterm [[dict get [dict get $entry inputs] CLK] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set want_clock [clock_root [lindex $sinks 0]]
    }
    set best ""
    set best_distance 1e12
    foreach inst $spares {
        if {$inst in $taken || [regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] ""] ne $base} continue
        if {[dict get $entry kind] eq "SDFH" && [clock_root [$inst findITerm CLK]] ne $want_clock} continue
        set box [$inst getBBox]
        set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { fail "no free spare $base for $name" }
    lappend taken $best
    dict set new_cells $name $best
    dict set new_nets $name [odb::dbNet_create $block eco_$name]
    puts [format "  %-18s %-24s %.1f um from its pins" $name [plain [$best getName]] [expr {$best_distance / $microns}]]
}
proc new_or_old {input} {
    global new_nets
    if {[dict exists $new_nets $input]} { return [dict get $new_nets $input] }
    return $input
}
foreach entry $plan {
    set inst [dict get $new_cells [dict get $entry name]]
    $inst setDoNotTouch 0
    foreach {pin input} [dict get $entry inputs] {
        if {$pin eq "CLK"} continue
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        if {$tie ne "NULL"} {
            $tie setDoNotTouch 0
            $iterm disconnect
        }
        $iterm connect [new_or_old $input]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set old [$iterm getNet]
            if {$old ne "NULL"} { $iterm disconnect }
            $iterm connect [dict get $new_nets [dict get $entry name]]
            # A spare flop's QN also feeds its chain, which the change keeps.
            if {$old ne "NULL"} {
                foreach load [$old getITerms] {
                    if {$load eq $iterm} continue
                    $load disconnect
                    $load connect [dict get $new_nets [dict get $entry name]]
                }
                foreach bterm [$old getBTerms] {
                    $bterm disconnect
                    $bterm connect [dict get $new_nets [dict get $entry name]]
                }
            }
        }
    }
    foreach iterm [dict get $entry moves] {
        $iterm disconnect
        $iterm connect [dict get $new_nets [dict get $entry name]]
    }
    foreach {iterm net} [dict get $entry others] {
        $iterm disconnect
        $iterm connect $net
    }
}
estimate_parasitics -placement
puts "  design after:  [design_slacks]"

# edited netlist check
# The edited netlist is simulated: with freq_hold at 0 every touched
# register input must match the reference, with freq_hold at 1 the
# frequency registers must hold. The freq_hold register, the sample and
# the answer join are then run through every case of a packet.
set hold_register [dict get $new_cells freq_hold]
set hold_name [plain [$hold_register getName]]
set sample_register [dict get $new_cells sample]
set sample_name [plain [$sample_register getName]]
set mismatches 0
set moving 0
for {set sample 0} {$sample < $samples} {incr sample} {
    random_inputs [expr {1000 + $sample}]
    set state($hold_name) 1
    set state($sample_name) 1
    foreach iterm $compared expected $reference($sample) {
        if {[value [$iterm getNet]] != $expected} { incr mismatches }
    }
    random_inputs [expr {1001 + 2 * $sample}]
    set state($hold_name) 0
    set state($sample_name) 1
    incr moving [frequency_moves]
}
puts "\nedited netlist, [llength $compared] touched register inputs on $samples random states"
puts "  freq_hold 0: $mismatches differences from the netlist before"
puts "  freq_hold 1: $moving frequency register changes"
if {$mismatches || $moving} { fail "the edited netlist does not behave" }

set failures 0
set cases 0
foreach reset {0 1} {
    foreach hold {0 1} {
        foreach request {write_control read_control write_other none} {
            foreach data {0 1} {
                clear_values
                set packet [dict get {write_control {1 1 1} read_control {1 2 1} write_other {1 1 2} none {0 1 1}} $request]
                lassign $packet valid opcode address
                set state([plain [[dict get $field valid] getName]]) $valid
                foreach bit {0 1} { set state([plain [[dict get $field opcode$bit] getName]]) [expr {($opcode >> $bit) & 1}] }
                for {set bit 0} {$bit < 11} {incr bit} { set state([plain [[dict get $field address$bit] getName]]) [expr {($address >> $bit) & 1}] }
                set state([plain [$write_data_3 getName]]) $data
                set state($reset_name) $reset
                set state($hold_name) [expr {!$hold}]
                set next [expr {!$reset && ($request eq "write_control" ? $data : $hold)}]
                set read_back [expr {$hold && $request eq "read_control"}]
                if {![value [[$hold_register findITerm D] getNet]] != $next} { incr failures }
                if {![value [[$sample_register findITerm D] getNet]] != $read_back} { incr failures }
                incr cases
            }
        }
    }
}
foreach taken {0 1} {
    clear_values
    set state($sample_name) [expr {!$taken}]
    set before [value $answer_source]
    if {[value [$answer_join getNet]] != ($before || $taken)} { incr failures }
    incr cases
}
puts "  freq_hold register, sample and answer join: $failures failures in $cases cases"
if {$failures} { fail "the new register logic does not behave" }

puts "\ntrial slack in ps: extracted, placement before, placement after, and extracted plus the change"
puts [format "  %-22s %-40s %-30s %-30s %-30s %s" label pin extracted "placement before" "placement after" "extracted with the change"]
foreach {label iterm} $watch {
    set after [slack_row $iterm]
    set corrected {}
    foreach old $extracted($iterm) before $estimated($iterm) new $after {
        lappend corrected [expr {"none" in [list $old $before $new] ? "none" : [format %.1f [expr {$old + $new - $before}]]}]
    }
    puts [format "  %-22s %-40s %-30s %-30s %-30s %s" $label [pin_name $iterm] $extracted($iterm) $estimated($iterm) $after $corrected]
}
puts "\nnew cells, placement parasitics (setup SS FF, hold SS FF)"
foreach entry $plan {
    set inst [dict get $new_cells [dict get $entry name]]
    puts [format "  eco_%-18s %-20s output %s" [dict get $entry name] [[$inst getMaster] getName] [slack_row [output_iterm $inst]]]
    if {[$inst findITerm D] ne "NULL"} { puts [format "  eco_%-18s %-20s D      %s" [dict get $entry name] "" [slack_row [$inst findITerm D]]] }
}
set worst ""
foreach entry $plan {
    set inst [dict get $new_cells [dict get $entry name]]
    set output [get_pins [pin_name [output_iterm $inst]]]
    set ends [find_timing_paths -through $output -path_delay max -scenes SS]
    if {[llength $ends] && ($worst eq "" || [get_property [lindex $ends 0] slack] < [lindex $worst 0])} {
        set worst [list [get_property [lindex $ends 0] slack] $output]
    }
}
if {$worst eq ""} { fail "no timed path through the new cells" }
puts "\nworst new path at SS, placement parasitics"
report_checks -through [lindex $worst 1] -path_delay max -scenes SS -fields {slew cap fanout} -digits 1

puts "\neco_trial: done"
