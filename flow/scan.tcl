# Scan flops and chains

# The floorplan sources this file with scan_step set to swap. Run alone, it
# stitches the chains after global placement.
if {![info exists scan_step]} {
    set scan_step stitch
    set design_input $::env(LAYOUT_DIR)/3_1_global.odb
    source [file join [file dirname [file normalize [info script]]] setup.tcl]
    stage_begin 3_2_scan
}
set block [ord::get_db_block]
set enable_port [$block findBTerm $scan_enable_port]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

if {$scan_step eq "swap"} {

    # swap
    # dbInst swapMaster wants equal pins, so each flop is rebuilt under its own name.
    set swapped 0
    set inverted 0
    set unscanned {}
    set inverter_master [[ord::get_db] findMaster $scan_inverter_master]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin eq ""} {
            if {[is_register $master] && ![string match SDF* [$master getName]]} {
                lappend unscanned [$inst getName]
            }
            continue
        }
        lassign $twin twin_name polarity
        set twin_master [[ord::get_db] findMaster $twin_name]
        if {$twin_master eq "NULL"} {
            error "scan twin $twin_name of [$master getName] is not in the libraries"
        }
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![is_supply $iterm]} {
                dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin_master $name]
        dict for {pin net} $pins {
            if {$polarity eq "inverted" && $pin eq "D"} {
                # QN of the scan flop drives the old Q net, so D is inverted first.
                set inverter [odb::dbInst_create $block $inverter_master ${name}_scan_invert]
                set inverted_net [odb::dbNet_create $block ${name}_scan_invert]
                [input_iterm $inverter] connect $net
                [output_iterm $inverter] connect $inverted_net
                [$scan findITerm D] connect $inverted_net
                incr inverted
            } elseif {$polarity eq "inverted" && $pin eq "Q"} {
                [$scan findITerm QN] connect $net
            } else {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable_net
        # Until the chains are stitched, each flop shifts from its own output,
        # which keeps the scan input timed.
        [$scan findITerm SI] connect [chain_net [$scan findITerm QN] ${name}_scan_out]
        incr swapped
    }
    puts "scan: $swapped flops swapped, $inverted of them with an inverter at D"

    # Clock gates that synthesis inferred come with their test enable tied
    # low. They take the scan enable, like the RTL's own gates, so that
    # shift mode clocks every flop.
    set opened 0
    foreach inst [$block getInsts] {
        if {![is_clock_gate [$inst getMaster]]} continue
        set test_enable [$inst findITerm SE]
        set net [$test_enable getNet]
        if {$net eq "NULL"} continue
        set driver [net_driver $net]
        if {$driver eq "" || [string match *dbBTerm* $driver] || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
        $test_enable disconnect
        $test_enable connect $enable_net
        incr opened
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $net
        }
    }
    if {$opened > 0} {
        puts "scan: $opened clock gates take the scan enable at their test enable"
    }
    if {[llength $unscanned] > 0} {
        puts "scan: [llength $unscanned] registers have no scan twin and stay out of the chains:"
        foreach name $unscanned {
            puts "  $name"
        }
    }
    return
}

# registers by clock
set members {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    dict lappend members [clock_root $inst] $inst
}
dict for {clock insts} $members {
    if {![dict exists $scan_chains $clock]} {
        stage_fail "[llength $insts] scan flops are clocked from '$clock', which no chain takes"
    }
}

