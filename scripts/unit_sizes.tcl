# Cells and area per module, from flow/synth.tcl without -flatten (yosys -c scripts/unit_sizes.tcl, LEVEL set)
yosys -import
source flow/settings.tcl
source flow/synth_logic.tcl

# Outputs stay apart from the flow's own synthesis.
set out_root build/units
set out_dir $out_root/$level
file mkdir $out_dir

# cell and macro views
set libs [cell_libs $synth_corner]
foreach lib [concat $libs $macro_libs] { read_liberty -lib $lib }
if {$level eq "top"} {
    read_verilog -lib $partition_rtl
}

# RTL
foreach dir $rtl_dirs($level) {
    foreach file [lsort [glob $dir/*.v]] { read_verilog -defer $file }
}

# generic synthesis, hierarchy kept
synth_generic 0
opt -purge
yosys rename -wire

# clock gating
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# flops
set seq_lib [lsearch -inline $libs *SEQ_[lindex $vts 0]VT_*]
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# logic
setundef -zero
set constr_file $out_dir/1_synth.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell $buffer_cell"
puts $constr "set_load $synth_load"
close $constr
set liberty_args {}
foreach lib $libs { lappend liberty_args -liberty $lib }
set abc_script $out_dir/1_synth.abc
write_abc_script $abc_script $synth_delay_target
abc -script $abc_script -constr $constr_file {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y

# reports and netlist
set macro_args [list -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]]
tee -o $out_dir/unit_sizes.check.rpt check
tee -o $out_dir/unit_sizes.stat.rpt stat -top $design {*}$liberty_args {*}$macro_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/unit_sizes.v
