# Netlist from a database

set input $::env(NETLIST_ODB)
set output $::env(NETLIST_RESULT)
read_db $input

# Leave out taps, fillers and end caps, which have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $output
puts "netlist: wrote $output from $input"
