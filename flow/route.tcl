# Routing

# Global routing and its repair (5_1_groute) run apart from detailed routing
# (5_2_route), so that a change can be judged on the global routes.
set stage $::env(LAYOUT_STAGE)
set flow_dir [file dirname [file normalize [info script]]]
if {$stage eq "5_1_groute"} {
    # A release may put a stage of its own between the tree and routing.
    set route_from [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "4_cts"}]
    set design_input $::env(LAYOUT_DIR)/$route_from.odb
} else {
    set design_input $::env(LAYOUT_DIR)/5_1_groute.odb
}
source $flow_dir/setup.tcl
stage_begin $stage
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc_checked $::env(LAYOUT_SDC)
lassign [split $route_signal_layers -] bottom top

if {$stage eq "5_1_groute"} {

    # global route
    # The router writes a congestion report only when overflow is left, so a
    # report of an earlier run must not stand in for this one.
    file delete -force [stage_report congestion_first.rpt] [stage_report congestion.rpt]
    foreach {layers adjustment} $route_layer_adjustment {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route -congestion_report_file [stage_report congestion_first.rpt] -allow_congestion
    estimate_parasitics -global_routing
    puts [format "before repair: worst setup slack %.1f ps, worst hold slack %.1f ps" \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

    # repair
    # Nets that the global routes lead round the SRAMs come out far longer
    # than the placement foretold, so repair runs again on the new routes.
    for {set round 1} {$round <= $groute_repair_rounds} {incr round} {
        global_route -start_incremental
        repair_design
        repair_timing -setup -setup_margin $groute_setup_margin
        unset_dont_use [get_lib_cells $cts_hold_cells]
        repair_timing -hold -hold_margin $groute_hold_margin -hold_missed_only
        set_dont_use [get_lib_cells $cts_hold_cells]
        detailed_placement
        global_connect
        # The router's final congestion report, printed with -verbose, gives
        # the overflow left whether or not a report file is written; the file
        # of an earlier round must not stand in for this one.
        set congestion_file [stage_report congestion.rpt]
        file delete -force $congestion_file
        tee -variable route_log [list global_route -end_incremental -congestion_report_file $congestion_file -verbose]
        estimate_parasitics -global_routing
        puts [format "repair round %d: worst setup slack %.1f ps, worst hold slack %.1f ps" $round \
            [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    }
    if {[catch {check_placement -verbose} message]} {
        stage_fail "placement is not legal: $message"
    }

    # Each entry of the congestion report file is one gcell edge over the
    # capacity that the reserve leaves. The router's final congestion table
    # decides whether overflow is left: where it reads 0, the route has none,
    # whatever the file holds (the router may write the markers of an earlier
    # route of the same stage into it, as it did on release 1.3 with the root
    # buffers swapped: 2 old markers beside a table of 0). Where the table
    # gives overflow, the file must list it.
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $route_log -> \
            overflow_h overflow_v overflow_total]} {
        stage_fail "the last global route printed no final congestion table with a Total row"
    }
    if {$overflow_total == 0} {
        set overflow 0
    } elseif {[file exists [stage_report congestion.rpt]]} {
        set file [open [stage_report congestion.rpt]]
        set overflow [regexp -all -line {^violation type:} [read $file]]
        close $file
        if {$overflow == 0} {
            stage_fail "the router's table gives $overflow_total tracks of overflow, but its congestion report lists none"
        }
    } else {
        stage_fail "the router's table gives $overflow_total tracks of overflow, but wrote no congestion report"
    }
    set file [open [stage_report overflow.rpt] w]
    puts $file "gcell_edges_over_capacity $overflow"
    close $file
    puts "global route: $overflow gcell edges over capacity"
    report_stage
    check_supplies
    check_constraints
    stage_end

} else {

    # Detailed routing starts only from global routes within the overflow limit.
    set file [open [file join $::env(LAYOUT_DIR) reports 5_1_groute.overflow.rpt]]
    set overflow [lindex [read $file] 1]
    close $file
    if {![string is integer -strict $overflow] || $overflow > $droute_max_overflow} {
        stage_fail "global routes have '$overflow' gcell edges over capacity, at most $droute_max_overflow allowed"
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
    global_connect
    if {[catch {check_placement -verbose} message]} {
        stage_fail "placement is not legal: $message"
    }
    check_supplies
    check_constraints

    # The database and DEF are written before extraction, which drops the
    # router's patches.
    stage_end
    if {$violations > 0} {
        stage_fail "$violations router violations are left, see [stage_report drc.rpt]"
    }
    extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
    report_stage
}
