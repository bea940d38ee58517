# Synthesis of channel_tracker at the slow corner, run by gatesyn from tools/synth.mk

set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# libraries, macros last (the first file sets ps and fF)
foreach liberty $::env(SYNTH_LIBERTY) {
    read_liberty $liberty
}
foreach lef $::env(SYNTH_LEF) {
    read_lef $lef
}
flow_source $::env(SYNTH_WIRE_RC)

# cells that scan and layout can't take
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers keep their names, polarity and duplicates, so that sign-off's
# RTL check can pair them with the RTL by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units are kept as modules only to name the cells by their unit, and logic
# is still optimised over their borders. The netlist is written flat.
set_keep_hierarchy -all -across

read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# The clock_gate wrapper holds the only ICG instances (u_icg). One whose
# enable synthesis finds constant would otherwise be removed.
set_dont_touch [get_cells -hierarchical *u_icg]

# Clock gating, only where a build names the gate cell. Registers of the
# SYNTH_GATE_EXCEPT file keep their multiplexers. The file gives them by
# their RTL names, whose dots may stand for module borders here, so each dot
# and bracket matches any one character. Equivalence then needs the gating
# hints, which replace the stages' own.
set gating [expr {[info exists ::env(SYNTH_GATE_CELL)] && $::env(SYNTH_GATE_CELL) ne ""}]
if {$gating} {
    set except {}
    if {$::env(SYNTH_GATE_EXCEPT) ne ""} {
        set file [open $::env(SYNTH_GATE_EXCEPT)]
        foreach line [split [read $file] \n] {
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} continue
            lappend except [string map {. ? \[ ? \] ?} $line]
        }
        close $file
    }
    set_clock_gating -cells $::env(SYNTH_GATE_CELL) -min_bits $::env(SYNTH_GATE_MIN_BITS) -except $except
    puts "clock gating with $::env(SYNTH_GATE_CELL), at least $::env(SYNTH_GATE_MIN_BITS) bits, [llength $except] patterns left ungated"
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)
if {$gating} {
    write_hints $::env(SYNTH_STAGES)
}

# reports
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
report_estimate > $reports/estimate.txt
report_self_check > $reports/self_check.txt
write_register_record -flat $reports/registers.tsv

# cells by unit and threshold voltage
set unit_cells [dict create]
set unit_area [dict create]
set flavours [dict create R 0 L 0 SL 0]
set total 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [lindex [split $name ./] 0]
    if {$unit eq $name} {
        set unit "(top)"
    }
    set cell_area [get_property $cell area]
    if {![dict exists $unit_cells $unit]} {
        dict set unit_cells $unit 0
        dict set unit_area $unit 0.0
    }
    dict incr unit_cells $unit
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $cell_area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
        dict incr flavours $flavour
    }
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + $cell_area}]
    }
    incr total
    set area [expr {$area + $cell_area}]
}

set registers 0
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} {
        incr registers
    }
}

# The estimate's paths include wires, clock tree and port buffers, unlike
# the ideal-clock slack of report_results.
set estimate [open $reports/estimate.txt]
set estimated_slack ""
foreach {match slack} [regexp -all -inline {slack (-?[0-9.]+)} [read $estimate]] {
    if {$estimated_slack eq "" || $slack < $estimated_slack} {
        set estimated_slack $slack
    }
}
close $estimate

set summary [open $reports/summary.txt w]
puts $summary "cells $total"
puts $summary "registers $registers"
puts $summary "area_um2 [format %.1f $area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "worst_slack_ideal_ps [format %.1f [worst_slack -max]]"
puts $summary "worst_slack_estimate_ps $estimated_slack"
dict for {flavour count} $flavours {
    puts $summary "vt_$flavour $count [format %.1f%% [expr {100.0 * $count / $total}]]"
}
foreach unit [lsort [dict keys $unit_cells]] {
    puts $summary "unit $unit [dict get $unit_cells $unit] [format %.1f [dict get $unit_area $unit]]"
}
close $summary

write_netlist -flat -paths $::env(SYNTH_NETLIST)
