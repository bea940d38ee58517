# Scan chains reordered by clock leaf after the tree

set flow_dir [file normalize [file join [file dirname [file normalize [info script]]] .. flow]]
set design_input $::env(LAYOUT_DIR)/4_cts.odb
source $flow_dir/setup.tcl
stage_begin 4_1_chains
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

# The cell that clocks a flop: a leaf buffer of the tree or a clock gate
proc clock_leaf {inst} {
    set driver [net_driver [[clock_iterm $inst] getNet]]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
        return ""
    }
    $driver getInst
}

# The scan input that a net reaches, looking forward through buffers
proc next_scan_input {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[is_buffer [$inst getMaster]] && [[output_iterm $inst] getNet] ne "NULL"} {
                lappend nets [[output_iterm $inst] getNet]
            }
        }
    }
    return ""
}

# Hold buffers that serve only one scan input come out, and the input takes
# the net ahead of them.
proc strip_hold_buffers {si} {
    set removed 0
    while 1 {
        set net [$si getNet]
        set driver [net_driver $net]
        if {$driver eq "" || [string match *dbBTerm* $driver]} break
        set inst [$driver getInst]
        if {![is_hold_buffer $inst] || [llength [$net getITerms]] != 2} break
        set source [[input_iterm $inst] getNet]
        $si disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        $si connect $source
        incr removed
    }
    return $removed
}

# chains as stitched
set chains {}
dict for {clock numbers} $scan_chains {
    foreach chain $numbers {
        set port [$block findBTerm [format {%s[%d]} $scan_in_port $chain]]
        set out_port [$block findBTerm [format {%s[%d]} $scan_out_port $chain]]
        set flops {}
        set seen {}
        set si [next_scan_input [$port getNet]]
        while {$si ne ""} {
            set inst [$si getInst]
            if {[dict exists $seen $inst]} {
                stage_fail "chain $chain loops at [$inst getName]"
            }
            dict set seen $inst 1
            lappend flops $inst
            set si [next_scan_input [[$inst findITerm QN] getNet]]
        }
        if {[llength $flops] == 0} {
            stage_fail "chain $chain has no flops"
        }
        dict set chains $chain [list $clock $flops]
    }
}

# new order
# Flops of one leaf follow each other, so that a shift path mostly stays on
# one leaf and needs no hold buffer. The leaves keep the order of their
# flops' mean place along the stitched chain, and each leaf its flops' order.
set removed 0
set report [open [stage_report chains.rpt] w]
set leaves [open [stage_report leaves.rpt] w]
puts $leaves [format "%-6s %-9s %6s %7s %14s %13s" chain clock flops leaves "changes before" "changes after"]
dict for {chain entry} $chains {
    lassign $entry clock flops
    set groups {}
    set index 0
    foreach inst $flops {
        dict lappend groups [clock_leaf $inst] [list $index $inst]
        incr index
    }
    set keyed {}
    dict for {leaf members} $groups {
        set sum 0
        foreach member $members {
            incr sum [lindex $member 0]
        }
        lappend keyed [list [expr {double($sum) / [llength $members]}] [lmap member $members {lindex $member 1}]]
    }
    set order {}
    foreach group [lsort -real -index 0 $keyed] {
        lappend order {*}[lindex $group 1]
    }

    # No chain may end on a first synchronizer stage.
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

    # restitch
    set first_si [[lindex $flops 0] findITerm SI]
    incr removed [strip_hold_buffers $first_si]
    set head [$first_si getNet]
    foreach inst $flops {
        set si [$inst findITerm SI]
        incr removed [strip_hold_buffers $si]
        $si disconnect
    }
    # The scan output takes the new last flop: the cell at the port, or the
    # port itself where a flop drives it. Cells between that cell and the
    # old last flop may be shared with its functional loads, so none of
    # them is rewired.
    set out_port [$block findBTerm [format {%s[%d]} $scan_out_port $chain]]
    set driver [net_driver [$out_port getNet]]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
        stage_fail "scan_out\[$chain\] has no driver"
    }
    set tail ""
    if {![is_register [[$driver getInst] getMaster]]} {
        if {![is_buffer [[$driver getInst] getMaster]]} {
            stage_fail "scan_out\[$chain\] is driven by [[$driver getInst] getName], no buffer"
        }
        set tail [input_iterm [$driver getInst]]
    }
    set previous $head
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [chain_net [$inst findITerm QN] [$inst getName]_scan_out]
    }
    if {$tail ne ""} {
        set old_net [$tail getNet]
        $tail disconnect
        $tail connect $previous
        # hold buffers that fed only the old scan output
        while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
            set driver [net_driver $old_net]
            if {$driver eq "" || [string match *dbBTerm* $driver] || ![is_hold_buffer [$driver getInst]]} break
            set next [[input_iterm [$driver getInst]] getNet]
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $old_net
            incr removed
            set old_net $next
        }
    } else {
        $out_port disconnect
        $out_port connect $previous
    }

    # leaf changes along the chain, before and after
    set changes {}
    foreach list [list $flops $order] {
        set count 0
        set last ""
        foreach inst $list {
            set leaf [clock_leaf $inst]
            if {$last ne "" && $leaf ne $last} {
                incr count
            }
            set last $leaf
        }
        lappend changes $count
    }
    puts $leaves [format "%-6d %-9s %6d %7d %14d %13d" $chain $clock [llength $order] [dict size $groups] {*}$changes]
    puts $report [format "chain %d %s %d flops, first %s, last %s" $chain $clock [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
puts $leaves "hold buffers on scan inputs removed: $removed"
close $leaves
puts "chains: reordered by leaf, $removed hold buffers on scan inputs removed"

# Nets that the removed buffers leave without loads go too.
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [string match *_scan_out [$net getName]]} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
        odb::dbNet_destroy $net
    }
}

global_connect
if {[catch {check_placement -verbose} message]} {
    stage_fail "placement is not legal: $message"
}
estimate_parasitics -placement
report_stage
check_constraints
stage_end
