# Release 1.1 ECO on release 1.0's final database: per-point process noise
#
# The cone script (scripts/eco_cones.py) lists the new registers and the
# fan-in cones of the changed ones, copied from the netlist synthesized from
# the patched RTL. Here they are built into the routed database, the gates
# left dead are swept, the new cells are placed in free sites with every
# other cell locked, the new flops join the scan chains, the scan enable and
# their clock's tree, and only new and touched nets are repaired and routed.

set flow_dir [file normalize [file join [file dirname [file normalize [info script]]] .. flow]]
set design_input $::env(ECO_START)
source $flow_dir/setup.tcl
source [file join [file dirname [file normalize [info script]]] settings.tcl]
stage_begin 5_4_noise
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc_checked $::env(LAYOUT_SDC)
lassign [split $route_signal_layers -] bottom top
source $::env(ECO_EDITS)
set block [ord::get_db_block]
set summary [open [stage_report summary.rpt] w]

proc note {text} {
    puts $text
    puts $::summary $text
    flush $::summary
}

# fill out, everything else locked
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
note "start: [llength $locked] placed cells locked"
global_route -start_incremental

# nets that the edits create or whose pins change
set touched [dict create]
set created_nets {}
set created_insts {}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        stage_fail "net $name exists already"
    }
    lappend ::created_nets $net
    return $net
}

proc new_inst {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        stage_fail "no master $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        stage_fail "instance $name exists already"
    }
    lappend ::created_insts $inst
    return $inst
}

# The database keeps the netlist's escaped brackets in instance names
# (a\[3\]), so that DEF, Verilog and SPEF name them alike.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

# The enable tree and the clock nets are dont_touch, which odb keeps even
# from a new connection, so the mark is lifted for it.
proc attach {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc detach {iterm} {
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
}

# new registers
# Each becomes the scan twin of its synthesized flop, with a net of its own on QN.
set new_registers {}
foreach entry $eco_new_registers {
    lassign $entry name master clock
    lassign [scan_twin $master] twin polarity
    if {$twin eq "" || $polarity ne ""} {
        stage_fail "$master of $name has no scan twin with QN"
    }
    set inst [new_inst $twin [db_name $name]]
    [$inst findITerm QN] connect [new_net ${noise_prefix}_q_[llength $new_registers]]
    lappend new_registers [list $inst $clock]
}
note "new registers: [llength $new_registers]"

# A reference names a net of the cone ({new NAME}), a pin of a register or
# SRAM that the start holds ({pin INSTANCE PIN}), or an input port ({port NAME}).
proc resolve {reference} {
    set block [ord::get_db_block]
    lassign $reference kind first second
    switch $kind {
        new {
            set net [$block findNet $first]
            if {$net eq "NULL"} {
                set net [new_net $first]
            }
            return $net
        }
        pin {
            set first [db_name $first]
            set inst [$block findInst $first]
            if {$inst eq "NULL"} {
                stage_fail "cone input $first is not in the database"
            }
            set iterm [$inst findITerm $second]
            if {$iterm eq "NULL" && $second eq "Q"} {
                set iterm [$inst findITerm QN]
            }
            if {$iterm eq "NULL"} {
                stage_fail "cone input $first/$second is not in the database"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net ${first}_eco_out]
                $iterm connect $net
            }
            dict set ::touched [$net getName] 1
            return $net
        }
        port {
            set bterm [$block findBTerm $first]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                stage_fail "cone input port $first is not in the database"
            }
            set net [$bterm getNet]
            # The port's own buffer keeps the port's load as it was.
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [is_buffer [$inst getMaster]] && ![is_inverter [$inst getMaster]]} {
                    set net [[output_iterm $inst] getNet]
                    break
                }
            }
            dict set ::touched [$net getName] 1
            return $net
        }
    }
    stage_fail "unknown reference $reference"
}

# cone cells
foreach entry $eco_cells {
    lassign $entry name master synthesized inputs outputs
    set inst [new_inst $master $name]
    foreach {pin reference} $outputs {
        attach [$inst findITerm $pin] [resolve $reference]
    }
}
foreach entry $eco_cells {
    lassign $entry name master synthesized inputs outputs
    set inst [$block findInst $name]
    foreach {pin reference} $inputs {
        attach [$inst findITerm $pin] [resolve $reference]
    }
}
note "cone cells: [llength $eco_cells]"

