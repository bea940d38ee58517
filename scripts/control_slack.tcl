# Setup slack at SS by endpoint group, and the worst control endpoints

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "control_slack: FAIL: $message"
    exit 1
}

set def_file [setting DEF ""]
set spef_file [setting SPEF ""]
set sdc_file [setting SDC $root/constraints/func.sdc]
set control_modules [setting CONTROL "u_config u_scheduler u_ingress u_egress"]
set thresholds [setting THRESHOLDS_PS "30 50 80"]
set worst_count [setting WORST 20]
set endpoints_out [setting ENDPOINTS_OUT ""]
set clock_tree [setting CLOCK_TREE auto]

if {$def_file eq "" || $spef_file eq ""} {
    puts "usage: DEF=FILE SPEF=FILE \[SDC=FILE\] \[CONTROL=\"u_config ...\"\] \[THRESHOLDS_PS=\"30 50 80\"\]"
    puts "       \[WORST=20\] \[CLOCK_TREE=auto|0|1\] \[ENDPOINTS_OUT=FILE\] openroad -no_init -no_splash -exit scripts/control_slack.tcl"
    fail "DEF and SPEF must both be given"
}
foreach file [list $def_file $spef_file $sdc_file] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
foreach threshold $thresholds {
    if {![string is double -strict $threshold]} {
        fail "THRESHOLDS_PS must be numbers of picoseconds, not '$thresholds'"
    }
}
if {![string is integer -strict $worst_count] || $worst_count < 1} {
    fail "WORST must be a positive count, not '$worst_count'"
}
if {$clock_tree ni {auto 0 1}} {
    fail "CLOCK_TREE must be auto, 0 or 1, not '$clock_tree'"
}

# The kit's libraries repeat one harmless warning for hundreds of cells.
suppress_message STA 1212

# The two clocks are asynchronous and bounded by max_delay, which the
# path search warns about once for every query.
suppress_message STA 1010

# kit
set kit $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeram_256x128}
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL SRAM} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $kit/lef/$macro.lef
}
foreach vt {RVT LVT SLVT SRAM} {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_${release}.lib*]
    }
}
foreach macro $macros {
    read_liberty $kit/lib/NLDM/$macro.lib
}

# design and parasitics
read_def $def_file
source $kit/setRC.tcl
read_spef $spef_file

# A built tree shows as clock ports that drive nothing but buffers and
# inverters.
proc tree_built {} {
    set ports 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || $net eq ""} {
            continue
        }
        if {[$net getSigType] ne "CLOCK" && [$bterm getName] ni {clk_core clk_cfg}} {
            continue
        }
        incr ports
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                return 0
            }
        }
    }
    expr {$ports > 0}
}

if {$clock_tree eq "auto"} {
    set clock_tree [tree_built]
}
set ::clock_tree_built $clock_tree
read_sdc $sdc_file
if {$clock_tree} {
    set_propagated_clock [all_clocks]
}
# The SDC sets loads after the parasitics were read, so read them again.
read_spef $spef_file
puts "design [file tail $def_file], parasitics [file tail $spef_file],\
 clocks [expr {$clock_tree ? "propagated" : "ideal"}], SS, [file tail $sdc_file]"

# endpoint kind and group
proc endpoint_kind {pin master} {
    set port [get_property $pin name]
    if {[regexp {^ICG} $master]} {
        return [expr {$port eq "ENA" ? "gate enable" : "gate $port"}]
    }
    if {[regexp {^fakeram} $master]} {
        return "SRAM $port"
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} {
        return "register $port"
    }
    return "$master $port"
}

# Flat names keep the hierarchy as dots, and arrays of modules
# (u_state[0] to [3]) count as one group.
proc module_group {name} {
    regsub {[./].*$} $name "" top
    regsub {\[[0-9]+\]$} $top "" top
    return $top
}

set endpoints [sta::endpoints]
if {[llength $endpoints] == 0} {
    fail "the timer found no endpoint"
}
set records {}
set unconstrained 0
array set other_kinds {}
array set unconstrained_kinds {}
foreach pin $endpoints {
    set name [string map {\\ ""} [get_full_name $pin]]
    if {[get_property $pin is_port]} {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set kind "output port"
        set group "(ports)"
        set cell ""
    } else {
        set instance [get_cells -of_objects $pin]
        set master [get_property $instance ref_name]
        set kind [endpoint_kind $pin $master]
        set cell [string map {\\ ""} [get_full_name $instance]]
        set group [module_group $cell]
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
        fail "no slack for $name ('$slack')"
    }
    if {abs($slack) > 1e20} {
        incr unconstrained
        incr unconstrained_kinds([expr {$cell eq "" ? $kind : $master}])
        continue
    }
    if {$cell ne "" && $kind eq "$master [get_property $pin name]"} {
        incr other_kinds($master)
    }
    lappend records [list $slack $group $kind $name $pin]
}
if {[llength $records] == 0} {
    fail "no constrained endpoint"
}

