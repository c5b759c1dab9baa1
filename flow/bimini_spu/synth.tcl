# Top synthesis

yosys -import
set flow_dir [file dirname [file normalize [info script]]]
set common_dir [file normalize $flow_dir/../common]
source $common_dir/kit.tcl

set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

# The reset synchronizers and the reset distribution registers keep their asynchronous clear,
# so DFFASRHQNx1 stays in use here.
set top_dont_use_cells [lsearch -all -inline -not -glob $synth_dont_use_cells DFFASRHQN*]
set dont_use_args {}
foreach cell $top_dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

# Read cells and the lane as black boxes
foreach lib $cell_libs(SS) {
    read_liberty -lib $lib
}
read_liberty -lib $::env(LANE_ABSTRACT)/spu_lane_SS.lib

# Read the RTL
read_slang -D SYNTHESIS --top bimini_spu --ignore-assertions --blackboxed-module cg_cell \
    {*}$::env(SYNTH_FILES)
hierarchy -check -top bimini_spu

# Keep the reset registers apart
# Every unit and lane has its own reset register. Flat synthesis would merge these equal
# registers into one that drives the resets of the whole die, so they are split into single
# bits here and kept.
techmap w:u_resets.* %ci1 t:*dff* %i
setattr -set keep 1 w:u_resets.* %ci1 t:*DFF* %i

# Elaborate and flatten
synth -top bimini_spu -flatten -run :fine

# Map clock gates
techmap -map $common_dir/cg_cell_map.v

# Map generic logic
synth -top bimini_spu -run fine:check -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Name flops after their outputs
yosys rename -wire t:*DFF*
opt -purge

# Map flops
set primary_seq_lib [lsearch -inline -glob $cell_libs(SS) *SEQ_[lindex $vt_flavours 0]_SS*]
dfflibmap -liberty $primary_seq_lib {*}$dont_use_args
opt
setundef -zero

# Map logic
set constraints [file join $reports abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2$cell_suffix"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $cell_libs(SS) {
    lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraints -D $::env(SYNTH_PERIOD_PS)

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high_cell H -locell {*}$tie_low_cell L
insbuf -buf BUFx2$cell_suffix A Y
opt_clean

# Report and write
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $netlist