# register inputs
# A flop that scan insertion swapped with an inverter takes the new cone at
# that inverter's input.
set dead_candidates {}
set changed 0
foreach entry $eco_register_inputs {
    lassign $entry name reference
    set name [db_name $name]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        stage_fail "register $name is not in the database"
    }
    set iterm [$inst findITerm D]
    set inverter [$block findInst ${name}_scan_invert]
    if {$inverter ne "NULL"} {
        set iterm [input_iterm $inverter]
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        detach $iterm
        lappend dead_candidates $old
        incr changed
    }
    attach $iterm [resolve $reference]
}
note "register inputs driven anew: $changed changed, [llength $eco_register_inputs] in all"

# Gates whose outputs no longer reach anything are removed, back from the
# nets that the changed registers let go.
proc has_load {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set swept {}
set swept_masters [dict create]

# Nets go by name, since a net that two dead gates read is met twice.
proc sweep {names} {
    set block [ord::get_db_block]
    while {[llength $names] > 0} {
        set names [lassign $names name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [has_load $net]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne ""} {
            set master [$driver getMaster]
            if {[is_register $master] || [is_clock_gate $master] || [$master isBlock]} {
                continue
            }
            set alive 0
            foreach iterm [$driver getITerms] {
                set other [$iterm getNet]
                if {[$iterm isOutputSignal] && $other ne "NULL" && [$other getName] ne $name && [has_load $other]} {
                    set alive 1
                }
            }
            if {$alive} continue
            set inputs {}
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![is_supply $iterm]} {
                    lappend inputs [[$iterm getNet] getName]
                }
            }
            lappend ::swept [$driver getName]
            dict incr ::swept_masters [regsub {x[0-9p]+.*$} [$master getName] ""]
            odb::dbInst_destroy $driver
            lappend names {*}[lsort -unique $inputs]
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

sweep [lmap net $dead_candidates {$net getName}]
set file [open [stage_report swept.rpt] w]
puts $file [join [lsort $swept] \n]
close $file
note "dead gates swept: [llength $swept] ([join [lmap {kind count} $swept_masters {format "%s %d" $kind $count}] {, }])"

# placement
# Each new cell starts where the cells on its nets are on average, and the
# averaging repeats so that a chain of new cells spreads between its ends.
set position [dict create]
set neighbours [dict create]
foreach inst $created_insts {
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [is_supply $iterm]} continue
        if {[llength [$net getITerms]] > 64} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst} {
                lappend others $other_inst
            }
        }
    }
    dict set neighbours $inst $others
}
for {set round 0} {$round < $noise_spread_rounds} {incr round} {
    set next [dict create]
    foreach inst $created_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [dict get $neighbours $inst] {
            if {[dict exists $position $other]} {
                lassign [dict get $position $other] x y
            } elseif {[$other getPlacementStatus] in {PLACED LOCKED FIRM}} {
                lassign [inst_center $other] x y
            } else {
                continue
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count > 0} {
            dict set next $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
    set position $next
}
# A cell on high-fanout nets alone, such as a tie cell, goes to the middle
# of the others.
if {[dict size $position] == 0} {
    stage_fail "no new cell has a placed neighbour"
}
set middle_x [expr {[tcl::mathop::+ {*}[lmap {inst place} $position {lindex $place 0}]] / [dict size $position]}]
set middle_y [expr {[tcl::mathop::+ {*}[lmap {inst place} $position {lindex $place 1}]] / [dict size $position]}]
set core [$block getCoreArea]
foreach inst $created_insts {
    if {![dict exists $position $inst]} {
        dict set position $inst [list $middle_x $middle_y]
    }
    lassign [dict get $position $inst] x y
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement
set moves {}
foreach inst $created_insts {
    lassign [dict get $position $inst] x y
    lassign [inst_center $inst] final_x final_y
    lappend moves [expr {abs($final_x - $x) + abs($final_y - $y)}]
}
note [format "new cells legalized: mean move %.2f um, largest %.2f um" \
    [um [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}]] [um [tcl::mathfunc::max {*}$moves]]]

# scan chains
# Each chain is traced from its scan input through the SI pins, past the hold
# buffers that sit on some shift paths.
proc next_in_chain {net} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[is_buffer $master]} {
                set output [[output_iterm $inst] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $found
}

set chains [dict create]
dict for {clock numbers} $scan_chains {
    foreach number $numbers {
        set port [$block findBTerm [format {%s[%d]} $scan_in_port $number]]
        set net [$port getNet]
        set order {}
        while 1 {
            set next [next_in_chain $net]
            if {[llength $next] == 0} break
            if {[llength $next] > 1} {
                stage_fail "chain $number branches after [llength $order] flops"
            }
            lappend order [lindex $next 0]
            set net [[lindex $next 0] findITerm QN]
            set net [$net getNet]
        }
        dict set chains $number [list $clock $order]
    }
}

set chain_dead {}
foreach entry $new_registers {
    lassign $entry inst clock
    set numbers [dict get $scan_chains $clock]
    set shortest ""
    foreach number $numbers {
        set length [llength [lindex [dict get $chains $number] 1]]
        if {$shortest eq "" || $length < $shortest_length} {
            set shortest $number
            set shortest_length $length
        }
    }
    # between the nearest flop and its successor, never at a chain's end
    set order [lindex [dict get $chains $shortest] 1]
    lassign [inst_center $inst] x y
    set best -1
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
        lassign [inst_center [lindex $order $index]] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    set previous [lindex $order $best]
    set successor [lindex $order [expr {$best + 1}]]
    set successor_si [$successor findITerm SI]
    set old [$successor_si getNet]
    detach $successor_si
    lappend chain_dead [$old getName]
    dict set touched [$old getName] 1
    set previous_net [[$previous findITerm QN] getNet]
    attach [$inst findITerm SI] $previous_net
    dict set touched [$previous_net getName] 1
    attach $successor_si [[$inst findITerm QN] getNet]
    dict set chains $shortest [list $clock [linsert $order [expr {$best + 1}] $inst]]
}

# Hold buffers that fed a successor's SI alone are dead now.
set before [llength $swept]
sweep $chain_dead
set swept_chain [expr {[llength $swept] - $before}]
note "scan: [llength $new_registers] flops stitched in, $swept_chain shift-path buffers swept"
set file [open [stage_report swept.rpt] w]
puts $file [join [lsort $swept] \n]
close $file

set report [open [stage_report chains.rpt] w]
dict for {number entry} $chains {
    lassign $entry clock order
    puts $report [format "chain %d %s %d flops, first %s, last %s" $number $clock [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    note [format "chain %d %s: %d flops" $number $clock [llength $order]]
}
close $report

# scan enable
# New SE pins go to the nearest leaf of the enable tree below its fanout.
set leaves {}
foreach net [$block getNets] {
    if {[string match $noise_scan_enable_leaves [$net getName]]} {
        set driver [net_driver $net]
        lappend leaves [list $net [llength [$net getITerms]] {*}[inst_center [$driver getInst]]]
    }
}
if {[llength $leaves] == 0} {
    stage_fail "no scan enable leaf matches $noise_scan_enable_leaves"
}
foreach entry $new_registers {
    set inst [lindex $entry 0]
    lassign [inst_center $inst] x y
    set best -1
    for {set index 0} {$index < [llength $leaves]} {incr index} {
        lassign [lindex $leaves $index] net pins leaf_x leaf_y
        # pins count the buffer's output too
        if {$pins - 1 >= $noise_scan_enable_fanout} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best < 0} {
        stage_fail "every scan enable leaf has $noise_scan_enable_fanout loads"
    }
    lassign [lindex $leaves $best] net pins leaf_x leaf_y
    attach [$inst findITerm SE] $net
    dict set touched [$net getName] 1
    lset leaves $best 1 [expr {$pins + 1}]
}
set largest [tcl::mathfunc::max {*}[lmap entry $leaves {expr {[lindex $entry 1] - 1}}]]
note "scan enable: largest leaf fanout $largest"

# clock
# A new flop joins the nearest leaf of its clock's tree that reaches flops
# through buffers alone, below the largest such leaf's load and below the
# added sinks that a leaf may take.
proc ungated_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {[string match *dbBTerm* $driver]} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        if {![is_buffer [$inst getMaster]] || [is_inverter [$inst getMaster]]} {
            return ""
        }
        set net [[input_iterm $inst] getNet]
    }
    return ""
}

set clock_leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $clock_leaves $net]} continue
    set root [ungated_root $net]
    if {$root eq ""} continue
    set driver [net_driver $net]
    dict set clock_leaves $net [list $root [llength [$net getITerms]] {*}[inst_center [$driver getInst]] 0]
}
foreach entry $new_registers {
    lassign $entry inst clock
    set limit 0
    dict for {net leaf} $clock_leaves {
        if {[lindex $leaf 0] eq $clock} {
            set limit [expr {max($limit, [lindex $leaf 1])}]
        }
    }
    lassign [inst_center $inst] x y
    set best ""
    dict for {net leaf} $clock_leaves {
        lassign $leaf root pins leaf_x leaf_y added
        if {$root ne $clock || $pins >= $limit || $added >= $noise_clock_leaf_added} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        stage_fail "no leaf of $clock has room for [$inst getName]"
    }
    attach [$inst findITerm CLK] $best
    dict set touched [$best getName] 1
    set leaf [dict get $clock_leaves $best]
    dict set clock_leaves $best [lreplace $leaf 1 1 [expr {[lindex $leaf 1] + 1}]]
    dict set clock_leaves $best [lreplace [dict get $clock_leaves $best] 4 4 [expr {[lindex $leaf 4] + 1}]]
    note [format "clock: %s on %s, %.1f um from its buffer" [$inst getName] [$best getName] [um $best_distance]]
}
global_connect

