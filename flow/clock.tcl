# Clock tree

set flow_dir [file dirname [file normalize [info script]]]
set design_input $::env(LAYOUT_DIR)/3_3_place.odb
source $flow_dir/setup.tcl
stage_begin 4_cts
set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own. Their clock
# pins leave the net for the build, each with the registers that shared its
# net, so that it can join the same tree afterwards.
# A release that clocks its SRAMs through clock gates (cts_sram_gate_cell)
# takes each gate's clock pin off the net in place of the SRAM's, with the
# registers that shared the gate's net.
set sram_gated [info exists cts_sram_gate_cell]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [clock_iterm $inst]
    if {$sram_gated} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "" || [string match *dbBTerm* $driver] || ![is_clock_gate [[$driver getInst] getMaster]]} {
            stage_fail "no clock gate drives the clock pin of [$inst getName]"
        }
        set iterm [[$driver getInst] findITerm CLK]
    }
    set peers {}
    foreach other [[$iterm getNet] getITerms] {
        if {[info exists place_spare_prefix] && [string match ${place_spare_prefix}_* [[$other getInst] getName]]} continue
        if {[is_register [[$other getInst] getMaster]]} {
            lappend peers [$other getInst]
        }
    }
    lappend sram_clocks $iterm $peers
    $iterm disconnect
}

# tree
# A release may give the tree a choice of buffer sizes.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list [expr {[info exists cts_buffer_choice] ? $cts_buffer_choice : $cts_buffer}]

# A release may change a clock's root once the tree is built, which moves
# every sink of that clock by the same delay, where a root cell given to the
# builder is balanced against: cts_root_swap gives the root buffer of each
# clock named another cell, and cts_root_delay puts a buffer of the cell
# named between the clock's port and its root buffer (each a list of clock
# and cell).
proc clock_root {clock_name} {
    set block [ord::get_db_block]
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        stage_fail "no clock $clock_name"
    }
    set bterm [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
    if {$bterm eq "NULL"} {
        stage_fail "clock $clock_name has no port"
    }
    set roots {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[is_buffer [[$iterm getInst] getMaster]]} {
            lappend roots [$iterm getInst]
        }
    }
    if {[llength $roots] != 1 || [llength [[$bterm getNet] getITerms]] != 1} {
        stage_fail "clock port [$bterm getName] drives [llength [[$bterm getNet] getITerms]] pins and [llength $roots] buffers, not one root"
    }
    return [lindex $roots 0]
}

