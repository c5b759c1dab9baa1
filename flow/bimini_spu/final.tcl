# Top fill, final views and timing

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

# Count the row sites that no cell covers
# Rows stop at the lane halos, so a site under a lane belongs to no row.
set covered {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set empty 0
foreach row [$block getRows] {
    set site [[$row getSite] getWidth]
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
write_db $::env(TOP_RESULT)
write_def $::env(TOP_DEF)
puts "final: wrote $::env(TOP_RESULT) and $::env(TOP_DEF)"

# Write the netlist without taps and fillers
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[physical_only $master]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(TOP_NETLIST_OUT)
puts "final: wrote $::env(TOP_NETLIST_OUT)"

# Extract parasitics
# The kit has one set of extraction rules, so each corner's SPEF holds the same extraction,
# and each is read into its own corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set spef_dir $::env(TOP_SPEF_DIR)
file mkdir $spef_dir
foreach corner {SS TT FF} {
    write_spef $spef_dir/bimini_spu_$corner.spef
    puts "final: wrote $spef_dir/bimini_spu_$corner.spef"
}
foreach corner $corners {
    read_spef -corner $corner $spef_dir/bimini_spu_$corner.spef
}

# Read the constraints on extracted wires
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)

# Report
report_figures $reports/6_final_figures.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 \
    > $reports/6_final_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/6_final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
foreach corner $corners {
    report_clock_latency -scenes $corner -include_internal_latency -digits 1 \
        > $reports/6_final_clock_latency_$corner.rpt
    report_clock_skew -scenes $corner -digits 1 > $reports/6_final_clock_skew_$corner.rpt
}
report_clock_arrival final $reports/6_final_clock_arrival.rpt
report_corner_slack final
