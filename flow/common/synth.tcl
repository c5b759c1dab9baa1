# Logic synthesis

yosys -import
set common_dir [file dirname [file normalize [info script]]]
source $common_dir/kit.tcl

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
set period_ps $::env(SYNTH_PERIOD_PS)
file mkdir $reports

# Read cell and macro views as black boxes
foreach lib [concat $cell_libs(SS) $macro_libs] {
    read_liberty -lib $lib
}

# Read the RTL
# The clock gate wrapper and the macro stay black boxes here and are mapped below.
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions \
    --blackboxed-module cg_cell --blackboxed-module {*}$macro_masters]
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
hierarchy -check -top $top
puts "synth: read [llength $::env(SYNTH_FILES)] files, top $top"

# Elaborate and flatten
synth -top $top -flatten -run :fine

# Map clock gates
techmap -map $common_dir/cg_cell_map.v
puts "synth: elaborated and flattened, clock gates mapped to $clock_gate_cell"

# Map generic logic
# Adders are left to ABC (no full-adder cells) with a Kogge-Stone carry chain.
synth -top $top -run fine:check -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Name flops after their outputs
yosys rename -wire t:*DFF*
opt -purge

# Map flops to one master
set dont_use_args {}
foreach cell $synth_dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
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
    -constr $constraints -D $period_ps
puts "synth: logic mapped for $period_ps ps"

# Clean up the netlist
splitnets
opt_clean -purge

# Tie constants
# Every constant pin gets its own tie cell, so that the 512 mask pins of the line buffer
# are tied beside their macros rather than from one cell across the lane.
hilomap -hicell {*}$tie_high_cell H -locell {*}$tie_low_cell L
insbuf -buf BUFx2$cell_suffix A Y
opt_clean

# Report and write
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args -liberty [lindex $macro_libs 0]
write_verilog -noattr -noexpr -nohex -nodec $netlist

# Summarize
set handle [open $reports/synth_stat.txt]
set text [read $handle]
close $handle
regexp {\n\s+(\d+)\s+([0-9.eE+]+) cells\n} $text -> cells area
set counts {}
foreach {line count name} [regexp -all -line -inline {^\s+(\d+)\s+\S+\s+(\S+)$} $text] {
    dict set counts $name $count
}
set total 0
set flavour {L 0 R 0 SL 0}
dict for {name count} $counts {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} {
        dict incr flavour $tag $count
        incr total $count
    }
}
puts [format "synth: %d cells, %s um2 with macros, SLVT %.1f%% LVT %.1f%% RVT %.1f%%" $cells $area \
    [expr {100.0 * [dict get $flavour SL] / $total}] [expr {100.0 * [dict get $flavour L] / $total}] \
    [expr {100.0 * [dict get $flavour R] / $total}]]
puts "synth: wrote $netlist"
