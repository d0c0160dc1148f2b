# Generic synthesis and ABC mapping, shared by flow/synth.tcl and scripts/unit_sizes.tcl

# Booth encoding for the units named in the settings, before synth maps the
# remaining multipliers as plain arrays. The cells keep their source file in
# the src attribute, flattened or not.
proc synth_generic {flatten} {
    global design booth_units synth_args
    hierarchy -check -top $design
    yosys proc
    if {$flatten} { flatten }
    opt_expr
    opt_clean
    opt -nodffe -nosdff
    wreduce
    opt_clean
    foreach unit $booth_units {
        booth a:src=*/$unit.v:*
    }
    if {$flatten} {
        synth -top $design -flatten -noabc {*}$synth_args
    } else {
        synth -top $design -noabc {*}$synth_args
    }
}

# Yosys substitutes {D} only in its own scripts, so the delay target is
# written into the map line of a script of our own. On the unbuffered
# network the mapper cannot meet the target and says so, so the last line
# prints the longest path after buffering and sizing, which is the figure
# to read against the target.
proc write_abc_script {file period} {
    set script [open $file w]
    puts $script "strash"
    puts $script "dch"
    puts $script "map -D $period -B 0.9"
    puts $script "topo"
    puts $script "stime -c"
    puts $script "buffer -c"
    puts $script "upsize -c"
    puts $script "dnsize -c"
    puts $script "stime -p"
    close $script
    puts "synth: ABC maps to a delay target of $period ps ($file)"
}
