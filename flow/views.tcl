# Hand-off views of the routed block

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/lib.tcl
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $view_dir

read_db $::env(LAYOUT_DIR)/6_final.odb

# abstract, netlist and parasitics
if {$corner eq ""} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $view_dir/$design_name.v
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $view_dir/$design_name.spef
    puts "views: wrote $design_name.lef, $design_name.v and $design_name.spef"
    exit 0
}

# timing model of one corner
# Each corner is written in a session of its own, because with several
# corners loaded the fast model takes the slow clock-to-output times.
foreach vt $kit_vt_flavors {
    foreach {family release} $kit_lib_families {
        read_liberty [glob $kit_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${release}.lib*]
    }
}
foreach macro $kit_macros {
    read_liberty $kit_dir/lib/NLDM/$macro.lib
}
set ::clock_tree_built 1
read_sdc_checked $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $view_dir/$design_name.spef
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $view_dir/${design_name}_$corner.lib
puts "views: wrote ${design_name}_$corner.lib"
