# Clock tree balancing by measurement, shared by the tree and global route stages

# Every tree root and partition branch is a group, measured at both corners
# as its registers' mean arrival (a partition adds its view's insertion).
# Groups that arrive early get a chain of delay buffers ahead of their root,
# sized so that the worse of the two corners is least off the latest group.
# The branches to the partitions are mostly wire and the top's tree and
# delay chains mostly cells (a BUFx4 stage is about 2.3 times slower at SS
# than at FF, a branch about 1.6), so both corners cannot be met. Hold
# between the levels binds at FF, where the 20 ps between them is the
# budget, while at SS the top's sign-off times the real arrivals, so an
# error at SS counts a quarter.
set ss_weight 0.25
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delay_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clkdelay_(\d+)$} [$inst getName] -> number]} { set delay_count [expr {max($delay_count, $number)}] }
}

proc delay_load {iterm count} {
    global delay_master delay_count
    set block [ord::get_db_block]
    set feed [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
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
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set latency [pin_latency $pin]
        foreach corner $flow_corners {
            set value [corrected $clock $corner [dict get $latency $corner] [pin_gate $pin]]
            dict set means $name $corner [expr {$value + [partition_insertion $clock $corner]}]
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
    return [lindex [dict get $branches $group] 3]
}

proc balance {means delay_ss delay_ff {steps {}}} {
    global ss_weight branches
    # A partition's two groups take one count between them, ahead of their
    # shared branch. At each corner the target is the latest midpoint of a
    # set, so that a partition whose clk_adapt registers trail its clk ones
    # by its own trees' difference is centred on the top's registers, not at
    # one end. Delay can only be added, so no set can lie beyond it.
    set sets {}
    dict for {group times} $means {
        if {[dict exists $branches $group]} {
            dict lappend sets [[lindex [dict get $branches $group] 0] getInst] $group
        } else {
            dict set sets $group [list $group]
        }
    }
    set target {}
    foreach corner {SS FF} {
        set latest ""
        dict for {key groups} $sets {
            set values [lmap group $groups { dict get $means $group $corner }]
            set centre [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
            if {$latest eq "" || $centre > [dict get $target $corner]} {
                set latest [join $groups /]
                dict set target $corner $centre
            }
        }
        puts [format "balance: %s target %.1f ps, from %s" $corner [dict get $target $corner] $latest]
    }
    set target_ss [dict get $target SS]
    set target_ff [dict get $target FF]
    set added {}
    dict for {key groups} $sets {
        set step_ss $delay_ss
        set step_ff $delay_ff
        if {[dict exists $steps [lindex $groups 0]]} { lassign [dict get $steps [lindex $groups 0]] step_ss step_ff }
        set best 0
        set best_error 1e9
        for {set count 0} {$count <= 40} {incr count} {
            set error 0.0
            foreach group $groups {
                set times [dict get $means $group]
                set error [expr {max($error, $ss_weight * abs([dict get $times SS] + $count * $step_ss - $target_ss), abs([dict get $times FF] + $count * $step_ff - $target_ff))}]
            }
            if {$error < $best_error} {
                set best $count
                set best_error $error
            }
        }
        set counts {}
        foreach group $groups { dict set counts $group $best }
        dict for {group count} $counts {
            if {$count} { dict set added $group $count }
        }
    }

    # The top's divider gate feeds every clk_adapt tree of the top, so the
    # delay that all of them need goes after it, ahead of their root buffer.
    # Ahead of the gate it would be the generated clock's source latency,
    # which a session of both corners mixes (early from FF, late from SS). A
    # partition's two groups share its branch, so the delay that both need
    # goes ahead of the branch.
    global tree_clock branches
    set owners {}
    dict for {group clock} $tree_clock {
        if {$clock eq "clk_adapt" && [dict exists $means $group]} { dict lappend owners divider $group }
    }
    dict for {group branch} $branches { dict lappend owners [[lindex $branch 0] getInst] $group }
    set own $added
    dict for {owner groups} $owners {
        set common [tcl::mathfunc::min {*}[lmap group $groups { expr {[dict exists $added $group] ? [dict get $added $group] : 0} }]]
        if {!$common} continue
        if {$owner eq "divider"} {
            delay_load [[[ord::get_db_block] findInst clkroot_adapt_buffer] findITerm A] $common
            puts "balance: $common delay stages after the divider's gate"
        } else {
            delay_load [lindex [dict get $branches [lindex $groups 0]] 0] $common
            puts "balance: $common delay stages ahead of [$owner getName]"
        }
        foreach group $groups { dict incr own $group [expr {-$common}] }
    }
    dict for {group count} $own {
        if {$count} { delay_load [insert_point $group] $count }
    }
    return $added
}


# Groups found again by name in a later stage: the tree roots that the
# builder named clkbuf_0_NET, with the clock of the root buffer that they
# hang from, and the branch chains with each partition's clk_adapt gate.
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
        } elseif {[regexp {^clkbranch_(u_part\d+)_0$} $name -> part]} {
            set sink [$block findInst $part]
            set pin [$sink findITerm clk]
            dict set branches ${part}_clk [list [$inst findITerm A] $pin clk $pin]
            set pin [$sink findITerm clk_adapt]
            set gate [$block findInst [pin_gate [get_pins $part/clk_adapt]]]
            dict set branches ${part}_clk_adapt [list [$inst findITerm A] $pin clk_adapt [$gate findITerm CLK]]
        }
    }
}