# repair of new and touched nets
# Every other net is held with dont_touch, so repair can only buffer or
# resize on the ECO's own nets.
foreach net $created_nets {
    if {![catch {$net getName} name]} {
        dict set touched $name 1
    }
}
# Nets that the ECO neither made nor touched are held with dont_touch while
# repair runs.
proc hold_others {} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {![dict exists $::touched [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}

proc release {held} {
    foreach net $held {
        $net setDoNotTouch 0
    }
}

proc repair_hold {} {
    unset_dont_use [get_lib_cells $::cts_hold_cells]
    repair_timing -hold -hold_margin $::noise_hold_margin -hold_missed_only
    set_dont_use [get_lib_cells $::cts_hold_cells]
}

proc slacks {} {
    format "worst setup slack %.1f ps, worst hold slack %.1f ps" \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]
}

set held [hold_others]
note "repair: [dict size $touched] new and touched nets, [llength $held] held"
estimate_parasitics -placement
note "before repair: [slacks]"
repair_design
repair_timing -setup -setup_margin $noise_setup_margin
repair_hold
note "after repair: [slacks]"
release $held
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file [stage_report congestion.rpt]
if {[catch {check_placement -verbose} message]} {
    stage_fail "placement is not legal: $message"
}

# detailed route and antennas
proc route_and_count {round} {
    lassign [split $::route_signal_layers -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc [stage_report drc_$round.rpt]
    set file [open [stage_report drc_$round.rpt]]
    set violations [regexp -all -line {^violation type:} [read $file]]
    close $file
    note "detailed route $round: $violations violations"
    return $violations
}

proc route_with_antennas {first} {
    set violations [route_and_count $first]
    for {set round [expr {$first + 1}]} {$round <= $first + 2} {incr round} {
        set antennas [check_antennas -report_file [stage_report antenna_$round.rpt]]
        if {![string is integer -strict $antennas]} {
            stage_fail "check_antennas gave '$antennas', not a count"
        }
        note "antennas: $antennas nets"
        if {$antennas == 0} break
        repair_antennas
        detailed_placement
        set violations [route_and_count $round]
    }
    return $violations
}

set violations [route_with_antennas 1]

# hold on the routed wires
# Placement parasitics misjudge the hold of the short new nets, so the
# routed block is extracted and hold is repaired once more on the ECO's nets.
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
note "routed: [slacks]"
set count [llength [$block getInsts]]
set held [hold_others]
global_route -start_incremental
repair_hold
release $held
set inserted [expr {[llength [$block getInsts]] - $count}]
note "hold buffers on the routed wires: $inserted"
if {$inserted > 0} {
    detailed_placement
    global_connect
}
global_route -end_incremental -congestion_report_file [stage_report congestion_hold.rpt]
if {$inserted > 0} {
    set violations [route_with_antennas 4]
}
if {[catch {check_placement -verbose} message]} {
    stage_fail "placement is not legal: $message"
}
set file [open [stage_report drc_count.rpt] w]
puts $file "router_violations $violations"
close $file
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
check_supplies
check_constraints

# figures
set added [expr {[llength [$block getInsts]]}]
note "cells after the ECO: $added"
close $summary
stage_end
if {$violations > 0} {
    stage_fail "$violations router violations are left"
}
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_stage
