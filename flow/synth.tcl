# Synthesis of one level at the slow corner (yosys -c flow/synth.tcl, LEVEL set)
yosys -import
source flow/settings.tcl
source flow/synth_logic.tcl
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

# generic synthesis
synth_generic 1
opt -purge

# Registers take the names of the wires they drive, for reports and chains.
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

# checks and netlist
tee -o $out_dir/1_synth.check.rpt check
tee -o $out_dir/1_synth.stat.rpt stat {*}$liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