# stitch
# ASAP7's scan flops have QN only, so every chain inverts from flop to flop.
# The chains of a clock take equal stripes of its flops from west to east.
# Each runs down the west half of its stripe and back up the east half, so
# that it starts and ends near the scan pins on the north edge.
set report [open [stage_report chains.rpt] w]
dict for {clock chains} $scan_chains {
    set insts [lsort -real -index 1 [lmap inst [dict get $members $clock] {list $inst [um [lindex [inst_center $inst] 0]]}]]
    set insts [lmap entry $insts {lindex $entry 0}]
    set count [llength $chains]
    set total [llength $insts]
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set chain [lindex $chains $stripe]
        set part [lrange $insts [expr {$stripe * $total / $count}] [expr {($stripe + 1) * $total / $count - 1}]]
        set middle [expr {[llength $part] / 2}]
        set order [concat [snake [lrange $part 0 $middle-1] $scan_band_height 1] \
            [snake [lrange $part $middle end] $scan_band_height 0]]

        # No chain may end on a first synchronizer stage, so the last flop that
        # is none moves to the end.
        if {[first_sync_stage [lindex $order end]]} {
            for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
                if {![first_sync_stage [lindex $order $index]]} break
            }
            if {$index < 0} {
                stage_fail "chain $chain holds first synchronizer stages only"
            }
            set last [lindex $order $index]
            set order [concat [lreplace $order $index $index] [list $last]]
        }

        set port [$block findBTerm [format {%s[%d]} $scan_in_port $chain]]
        set previous [$port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$port getName]]
            $port connect $previous
        }
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [chain_net [$inst findITerm QN] [$inst getName]_scan_out]
        }

        # The scan output is tied off in the netlist until it is stitched.
        set port [$block findBTerm [format {%s[%d]} $scan_out_port $chain]]
        set old [$port getNet]
        if {$old ne "NULL"} {
            foreach iterm [$old getITerms] {
                set tie [$iterm getInst]
                $iterm disconnect
                if {[llength [lmap other [$tie getITerms] {expr {[$other getNet] ne "NULL" && ![is_supply $other] ? $other : [continue]}}]] == 0} {
                    odb::dbInst_destroy $tie
                }
            }
            $port disconnect
            if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }
        $port connect $previous
        puts $report [format "chain %d %s %d flops, first %s, last %s" $chain $clock [llength $order] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
}
close $report

# scan enable
# Timing-driven placement buffers the enable as it sees fit, and may reuse an
# inverter of the netlist for it. Every buffer and inverter behind the port
# comes out, and the loads are driven anew: those that took the enable
# straight by a tree of buffers, those that took it inverted by one inverter
# and a tree behind it.
set straight {}
set inverted {}
set removed {}
set nets [list $enable_net 0]
while {[llength $nets] > 0} {
    set nets [lassign $nets net polarity]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer [$inst getMaster]]} {
            lappend removed $inst
            lappend nets [[output_iterm $inst] getNet] [expr {$polarity ^ [is_inverter [$inst getMaster]]}]
        } elseif {$polarity} {
            lappend inverted $iterm
        } else {
            lappend straight $iterm
        }
    }
}
set branches [lmap inst $removed {[output_iterm $inst] getNet}]
foreach inst $removed {
    odb::dbInst_destroy $inst
}
foreach net $branches {
    odb::dbNet_destroy $net
}
foreach iterm $straight {
    $iterm connect $enable_net
}
puts "scan enable: [llength $removed] buffers and inverters replaced, [llength $straight] loads, [llength $inverted] inverted"
buffer_tree $enable_net $scan_enable_buffer $scan_enable_fanout scan_enable_tree
if {[llength $inverted] > 0} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $scan_inverter_master] scan_enable_inverter]
    set inverted_net [odb::dbNet_create $block scan_enable_inverted]
    [input_iterm $inverter] connect $enable_net
    [output_iterm $inverter] connect $inverted_net
    set xs [lmap iterm $inverted {lindex [inst_center [$iterm getInst]] 0}]
    set ys [lmap iterm $inverted {lindex [inst_center [$iterm getInst]] 1}]
    $inverter setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inverter setPlacementStatus PLACED
    foreach iterm $inverted {
        $iterm connect $inverted_net
    }
    buffer_tree $inverted_net $scan_enable_buffer $scan_enable_fanout scan_enable_inverted_tree
}
global_connect

check_constraints
stage_end