if {[info exists cts_root_swap]} {
    foreach {clock_name cell} $cts_root_swap {
        set swap_master [[ord::get_db] findMaster $cell]
        if {$swap_master eq "NULL"} {
            stage_fail "no cell $cell"
        }
        set root [clock_root $clock_name]
        puts "clock root of $clock_name: [$root getName] [[$root getMaster] getName] -> $cell"
        $root swapMaster $swap_master
    }
}
if {[info exists cts_root_delay]} {
    set dbu [$block getDbUnitsPerMicron]
    foreach {clock_name cell} $cts_root_delay {
        set root [clock_root $clock_name]
        lassign [$root getLocation] x y
        set delay [insert_buffer -buffer_cell [get_lib_cells $cell] \
            -load_pins [get_pins [$root getName]/[[[input_iterm $root] getMTerm] getName]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clkbuf_root_delay_$clock_name -net_name clknet_root_delay_$clock_name]
        # the tool appends a number to the name given
        set delay_inst [$block findInst [get_full_name $delay]]
        if {$delay_inst eq "NULL"} {
            stage_fail "no buffer inserted ahead of the root of $clock_name"
        }
        [[output_iterm $delay_inst] getNet] setSigType CLOCK
        puts "clock root of $clock_name: [$delay_inst getName] ($cell) ahead of [$root getName] [[$root getMaster] getName]"
    }
}

# A release may give the buffers of a clock's upper levels another cell
# (cts_upper_cells: clock, the number of levels below the root, and cell),
# where the builder left small cells driving long hops to the next level.
# Only smaller buffers are swapped.
if {[info exists cts_upper_cells]} {
    foreach {clock_name levels cell} $cts_upper_cells {
        set upper_master [[ord::get_db] findMaster $cell]
        if {$upper_master eq "NULL"} {
            stage_fail "no cell $cell"
        }
        set nodes [list [clock_root $clock_name]]
        set swapped 0
        for {set level 1} {$level <= $levels} {incr level} {
            set next {}
            foreach node $nodes {
                foreach iterm [[[output_iterm $node] getNet] getITerms] {
                    set load [$iterm getInst]
                    if {[$iterm isInputSignal] && [buffer_kind [$load getMaster]] eq "buffer"} {
                        lappend next $load
                    }
                }
            }
            foreach load $next {
                if {[[$load getMaster] getWidth] < [$upper_master getWidth]} {
                    $load swapMaster $upper_master
                    incr swapped
                }
            }
            set nodes $next
        }
        puts "clock $clock_name: $swapped buffers of the $levels levels below the root become $cell"
    }
}

# A release may take named buffers out of a tree (cts_bypass), moving their
# loads to the net that drives them, and give named cells of a tree another
# cell (cts_resize: name and cell), where one branch arrives later than the
# rest. Names are the builder's, which repeat for one netlist and setting.
set tree_block [ord::get_db_block]
if {[info exists cts_bypass]} {
    foreach name $cts_bypass {
        set inst [$tree_block findInst $name]
        if {$inst eq "NULL" || [buffer_kind [$inst getMaster]] ne "buffer"} {
            stage_fail "no clock buffer $name to take out"
        }
        set in_net [[input_iterm $inst] getNet]
        set out_net [[output_iterm $inst] getNet]
        set loads {}
        foreach iterm [$out_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $in_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        puts "clock buffer $name taken out, [llength $loads] loads moved to [$in_net getName]"
    }
}
if {[info exists cts_resize]} {
    foreach {name cell} $cts_resize {
        set inst [$tree_block findInst $name]
        set master [[ord::get_db] findMaster $cell]
        if {$inst eq "NULL" || $master eq "NULL" || [buffer_kind [$inst getMaster]] ne "buffer"} {
            stage_fail "no clock buffer $name or no cell $cell"
        }
        puts "clock buffer $name: [[$inst getMaster] getName] -> $cell"
        $inst swapMaster $master
    }
}

# Each SRAM gets a clock buffer of its own at its clock pin, driven from the
# tree $cts_sram_levels levels above the leaf buffer of its nearest peer. The
# buffer keeps the pin's 25 fF off the tree, where it slowed every leaf behind
# it. The SRAM inputs need 50 ps of hold and come from the write queues, whose
# gated leaves are early, so the SRAM is clocked ahead of its registers. Its
# read data still has over 500 ps to reach the read registers.
set clock_master [[ord::get_db] findMaster $cts_buffer]

# A gated SRAM's clock gate takes the place of that buffer: it is sized to
# cts_sram_gate_cell, clocked from the same node, placed where the buffer
# would stand beside the SRAM's clock pin, and kept from being resized.
proc place_sram_gate {iterm source x y} {
    set block [ord::get_db_block]
    set gate [$iterm getInst]
    set sram_pin ""
    foreach other [[[output_iterm $gate] getNet] getITerms] {
        if {[[[$other getInst] getMaster] isBlock]} {
            set sram_pin $other
        }
    }
    if {$sram_pin eq ""} {
        stage_fail "clock gate [$gate getName] drives no SRAM"
    }
    set sram [$sram_pin getInst]
    set master [[ord::get_db] findMaster $::cts_sram_gate_cell]
    if {$master eq "NULL"} {
        stage_fail "no cell $::cts_sram_gate_cell"
    }
    $gate swapMaster $master
    $iterm connect $source
    [[output_iterm $gate] getNet] setSigType CLOCK
    set pin [$sram_pin getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gap [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
    if {[$sram getOrient] eq "R0"} {
        set bx [expr {[[$sram getBBox] xMin] - $gap - [$master getWidth]}]
    } else {
        set bx [expr {[[$sram getBBox] xMax] + $gap}]
    }
    $gate setLocation $bx $y
    $gate setPlacementStatus PLACED
    $gate setDoNotTouch 1
    puts "[$sram getName] clock: gate [$gate getName] ($::cts_sram_gate_cell) from [$source getName]"
}

set index 0
foreach {iterm peers} $sram_clocks {
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    foreach inst $peers {
        set driver [net_driver [[clock_iterm $inst] getNet]]
        if {$driver eq "" || [string match *dbBTerm* $driver] || ![is_buffer [[$driver getInst] getMaster]]} continue
        lassign [inst_center [$driver getInst]] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [$driver getInst]]
        }
    }
    if {$best eq ""} {
        stage_fail "no leaf buffer clocks the peers of [[$iterm getInst] getName]"
    }
    set source [[input_iterm [lindex $best 1]] getNet]
    for {set level 1} {$level < $cts_sram_levels} {incr level} {
        set driver [net_driver $source]
        if {$driver eq "" || [string match *dbBTerm* $driver] || ![is_buffer [[$driver getInst] getMaster]]} break
        set source [[input_iterm [$driver getInst]] getNet]
    }
    if {$sram_gated} {
        place_sram_gate $iterm $source $x $y
        incr index
        continue
    }
    set sram [$iterm getInst]
    set name clkbuf_sram_$index
    set buffer [odb::dbInst_create $block $clock_master $name]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [input_iterm $buffer] connect $source
    [output_iterm $buffer] connect $net
    $iterm connect $net
    set gap [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
    if {[$sram getOrient] eq "R0"} {
        set bx [expr {[[$sram getBBox] xMin] - $gap - [$clock_master getWidth]}]
    } else {
        set bx [expr {[[$sram getBBox] xMax] + $gap}]
    }
    $buffer setLocation $bx $y
    $buffer setPlacementStatus PLACED
    puts "[$sram getName] clock: $name from [$source getName]"
    incr index
}
set_propagated_clock [all_clocks]

# Spare flops were left free for the builder, which cannot take a kept sink.
# From here on no repair may resize or remove them.
if {[info exists place_spare_prefix]} {
    set held 0
    foreach inst [$block getInsts] {
        if {[string match ${place_spare_prefix}_* [$inst getName]] && [is_register [$inst getMaster]]} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    puts "spare flops held: $held"
}

# Port budgets follow the tree, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc_checked $::env(LAYOUT_SDC)
estimate_parasitics -placement
report_clock_skew > [stage_report clock_skew.rpt]
report_clock_latency > [stage_report clock_latency.rpt]

# repair
# Repair may use SLVT cells from here on, and every stage report holds their
# share to the limit. The shift paths from QN to the next SI are timed under
# these constraints as well, and hold does not depend on the period, so this
# also repairs the shift mode's hold.
repair_timing -setup -setup_margin $cts_setup_margin

# The kit's bar on its weakest cells is lifted for hold repair alone, for the
# HB delay cells, which give the most delay for their area.
unset_dont_use [get_lib_cells $cts_hold_cells]
repair_timing -hold -hold_margin $cts_hold_margin -hold_missed_only
set_dont_use [get_lib_cells $cts_hold_cells]

detailed_placement
global_connect
if {[catch {check_placement -verbose} message]} {
    stage_fail "placement is not legal: $message"
}
estimate_parasitics -placement
report_stage
check_supplies
check_constraints
stage_end
