# Release 1.5 on release 1.4's final database: a metal-only change
#
# The change list (eco/status_changes.tcl) connects spare cells of release
# 1.4 and moves a few pins of its cells to new nets. No cell is added,
# removed, moved or resized, fill included. Only the touched nets lose their
# wires and are routed again; every other wire stays.

set flow_dir [file normalize [file join [file dirname [file normalize [info script]]] .. flow]]
set design_input $::env(ECO_START)
source $flow_dir/setup.tcl
stage_begin 5_4_status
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

# The database keeps the netlist's escaped brackets in names.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        stage_fail "no cell $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet [db_name $name]]
    if {$net eq "NULL"} {
        stage_fail "no net $name"
    }
    return $net
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        stage_fail "[$inst getName] has no pin $pin"
    }
    return $iterm
}

# Cells and nets marked dont_touch refuse new connections, so the mark is
# lifted around each one.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set held_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
        dict set ::touched [$old getName] 1
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    $inst setDoNotTouch $held_inst
    dict set ::touched [$net getName] 1
}

# the base layers before the change
proc base_layers {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        lappend cells [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    }
    lsort -index 0 $cells
}
set base_before [base_layers]
note "start: [llength $base_before] cells, [llength [$block getNets]] nets"

# checks of the change list against the start
# A spare must still be as release 1.4 left it: every input on a tie net of
# its own cluster and its output open. A moved pin must be on the net that
# the change list names.
set spare_prefix spare_
foreach entry $status_spares {
    lassign $entry name output inputs function
    set inst [find_inst $name]
    if {![string match ${spare_prefix}* $name]} {
        stage_fail "$name is not a spare cell"
    }
    regexp {^(spare_c[0-9]+)_} $name -> cluster
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getName] ni [list ${cluster}_lo ${cluster}_hi]} {
                stage_fail "spare $name pin $pin is not tied in its cluster"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            stage_fail "spare $name is already in use: $pin drives [$net getName]"
        }
    }
}
foreach entry $status_moves {
    lassign $entry name pin old new function
    set net [[find_iterm [find_inst $name] $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne [db_name $old]} {
        stage_fail "$name/$pin is not on $old"
    }
}

# the change
foreach {layers adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
set touched [dict create]
set created {}
foreach entry $status_spares {
    lassign $entry name output inputs function
    if {[$block findNet $output] ne "NULL"} {
        stage_fail "net $output exists already"
    }
    lappend created [odb::dbNet_create $block $output]
}
foreach entry $status_spares {
    lassign $entry name output inputs function
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            reconnect $iterm [find_net $output]
        }
    }
    foreach {pin net} $inputs {
        reconnect [find_iterm $inst $pin] [find_net $net]
    }
}
foreach entry $status_moves {
    lassign $entry name pin old new function
    reconnect [find_iterm [find_inst $name] $pin] [find_net $new]
}

# Every touched net is routed again, and nothing else is unrouted.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
note "touched nets: [dict size $touched] ([llength $created] new)"
set file [open [stage_report touched_nets.txt] w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
global_route -end_incremental -congestion_report_file [stage_report congestion.rpt]

# detailed route
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc [stage_report drc.rpt]
set file [open [stage_report drc.rpt]]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
set file [open [stage_report drc_count.rpt] w]
puts $file "router_violations $violations"
close $file
note "detailed route: $violations violations"

# No diode may be added, so an antenna fault is reported and stops the stage.
set antennas [check_antennas -report_file [stage_report antenna.rpt]]
if {![string is integer -strict $antennas]} {
    stage_fail "check_antennas gave '$antennas', not a count"
}
note "antenna faults: $antennas nets"

# the base layers after the change
set base_after [base_layers]
set changed 0
foreach before $base_before after $base_after {
    if {$before ne $after} {
        incr changed
        if {$changed <= 10} {
            note "base layers differ: '$before' now '$after'"
        }
    }
}
note "base layers: [llength $base_after] cells, $changed differ from the start"

global_connect
if {[catch {check_placement -verbose} message]} {
    stage_fail "placement is not legal: $message"
}
check_supplies
check_constraints

# used spares, with the distance from each to the pins it connects
set file [open [stage_report spares_used.tsv] w]
puts $file [join {cluster spare master function pins farthest_um} \t]
foreach entry $status_spares {
    lassign $entry name output inputs function
    set inst [find_inst $name]
    regexp {^(spare_c[0-9]+)_} $name -> cluster
    lassign [inst_center $inst] x y
    set farthest 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}
            || [$net getName] in [list ${cluster}_lo ${cluster}_hi]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [inst_center [$other getInst]] ox oy
            set distance [um [expr {abs($ox - $x) + abs($oy - $y)}]]
            set farthest [expr {max($farthest, $distance)}]
            incr pins
        }
    }
    puts $file [join [list $cluster $name [[$inst getMaster] getName] $function $pins [format %.1f $farthest]] \t]
}
close $file
close $summary

stage_end
if {$violations > 0} {
    stage_fail "$violations router violations are left, see [stage_report drc.rpt]"
}
if {$antennas > 0} {
    stage_fail "$antennas nets break the antenna rule, see [stage_report antenna.rpt]"
}
if {$changed > 0} {
    stage_fail "$changed cells differ from the start in the base layers"
}

# the change's own paths on the routed wires
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
set paths [stage_report paths.rpt]
set file [open $paths w]
close $file
foreach corner [dict keys $kit_corners] {
    foreach net [lsort [lmap entry $status_spares {lindex $entry 1}]] {
        report_checks -path_delay max -corner $corner -through [get_nets $net] -format full_clock_expanded >> $paths
        report_checks -path_delay min -corner $corner -through [get_nets $net] -format full_clock_expanded >> $paths
    }
    report_checks -path_delay max -corner $corner -to [get_ports est_valid] -format full_clock_expanded >> $paths
}
report_stage
