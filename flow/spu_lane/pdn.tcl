# Lane power grid

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/settings.tcl
read_db $::env(LANE_INPUT)

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard cell grid
# The M6 straps are the lane's supply pins, which the top joins from its M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the macros
# Each macro draws about 12 mA, and a core strap pitch of 5.4 um left one VDD strap over some of
# them, which gave 7.1 mV of drop at their pins. The macro grid puts its own M5 straps over each
# macro at half that pitch, three pairs a macro, each joined to the M4 rails below and the M6
# straps above. Its halo covers only the top keep-out, so that the core straps beside the macros
# stay in place. The offset centres the first pair in its pitch.
set macro_strap_pitch 2.700
set macro_strap_offset 1.194
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
    -halo [list 0 0 0 $macro_top_keepout]
add_pdn_stripe -grid macros -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Keep the supply pins on M6
# pdngen puts the macro grid's M5 straps into the supply pins too, and the lane's supply pins are
# its M6 straps alone. Each pin is drawn again from its M6 shapes.
foreach net {VDD VSS} {
    foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set shapes {}
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $stack_top_layer} {
                    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            foreach shape $shapes {
                odb::dbBox_create $bpin {*}$shape
            }
            $bpin setPlacementStatus $status
        }
    }
}

foreach net {VDD VSS} {
    check_power_grid -net $net
}

check_supplies

write_db $::env(LANE_RESULT)
