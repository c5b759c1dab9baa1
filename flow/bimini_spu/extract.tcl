# Extraction of a routed top in a session of its own
# The detailed router does not route into a database that this session's extraction has been
# run on (see the ECO stage), so the ECO stage reads the wires' parasitics from here.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/settings.tcl
set_thread_count $::env(THREADS)
read_db $::env(EXTRACT_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
