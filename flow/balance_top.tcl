# Clock tree balancing by measurement, shared by the tree and global route stages

# Every tree root and partition branch is a group, measured at both corners
# as its registers' mean arrival (a partition adds its view's insertion).
# Groups that arrive early get a chain of delay buffers ahead of their root,
# sized so that the worse of the two corners is least off the latest group.
# The branches to the partitions are mostly wire and the top's tree mostly
# cells, so the corners scale them differently and cannot both be met. An
# error at SS counts half, since the 20 ps between the levels protects hold
# at FF, and setup at SS has margin on the paths between the levels.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delay_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clkdelay_(\d+)$} [$inst getName] -> number]} { set delay_count [expr {max($delay_count, $number)}] }
}

proc delay_load {iterm count} {
    global delay_master delay_count
    set block [ord::get_db_block]
    set feed [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    $iterm disconnect
    for {set i 0} {$i < $count} {incr i} {
        incr delay_count
        set buffer [odb::dbInst_create $block $delay_master clkdelay_$delay_count]
        set out [odb::dbNet_create $block clkdelay_${delay_count}_net]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $out
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set feed $out
    }
    $iterm connect $feed
}

# Group of a register clock pin: the tree root above it
proc tree_of {iterm roots_by_inst} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[dict exists $roots_by_inst [$inst getName]]} { return [dict get $roots_by_inst [$inst getName]] }
        if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
        set iterm [$inst findITerm A]
    }
}

# With no source the parasitics already estimated are used.
proc measure_groups {{source ""}} {
    global roots branches flow_corners tree_clock
    if {$source ne ""} { estimate_parasitics -$source }
    set_propagated_clock [all_clocks]
    set roots_by_inst {}
    dict for {name iterm} $roots { dict set roots_by_inst [[$iterm getInst] getName] $name }
    set sums {}
    foreach pin [all_registers -clock_pins] {
        set group [tree_of [sta::sta_to_db_pin $pin] $roots_by_inst]
        if {$group eq ""} continue
        set clock [dict get $tree_clock $group]
        dict for {corner value} [pin_latency $pin] { dict lappend sums $group $corner [corrected $clock $corner $value] }
    }
    set means {}
    dict for {group values} $sums {
        foreach corner $flow_corners {
            set list [lmap {key value} $values { if {$key ne $corner} continue; set value }]
            dict set means $group $corner [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
        }
    }
    dict for {name branch} $branches {
        lassign $branch first iterm clock
        set latency [pin_latency [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        foreach corner $flow_corners {
            dict set means $name $corner [expr {[corrected $clock $corner [dict get $latency $corner]] + [partition_insertion $clock $corner]}]
        }
    }
    dict for {group times} $means { puts [format "balance: %-24s SS %6.1f ps FF %6.1f ps" $group [dict get $times SS] [dict get $times FF]] }
    return $means
}

# A gated tree is delayed ahead of its gate, so that the gate takes its
# clock late, near its registers. With the gate at the root, its test
# enable (scan_en, budgeted from the registers' mean arrival) missed the
# gate's setup check by up to 127 ps.
proc insert_point {group} {
    global roots branches
    if {[dict exists $roots $group]} {
        set root [dict get $roots $group]
        set driver [[$root getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return [[$driver getInst] findITerm CLK]
        }
        return $root
    }
    return [lindex [dict get $branches $group] 0]
}

proc balance {means delay_ss delay_ff} {
    set target ""
    dict for {group times} $means {
        if {$target eq "" || [dict get $times SS] > [dict get $means $target SS]} { set target $group }
    }
    set target_ss [dict get $means $target SS]
    set target_ff [dict get $means $target FF]
    puts [format "balance: target %s, SS %.1f ps FF %.1f ps" $target $target_ss $target_ff]
    set added {}
    dict for {group times} $means {
        set best 0
        set best_error 1e9
        for {set count 0} {$count <= 40} {incr count} {
            set error [expr {max(0.5 * abs([dict get $times SS] + $count * $delay_ss - $target_ss), abs([dict get $times FF] + $count * $delay_ff - $target_ff))}]
            if {$error < $best_error} {
                set best $count
                set best_error $error
            }
        }
        if {$best} { dict set added $group $best }
    }

    # The divider's gate feeds the top's clk_adapt tree and every partition's
    # clk_adapt branch, so the delay that all of them need goes ahead of it.
    global adapt_gate tree_clock
    set shared {}
    dict for {group times} $means {
        set clock [expr {[dict exists $tree_clock $group] ? [dict get $tree_clock $group] : [lindex [dict get $::branches $group] 2]}]
        if {$clock eq "clk_adapt"} { lappend shared $group }
    }
    set common [tcl::mathfunc::min {*}[lmap group $shared { expr {[dict exists $added $group] ? [dict get $added $group] : 0} }]]
    if {$common} {
        delay_load [[[ord::get_db_block] findInst $adapt_gate] findITerm CLK] $common
        puts "balance: $common delay stages ahead of the divider's gate"
    }
    dict for {group count} $added {
        set own [expr {$group in $shared ? $count - $common : $count}]
        if {$own} { delay_load [insert_point $group] $own }
    }
    return $added
}


# Groups found again by name in a later stage: the tree roots that the
# builder named clkbuf_0_NET, with the clock of the root buffer that they
# hang from, and the branch chains.
proc find_groups {} {
    global roots branches tree_clock
    set block [ord::get_db_block]
    set roots {}
    set tree_clock {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^clkbuf_0_(.+)$} $name -> net]} {
            set iterm [$inst findITerm A]
            dict set roots $net $iterm
            set feed $iterm
            while {1} {
                set driver [[$feed getNet] getFirstOutput]
                set source [$driver getInst]
                if {[string match clkdelay_* [$source getName]]} {
                    set feed [$source findITerm A]
                } elseif {[string match ICG* [[$source getMaster] getName]]} {
                    set feed [$source findITerm CLK]
                } else {
                    break
                }
            }
            dict set tree_clock $net [expr {[$source getName] eq "clkroot_adapt_buffer" ? "clk_adapt" : "clk"}]
        } elseif {[regexp {^clkbranch_(u_part\d+)_(clk|clk_adapt)_0$} $name -> part pin]} {
            set sink [$block findInst $part]
            dict set branches ${part}_$pin [list [$inst findITerm A] [$sink findITerm $pin] $pin]
        }
    }
}

# Two passes: the first takes a stage as a little slower than it is, so that
# the second only adds, with the stage delay that the first measured.
proc balance_twice {source} {
    set before [measure_groups $source]
    set added [balance $before 24.0 12.0]
    if {![dict size $added]} { return }
    global_connect
    set after [measure_groups $source]
    set steps_ss {}
    set steps_ff {}
    dict for {group count} $added {
        lappend steps_ss [expr {([dict get $after $group SS] - [dict get $before $group SS]) / $count}]
        lappend steps_ff [expr {([dict get $after $group FF] - [dict get $before $group FF]) / $count}]
    }
    set stage_ss [expr {[tcl::mathop::+ {*}$steps_ss] / [llength $steps_ss]}]
    set stage_ff [expr {[tcl::mathop::+ {*}$steps_ff] / [llength $steps_ff]}]
    puts [format "balance: delay stage SS %.1f ps FF %.1f ps" $stage_ss $stage_ff]
    balance $after $stage_ss $stage_ff
    global_connect
    measure_groups $source
}
