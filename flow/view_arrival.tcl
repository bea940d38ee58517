# Mean clock arrival at the registers of the routed block, at one corner

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/lib.tcl
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

# libraries of the corner
# One corner is loaded per session, because with several loaded the
# arrival of one corner is mixed with the others'.
foreach vt $kit_vt_flavors {
    foreach {family release} $kit_lib_families {
        read_liberty [glob $kit_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${release}.lib*]
    }
}
foreach macro $kit_macros {
    read_liberty $kit_dir/lib/NLDM/$macro.lib
}

set layout $::env(LAYOUT_DIR)/6_final.odb
read_db $layout

# constraints and parasitics
# The sign-off procedures count the tree only once clock_tree_built is set.
# It is set after the parasitics are in, so the port delays of the SDC read
# as plain -clock and no reference register is searched for on the way.
read_sdc_checked $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $view_dir/$design_name.spef
set ::clock_tree_built 1
if {[info commands mean_clock_arrival] eq ""} {
    source /opt/signoff/sdc.tcl
}

# arrivals
with_output_to_variable units { report_units }
if {![regexp -line {^\s*time 1(\S+)\s*$} $units -> time_unit]} {
    error "report_units gives no time unit"
}
set output $view_dir/clock_arrival_$corner.txt
set file [open $output.new w]
puts $file "corner $corner"
puts $file "layout $layout"
puts $file "constraints $::env(VIEW_SDC)"
puts $file "parasitics $view_dir/$design_name.spef"
puts $file "unit $time_unit"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set arrival [mean_clock_arrival $clock]
    if {$arrival <= 0.0} {
        close $file
        file delete $output.new
        error "$clock: no mean arrival at $corner, so the clock reaches no register or has no tree"
    }
    puts $file [format "clock %s %.3f" $clock $arrival]
    puts [format "views: %s mean arrival %.3f %s at %s" $clock $arrival $time_unit $corner]
}
close $file
file rename -force $output.new $output
