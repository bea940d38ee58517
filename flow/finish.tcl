# Fill and final views

set flow_dir [file dirname [file normalize [info script]]]
set design_input $::env(LAYOUT_DIR)/$::env(FINISH_FROM).odb
source $flow_dir/setup.tcl
stage_begin 6_final
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc_checked $::env(LAYOUT_SDC)

# fill
# Only plain fillers go in, because decap cells placed after routing can
# break the spacing to the wires.
filler_placement [concat {*}[lmap vt $kit_vt_flavors {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
if {[catch {check_placement -verbose} message]} {
    stage_fail "placement is not legal: $message"
}
check_supplies
check_constraints

# netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(LAYOUT_DIR)/6_final.v

# The database and DEF are written before extraction, which drops the
# router's patches.
stage_end

# GDS
# The kit's KLayout technology names its LEF relative to the flow's folder, so
# a run-time copy outside the repository names it by its full path. The SRAMs
# have no layout in the kit and stay empty cells, which sign-off reads as
# black boxes.
set gds_dir $::env(LAYOUT_DIR)/gds
file mkdir $gds_dir
set file [open $kit_dir/KLayout/asap7.lyt]
set technology [read $file]
close $file
# The merge also needs every cell's and SRAM's LEF, since a cell without a
# size is placed one row off when flipped.
set lef_files [list $kit_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $kit_vt_flavors {
    lappend lef_files $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $kit_macros {
    lappend lef_files $kit_dir/lef/$macro.lef
}
set lef_entries [join [lmap file $lef_files {format {<lef-files>%s</lef-files>} $file}] ""]
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
set file [open $gds_dir/asap7.lyt w]
puts -nonewline $file $technology
close $file
set cell_gds [lmap vt $kit_vt_flavors {format %s/gds/asap7sc7p5t_28_%s_220121a.gds $kit_dir $vt}]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
set gds_log [stage_report gds.log]
if {[catch {
    exec klayout -zz -rd design_name=$design_name -rd in_def=$::env(LAYOUT_DIR)/6_final.def \
        -rd in_files=[join $cell_gds] -rd seal_file= -rd layer_map= -rd tech_file=$gds_dir/asap7.lyt \
        -rd out_file=$::env(LAYOUT_DIR)/6_final.gds -r $::env(FLOW_HOME)/util/def2stream.py >& $gds_log
} message]} {
    stage_fail "GDS merge failed: $message, see $gds_log"
}
set file [open $gds_log]
set missing [regexp -all -line {Macro not found in LEF} [read $file]]
close $file
if {$missing > 0} {
    stage_fail "GDS merge: $missing cells have no LEF, see $gds_log"
}
puts "wrote $::env(LAYOUT_DIR)/6_final.gds"

extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_stage