# Two passes: the first takes a stage as a little slower than it is, so that
# the second only adds, with each group's own stage delay as the first
# measured it. The steps are kept for the global route stage's pass.
proc balance_twice {source steps_file} {
    set before [measure_groups $source]
    set added [balance $before 24.0 12.0]
    if {![dict size $added]} { return }
    global_connect
    set after [measure_groups $source]
    set steps {}
    dict for {group count} $added {
        set step_ss [expr {([dict get $after $group SS] - [dict get $before $group SS]) / $count}]
        set step_ff [expr {([dict get $after $group FF] - [dict get $before $group FF]) / $count}]
        dict set steps $group [list $step_ss $step_ff]
        puts [format "balance: %-24s delay stage SS %.1f ps FF %.1f ps" $group $step_ss $step_ff]
    }
    set out [open $steps_file w]
    puts $out $steps
    close $out
    balance $after 24.0 12.0 $steps
    global_connect
    measure_groups $source
}

# The cells after each partition's split take the masters that set its two
# clock pins apart by a third of the partition's own difference between its
# clk_adapt and clk trees, the clk_adapt pin the earlier. That third is spent
# between the partition's two clocks, where it is signed off with 20 ps of
# hold allowance and the flat check allows 18 ps at FF and 16 ps at SS, and
# the rest between its registers and the top's, where the budget is 20 ps
# at FF. The cells are the two ahead of the clk pin, and the gate and the
# cell behind it on the clk_adapt side. Each is sized in turn with the
# others fixed, twice over, and the result must be within 5 ps of the aim at
# FF (design review, G6). A master swap leaves the wires as they are, so no
# new parasitics are needed.
set match_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set match_gates {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set match_limit 5.0

proc pin_difference {part} {
    set adapt_pin [get_pins $part/clk_adapt]
    set adapt [pin_latency $adapt_pin]
    set clk [pin_latency [get_pins $part/clk]]
    set ss [expr {[dict get $adapt SS] - [dict get $clk SS]}]
    set ff [expr {[corrected clk_adapt FF [dict get $adapt FF] [pin_gate $adapt_pin]] - [dict get $clk FF]}]
    return [list $ss $ff]
}

proc match_clock_pins {} {
    global match_masters match_gates match_limit partition_master ss_weight
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]
    foreach part [$block getInsts] {
        if {[[$part getMaster] getName] ne $partition_master} continue
        set name [$part getName]
        set gate [$block findInst [pin_gate [get_pins $name/clk_adapt]]]
        set cells [list [$block findInst clkmatch_${name}_clk0] $match_masters [$block findInst clkmatch_${name}_clk1] $match_masters \
            $gate $match_gates [$block findInst clkmatch_${name}_adapt] $match_masters]
        set aim_ss [expr {-([partition_insertion clk_adapt SS] - [partition_insertion clk SS]) / 3.0}]
        set aim_ff [expr {-([partition_insertion clk_adapt FF] - [partition_insertion clk FF]) / 3.0}]
        for {set round 0} {$round < 8} {incr round} {
            set cell [lindex $cells [expr {2 * ($round % 4)}]]
            set best ""
            set best_error 1e9
            foreach master [lindex $cells [expr {2 * ($round % 4) + 1}]] {
                $cell swapMaster [[ord::get_db] findMaster $master]
                lassign [pin_difference $name] ss ff
                set error [expr {max(abs($ff - $aim_ff), $ss_weight * abs($ss - $aim_ss))}]
                if {$error < $best_error} {
                    set best $master
                    set best_error $error
                    set best_times [list $ss $ff]
                }
            }
            $cell swapMaster [[ord::get_db] findMaster $best]
        }
        puts [format "balance: %s clk pin through %s and %s, clk_adapt pin through %s and %s, %+.1f ps from clk at SS, %+.1f ps at FF (aim %+.1f and %+.1f)" \
            $name [[[lindex $cells 0] getMaster] getName] [[[lindex $cells 2] getMaster] getName] \
            [[$gate getMaster] getName] [[[lindex $cells 6] getMaster] getName] {*}$best_times $aim_ss $aim_ff]
        if {abs([lindex $best_times 1] - $aim_ff) > $match_limit} { error "balance: $name clock pins [lindex $best_times 1] ps apart at FF, over $match_limit ps from the aim" }
    }
}
