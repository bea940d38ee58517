# Vt and size recovery on the repaired routed database

set flow_dir [file normalize [file join [file dirname [file normalize [info script]]] .. flow]]
set design_input $::env(LAYOUT_DIR)/5_3_eco.odb
source $flow_dir/setup.tcl
stage_begin 5_5_recover
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc_checked $::env(LAYOUT_SDC)
lassign [split $route_signal_layers -] bottom top
set block [ord::get_db_block]

proc cell_counts {} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
            dict incr counts $flavour
        }
    }
    return $counts
}

extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
set before [dict create setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min] flavours [cell_counts]]
puts [format "routed: worst setup slack %.1f ps, worst hold slack %.1f ps" \
    [expr {[dict get $before setup] * 1e12}] [expr {[dict get $before hold] * 1e12}]]

# Cells that stay are locked through legalization, so that only resized
# cells move and the router keeps the other wires.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName] [[$inst getMaster] getName]
    }
}
global_route -start_incremental

# Vt recovery
# Logic cells whose paths keep spare setup slack take the next slower
# flavour, SLVT to LVT and LVT to RVT, in chunks by falling slack, each chunk
# judged on the timing that the swaps before it left. A swap keeps the cell's
# footprint and pins, so the wires stay. Clock cells, registers and cells
# kept untouched stay as they are.
proc slower_master {name} {
    if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower]} {
        return $slower
    }
    if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} {
        return $slower
    }
    return ""
}

proc cell_slack {cell} {
    set worst ""
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

set candidates {}
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [is_register $master] || [is_clock_gate $master] || [$inst isDoNotTouch]} continue
    if {[slower_master [$master getName]] eq ""} continue
    set clock 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock 1
            break
        }
    }
    if {$clock} continue
    lappend candidates $cell
}
# Pin slacks come in the libraries' unit, ps.
set margin $recover_setup_margin
set guard $recover_vt_guard
set swapped 0
set original [dict create]
for {set round 1} {$round <= 2} {incr round} {
    set keyed {}
    foreach cell $candidates {
        set slack [cell_slack $cell]
        if {$slack ne "" && $slack >= $margin + $guard} {
            lappend keyed [list $slack $cell]
        }
    }
    set keyed [lsort -real -decreasing -index 0 $keyed]
    for {set first 0} {$first < [llength $keyed]} {incr first $recover_vt_chunk} {
        # brings the timing up to date after the last chunk's swaps
        sta::worst_slack_cmd max
        foreach entry [lrange $keyed $first [expr {$first + $recover_vt_chunk - 1}]] {
            set cell [lindex $entry 1]
            set slack [cell_slack $cell]
            if {$slack eq "" || $slack < $margin + $guard} continue
            set slower [slower_master [get_property $cell ref_name]]
            if {$slower eq "" || [get_lib_cells -quiet */$slower] eq ""} continue
            set name [get_full_name $cell]
            if {![dict exists $original $name]} {
                dict set original $name [get_property $cell ref_name]
            }
            replace_cell $cell [lindex [get_lib_cells */$slower] 0]
            incr swapped
        }
    }
    puts [format "Vt recovery round %d: %d cells swapped so far, worst setup slack %.1f ps" \
        $round $swapped [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

# A swap also slows the paths that share the cell's driver and loads, so
# the swapped cells of every path that ends under the margin take their
# flavour back, until none is left.
set restored 0
for {set pass 1} {$pass <= 20} {incr pass} {
    set back 0
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell eq ""} continue
            set name [get_full_name $cell]
            if {[dict exists $original $name] && [get_property $cell ref_name] ne [dict get $original $name]} {
                replace_cell $cell [lindex [get_lib_cells */[dict get $original $name]] 0]
                incr back
            }
        }
    }
    incr restored $back
    if {$back == 0} break
}
puts [format "Vt recovery: %d swaps taken back, worst setup slack %.1f ps" $restored [expr {[sta::worst_slack_cmd max] * 1e12}]]
if {[sta::worst_slack_cmd max] < 0} {
    stage_fail [format "Vt recovery leaves a setup slack of %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
}
unset_dont_use [get_lib_cells $cts_hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
set_dont_use [get_lib_cells $cts_hold_cells]
set resized 0
foreach {name master} $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
        incr resized
        if {[[$inst getMaster] getWidth] != [[[ord::get_db] findMaster $master] getWidth]} {
            $inst setPlacementStatus PLACED
        }
    }
}
detailed_placement
foreach {name master} $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
global_connect
global_route -end_incremental -congestion_report_file [stage_report congestion.rpt]
if {[catch {check_placement -verbose} message]} {
    stage_fail "placement is not legal: $message"
}

# detailed route
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc [stage_report drc.rpt]
set file [open [stage_report drc.rpt]]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
set file [open [stage_report drc_count.rpt] w]
puts $file "router_violations $violations"
close $file
puts "detailed route: $violations violations"
check_supplies
check_constraints
stage_end
if {$violations > 0} {
    stage_fail "$violations router violations are left, see [stage_report drc.rpt]"
}

extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
set after [dict create setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min] flavours [cell_counts]]
set file [open [stage_report recovery.rpt] w]
puts $file [format "%-24s %12s %12s" figure before after]
foreach {label key scale} {"setup slack (ps)" setup 1e12 "hold slack (ps)" hold 1e12} {
    puts $file [format "%-24s %12.2f %12.2f" $label [expr {[dict get $before $key] * $scale}] [expr {[dict get $after $key] * $scale}]]
}
foreach flavour {R L SL} {
    puts $file [format "%-24s %12d %12d" "cells $flavour" [dict get [dict get $before flavours] $flavour] [dict get [dict get $after flavours] $flavour]]
}
puts $file [format "%-24s %12s %12d" "cells changed" "" $resized]
close $file
report_stage
