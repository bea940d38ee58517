# Placement

# Global placement (3_1_global) runs before the chains are stitched, repair
# and legalization (3_3_place) after.
set stage $::env(LAYOUT_STAGE)
set flow_dir [file dirname [file normalize [info script]]]
if {$stage eq "3_1_global"} {
    set design_input $::env(LAYOUT_DIR)/2_floorplan.odb
} else {
    set design_input $::env(LAYOUT_DIR)/3_2_scan.odb
}
source $flow_dir/setup.tcl
stage_begin $stage
set block [ord::get_db_block]

# Repair takes the slower flavours only, so that the SLVT share stays where synthesis left it.
set_dont_use $place_dont_use_extra

if {$stage eq "3_1_global"} {

    # global placement
    global_placement -timing_driven -routability_driven -density $place_density \
        -pad_left $place_pad_global -pad_right $place_pad_global
    global_connect
    set grid_check -floorplanning

} else {

    # repair
    # Sign-off wants a buffer of its own at every port that switches.
    buffer_ports
    estimate_parasitics -placement
    repair_design
    set ties {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^TIE(HI|LO)} [$master getName]]} {
            dict set ties [$master getName]/[[[output_iterm $inst] getMTerm] getName] 1
        }
    }
    foreach port [dict keys $ties] {
        repair_tie_fanout $port
    }
    # Setup is repaired once before the tree as well, so that the tree is
    # built on a netlist that is near its final shape.
    repair_timing -setup

    # pass-through repeaters
    # Each bus repeater goes back to the height of its bit before legalization.
    # Repair drops them wherever a channel has room, often far below their
    # bit, and the bus would zigzag through the channels.
    set moved 0
    foreach bterm [ports_matching $floorplan_pass_in_ports] {
        foreach flop [registers_fed_by [$bterm getNet]] {
            set y [lindex [$flop getLocation] 1]
            set nets [list [[$flop findITerm QN] getNet]]
            while {[llength $nets] > 0} {
                set nets [lassign $nets net]
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[$iterm isInputSignal] && [is_buffer [$inst getMaster]]} {
                        $inst setLocation [lindex [$inst getLocation] 0] $y
                        lappend nets [[output_iterm $inst] getNet]
                        incr moved
                    }
                }
            }
        }
    }
    puts "pass-through repeaters: $moved set to the height of their bit"

    # A release with spare cells adds them here, after the chains and the
    # repeaters, so that neither the scan stage nor the repeaters meet them.
    if {[info exists place_spare_prefix]} {
        source $flow_dir/spares.tcl
    }

    # legalization
    set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
    detailed_placement
    optimize_mirroring
    global_connect
    if {[catch {check_placement -verbose} message]} {
        stage_fail "placement is not legal: $message"
    }
    set grid_check {}
    if {[info exists place_spare_prefix]} {
        write_spare_report
    }
}

# figures
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + [master_area $master]}]
        incr cells
        incr slvt [string match $kit_slvt_pattern [$master getName]]
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set share [expr {double($slvt) / $cells}]
set file [open [stage_report figures.rpt] w]
puts $file [format "core_area_um2 %.1f" $core_area]
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "macro_area_um2 %.1f" $macro_area]
puts $file [format "utilization %.4f" $utilization]
puts $file [format "cells %d" $cells]
puts $file [format "slvt_share %.4f" $share]
close $file
puts [format "placed: %d cells, utilization %.3f, SLVT share %.3f" $cells $utilization $share]
if {$share > $place_max_slvt_share} {
    stage_fail [format "SLVT share %.3f is over %.2f" $share $place_max_slvt_share]
}

report_timing_summary
check_macros
check_supplies {*}$grid_check
check_constraints
stage_end