# by group
foreach record $records {
    lassign $record slack group
    if {![info exists count($group)]} {
        set count($group) 0
        set worst($group) $slack
        foreach threshold $thresholds {
            set under($group,$threshold) 0
        }
    }
    incr count($group)
    if {$slack < $worst($group)} {
        set worst($group) $slack
    }
    foreach threshold $thresholds {
        if {$slack < $threshold} {
            incr under($group,$threshold)
        }
    }
}

set header [format "%-14s %9s %11s" group endpoints "worst (ps)"]
foreach threshold $thresholds {
    append header [format " %8s" "<$threshold"]
}
puts ""
puts $header
foreach group [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names count]] {
    set line [format "%-14s %9d %11.1f" $group $count($group) $worst($group)]
    foreach threshold $thresholds {
        append line [format " %8d" $under($group,$threshold)]
    }
    puts $line
}
puts "constrained endpoints [llength $records], unconstrained $unconstrained (not counted)"
foreach master [lsort [array names unconstrained_kinds]] {
    puts "  unconstrained on $master: $unconstrained_kinds($master)"
}

# kinds by group
foreach record $records {
    lassign $record slack group kind
    set family $kind
    regsub {^SRAM .*} $family "SRAM" family
    incr kinds($group,$family)
    if {![info exists kind_worst($group,$family)] || $slack < $kind_worst($group,$family)} {
        set kind_worst($group,$family) $slack
    }
}
puts ""
puts [format "%-14s %-14s %9s %11s" group kind endpoints "worst (ps)"]
foreach key [lsort [array names kinds]] {
    lassign [split $key ,] group family
    puts [format "%-14s %-14s %9d %11.1f" $group $family $kinds($key) $kind_worst($key)]
}
foreach master [lsort [array names other_kinds]] {
    puts "note: $other_kinds($master) constrained endpoints on $master, neither register, gate, SRAM nor port"
}

# worst control endpoints
set control_records {}
foreach record $records {
    if {[lindex $record 1] in $control_modules} {
        lappend control_records $record
    }
}
if {[llength $control_records] == 0} {
    fail "no constrained endpoint in $control_modules"
}
set control_records [lsort -real -index 0 $control_records]

# every control endpoint with its cell's centre, for the distance to spares
if {$endpoints_out ne ""} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set out [open $endpoints_out w]
    puts $out "slack_ps\tgroup\tkind\tendpoint\tx_um\ty_um"
    foreach record $control_records {
        lassign $record slack group kind name pin
        set sta_cell [get_cells -of_objects $pin]
        set cell [string map {\\ ""} [get_full_name $sta_cell]]
        set inst [sta::sta_to_db_inst $sta_cell]
        if {$inst eq "NULL" || $inst eq ""} {
            fail "no placed instance $cell for $name"
        }
        set box [$inst getBBox]
        puts $out [format "%.3f\t%s\t%s\t%s\t%.3f\t%.3f" $slack $group $kind $name \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    }
    close $out
    puts "wrote [llength $control_records] control endpoints to $endpoints_out"
}
puts ""
puts "worst $worst_count endpoints in $control_modules"
puts [format "%-4s %10s  %-12s %-16s %-60s %s" rank "slack (ps)" group kind endpoint startpoint]
set rank 0
foreach record [lrange $control_records 0 [expr {$worst_count - 1}]] {
    lassign $record slack group kind name pin
    incr rank
    set start "-"
    set path [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {[llength $path] > 0} {
        set start [string map {\\ ""} [get_full_name [get_property [lindex $path 0] startpoint]]]
    }
    puts [format "%-4d %10.1f  %-12s %-16s %-60s %s" $rank $slack $group $kind $name $start]
}

set gated 0
foreach record [lrange $control_records 0 [expr {$worst_count - 1}]] {
    set kind [lindex $record 2]
    if {$kind eq "gate enable" || [string match "SRAM *" $kind]} {
        incr gated
    }
}
puts "gate enables and SRAM pins among them: $gated"

# clock-gate enables and SRAM pins
set gate_records {}
foreach record $records {
    set kind [lindex $record 2]
    if {$kind eq "gate enable" || [string match "SRAM *" $kind]} {
        lappend gate_records $record
    }
}
set gate_records [lsort -real -index 0 $gate_records]
puts ""
puts "worst $worst_count clock-gate enables and SRAM pins"
puts [format "%-4s %10s  %-12s %-16s %s" rank "slack (ps)" group kind endpoint]
set rank 0
foreach record [lrange $gate_records 0 [expr {$worst_count - 1}]] {
    lassign $record slack group kind name
    incr rank
    puts [format "%-4d %10.1f  %-12s %-16s %s" $rank $slack $group $kind $name]
}

puts ""
puts "control_slack: done"
exit 0
