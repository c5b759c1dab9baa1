# Design figures

proc physical_only {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# Cell count by master, cell area, utilization over the core outside the macros, and Vt share
proc report_figures {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count {}
    set cells 0
    set area 0.0
    set macro_area 0.0
    set flavour {L 0 R 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            set core [$block getCoreArea]
            set dx [expr {max(0, min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin]))}]
            set dy [expr {max(0, min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin]))}]
            set macro_area [expr {$macro_area + double($dx) * $dy / $dbu / $dbu}]
            dict incr count [$master getName]
            continue
        }
        set area [expr {$area + $size}]
        if {[physical_only $master]} {
            dict incr count [$master getName]
            continue
        }
        incr cells
        dict incr count [$master getName]
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
            dict incr flavour $tag
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set utilization [expr {$area / ($core_area - $macro_area)}]

    set handle [open $report w]
    puts $handle [format "cells %d" $cells]
    puts $handle [format "cell_area_um2 %.1f" $area]
    puts $handle [format "core_area_um2 %.1f" $core_area]
    puts $handle [format "macro_area_um2 %.1f" $macro_area]
    puts $handle [format "utilization %.4f" $utilization]
    foreach tag {SL L R} name {slvt lvt rvt} {
        puts $handle [format "${name}_share %.4f" [expr {double([dict get $flavour $tag]) / max(1, $cells)}]]
    }
    foreach name [lsort [dict keys $count]] {
        puts $handle [format "master %-28s %d" $name [dict get $count $name]]
    }
    close $handle
    puts [format "report: %d cells, %.1f um2, utilization %.1f%%, SLVT %.1f%%" $cells $area \
        [expr {100 * $utilization}] [expr {100.0 * [dict get $flavour SL] / max(1, $cells)}]]
}

# Worst and total negative slack, setup and hold, over the loaded corners
proc report_slack {stage} {
    foreach side {max min} check {setup hold} {
        set worst [sta::format_time [sta::worst_slack_cmd $side] 1]
        set total [sta::format_time [sta::total_negative_slack_cmd $side] 1]
        puts "$stage: $check WNS $worst ps, TNS $total ps"
    }
}
