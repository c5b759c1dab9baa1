# Lane fill, final views and timing

source [file dirname [file normalize [info script]]]/load_corners.tcl
set block [ord::get_db_block]

# Fill every row
# Plain fillers only, because the kit's decap cells carry M1 shapes that can break spacing to
# wires that are already routed. Each gap takes the fillers of its neighbours' threshold
# implant, so every flavour is offered.
set fillers {}
foreach vt $vt_flavours {
    set tag [dict get $vt_tags $vt]
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
unset_dont_use $fillers
filler_placement $fillers
check_placement -verbose

# Count the sites that no cell covers
set covered {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set empty 0
set site [expr {round($site_width * [$block getDbUnitsPerMicron])}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set edge [$box xMin]
    set spans [expr {[dict exists $covered [$box yMin]] ? [dict get $covered [$box yMin]] : {}}]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span left right
        if {$right <= [$box xMin] || $left >= [$box xMax]} {
            continue
        }
        if {$left > $edge} {
            incr empty [expr {($left - $edge) / $site}]
        }
        set edge [expr {max($edge, $right)}]
    }
    if {$edge < [$box xMax]} {
        incr empty [expr {([$box xMax] - $edge) / $site}]
    }
}
puts "final: $empty row sites left empty"
if {$empty} {
    error "final: $empty row sites have no cell"
}

# Rename nets that share a name with an instance
# A Verilog module cannot hold a wire and an instance of one name, and each lockup latch of the
# scan chains shares its name with its output net.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        set new_name ${name}_q
        if {[$block findNet $new_name] ne "NULL"} {
            error "final: cannot rename net $name, $new_name exists"
        }
        $net rename $new_name
        puts "final: net $name renamed to $new_name"
    }
}

# Connect supplies and write the layout
# The database and DEF are written ahead of extraction, which drops the router's patches.
check_supplies
write_db $::env(LANE_RESULT)
write_def $::env(LANE_DEF)
puts "final: wrote $::env(LANE_RESULT) and $::env(LANE_DEF)"

# Write the netlist without taps and fillers
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[physical_only $master]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(LANE_NETLIST)
puts "final: wrote $::env(LANE_NETLIST)"

# Extract parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set spef $reports/6_final.spef
write_spef $spef
read_spef $spef

# Read the constraints on extracted wires
set ::clock_tree_built 1
read_constraints $::env(LANE_SDC)

# Report
report_figures $reports/6_final_figures.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 \
    > $reports/6_final_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/6_final_hold_paths.rpt
foreach corner $corners {
    report_clock_latency -scenes $corner -digits 1 > $reports/6_final_clock_latency_$corner.rpt
    report_clock_skew -scenes $corner -digits 1 > $reports/6_final_clock_skew_$corner.rpt
}

# Report the clock arrival at the registers
# The arrivals are those that the port budgets count from, without macros and clock gates.
set arrivals [::clock_arrival::latencies $macro_masters]
foreach clock {clk ring_clk} {
    foreach corner $corners {
        set times {}
        dict for {pin corner_times} [dict get $arrivals $clock] {
            lappend times [expr {[dict get $corner_times $corner] * 1e12}]
        }
        puts [format "final: %s %s register clock arrival %.1f to %.1f ps, mean %.1f ps, %d registers" \
            $corner $clock [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
    }
}
report_corner_slack final
