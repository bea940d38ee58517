# FF hold cost and register power of the clock gates that a trial synthesis infers

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "gating_hold: FAIL: $message"
    exit 1
}

set def_file [setting DEF ""]
set spef_file [setting SPEF ""]
set sdc_file [setting SDC $root/constraints/func.sdc]
set registers_file [setting REGISTERS ""]
set instances_file [setting INSTANCES ""]
set out_file [setting OUT ""]
set deltas [setting DELTAS_PS "10 20 30 40"]
set margin [setting MARGIN_PS 5]

if {$def_file eq "" || $spef_file eq "" || $registers_file eq "" || $instances_file eq "" || $out_file eq ""} {
    puts "usage: DEF=FILE SPEF=FILE REGISTERS=registers.tsv INSTANCES=instances.tsv OUT=FILE"
    puts "       \[SDC=FILE\] \[DELTAS_PS=\"10 20 30 40\"\] \[MARGIN_PS=5\]"
    puts "       openroad -no_init -no_splash -exit scripts/gating_hold.tcl"
    fail "DEF, SPEF, REGISTERS, INSTANCES and OUT must be set"
}
foreach file [list $def_file $spef_file $sdc_file $registers_file $instances_file] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
foreach value [concat $deltas $margin] {
    if {![string is double -strict $value] || $value < 0} {
        fail "DELTAS_PS and MARGIN_PS must be picoseconds, not '$value'"
    }
}
set started [clock seconds]

# candidate gates of the trial
# Only gates that synthesis inferred count. The RTL's own gates (u_icg)
# stay as they are.
set gate_of [dict create]
set members [dict create]
set file [open $registers_file]
set number 0
while {[gets $file line] >= 0} {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        close $file
        fail "$registers_file line $number is not parsed: [string range $line 0 99]"
    }
    lassign $fields source fate instance pin polarity detail
    if {$fate eq "removed"} {
        continue
    }
    if {$fate ne "kept"} {
        close $file
        fail "$registers_file line $number has fate '$fate'"
    }
    if {$detail eq "-"} {
        continue
    }
    if {![regexp {^behind the clock gate (\S+)$} $detail -> gate]} {
        close $file
        fail "$registers_file line $number is not parsed: [string range $line 0 99]"
    }
    if {![regexp {\.clockgate\$_[0-9]+$} $gate]} {
        continue
    }
    dict set gate_of $instance $gate
    dict lappend members $gate $instance
}
close $file
if {[dict size $gate_of] == 0} {
    fail "$registers_file names no register behind an inferred clock gate"
}
puts "[dict size $members] inferred gates over [dict size $gate_of] registers in [file tail [file dirname [file dirname $registers_file]]]"

# register power on the workload
set internal [dict create]
set file [open $instances_file]
gets $file header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    close $file
    fail "$instances_file has another header: $header"
}
set number 1
while {[gets $file line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 2]]} {
        close $file
        fail "$instances_file line $number is not parsed: [string range $line 0 99]"
    }
    set name [lindex $fields 0]
    if {[dict exists $gate_of $name]} {
        dict set internal $name [lindex $fields 2]
    }
}
close $file
set unpowered [lmap name [dict keys $gate_of] {expr {[dict exists $internal $name] ? [continue] : $name}}]
if {[llength $unpowered] > 0} {
    fail "[llength $unpowered] registers have no power row, first [lindex $unpowered 0]"
}

# The kit's libraries repeat one harmless warning for hundreds of cells.
suppress_message STA 1212

# kit, FF corner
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
        read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_FF_nldm_${release}.lib*]
    }
}
# The SRAMs have a typical view only.
foreach macro $macros {
    read_liberty $kit/lib/NLDM/$macro.lib
}

# design, parasitics and constraints
read_def $def_file
source $kit/setRC.tcl
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# The SDC sets loads after the parasitics were read, so read them again.
read_spef $spef_file
puts "design [file tail $def_file], parasitics [file tail $spef_file], clocks propagated, FF, [file tail $sdc_file]"

proc pin_pattern {inst terminal} {
    return "[string map {\[ \\[ \] \\] * \\* ? \\?} $inst]/$terminal"
}

proc early_arrival {pin} {
    set rise [get_property $pin arrival_min_rise]
    set fall [get_property $pin arrival_min_fall]
    foreach value [list $rise $fall] {
        if {![string is double -strict $value] || abs($value) > 1e20} {
            return ""
        }
    }
    list $rise $fall
}

# Delay of one HB1xp67 driving one register pin
# Every such buffer of the layout is measured from its input to the
# register pin, so the figure holds the wire as routed. The smaller of the
# rise and fall delays is taken, which gives the larger buffer count.
set delays {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "HB1xp67_ASAP7_75t_R"} {
        continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set sinks [lmap sink [[$output getNet] getITerms] {expr {[$sink isInputSignal] ? $sink : [continue]}}]
    if {[llength $sinks] != 1 || [llength [[$output getNet] getBTerms]] != 0} {
        continue
    }
    set sink [lindex $sinks 0]
    if {![regexp {^(SDF|DFF|ASYNC_DFF)} [[[$sink getInst] getMaster] getName]]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set input_pin [get_pins -quiet [pin_pattern $name A]]
    set sink_pin [get_pins -quiet [pin_pattern [string map {\\ ""} [[$sink getInst] getName]] [[$sink getMTerm] getName]]]
    if {[llength $input_pin] != 1 || [llength $sink_pin] != 1} {
        continue
    }
    set from [early_arrival $input_pin]
    set to [early_arrival $sink_pin]
    if {$from eq "" || $to eq ""} {
        continue
    }
    lappend delays [expr {min([lindex $to 0] - [lindex $from 0], [lindex $to 1] - [lindex $from 1])}]
}
if {[llength $delays] < 10} {
    fail "only [llength $delays] HB1xp67 buffers drive a single register pin, too few to measure"
}
set delays [lsort -real $delays]
set buffer_delay [lindex $delays [expr {[llength $delays] / 2}]]
if {$buffer_delay <= 0} {
    fail "HB1xp67 delay measured as $buffer_delay ps"
}
set delay_line [format "HB1xp67_ASAP7_75t_R driving one register pin at FF, early: median %.2f ps over %d buffers (%.2f to %.2f ps)" \
    $buffer_delay [llength $delays] [lindex $delays 0] [lindex $delays end]]
puts $delay_line

# hold slack of every candidate's D pin
set slack_of [dict create]
set missing {}
dict for {name gate} $gate_of {
    set pin [get_pins -quiet [pin_pattern $name D]]
    if {[llength $pin] != 1} {
        lappend missing "$name (not in the layout)"
        continue
    }
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        lappend missing "$name/D (no hold path)"
        continue
    }
    dict set slack_of $name $slack
}
if {[llength $missing] > 0} {
    fail "[llength $missing] candidate registers cannot be timed: [join [lrange $missing 0 4] {, }]"
}

proc buffers_for {slack delta} {
    set need [expr {$delta + $::margin - $slack}]
    if {$need <= 0} {
        return 0
    }
    expr {int(ceil($need / $::buffer_delay))}
}

proc vector_of {name} {
    regsub {\$_.*$} $name "" base
    regsub {\[[0-9]+\]$} $base "" base
    return $base
}

proc unit_of {name} {
    set dot [string first . $name]
    expr {$dot < 0 ? "(top level)" : [string range $name 0 [expr {$dot - 1}]]}
}

# sums by gate, register vector and unit
proc tally {table_name key name} {
    upvar #0 $table_name table
    set slack [dict get $::slack_of $name]
    if {![dict exists $table $key]} {
        dict set table $key [dict create bits 0 power 0.0 worst $slack]
        foreach delta $::deltas {
            dict set table $key ends,$delta 0
            dict set table $key buffers,$delta 0
        }
    }
    dict with table $key {
        incr bits
        set power [expr {$power + 1e3 * [dict get $::internal $name]}]
        set worst [expr {min($worst, $slack)}]
    }
    foreach delta $::deltas {
        set count [buffers_for $slack $delta]
        if {$count > 0} {
            dict set table $key ends,$delta [expr {[dict get $table $key ends,$delta] + 1}]
            dict set table $key buffers,$delta [expr {[dict get $table $key buffers,$delta] + $count}]
        }
    }
}

set by_gate [dict create]
set by_vector [dict create]
set by_unit [dict create]
dict for {name gate} $gate_of {
    tally by_gate $gate $name
    tally by_vector [vector_of $name] $name
    tally by_unit [unit_of $name] $name
}

proc columns_header {} {
    set text [format "%5s %8s %8s" bits mW slack]
    foreach delta $::deltas {
        append text [format " %5s" "e$delta"]
    }
    foreach delta $::deltas {
        append text [format " %5s" "b$delta"]
    }
    return $text
}

proc columns {entry} {
    set text [format "%5d %8.3f %8.1f" [dict get $entry bits] [dict get $entry power] [dict get $entry worst]]
    foreach delta $::deltas {
        append text [format " %5d" [dict get $entry ends,$delta]]
    }
    foreach delta $::deltas {
        append text [format " %5d" [dict get $entry buffers,$delta]]
    }
    return $text
}

proc by_power {table} {
    lsort -command [list apply {{table left right} {
        set difference [expr {[dict get $table $right power] - [dict get $table $left power]}]
        expr {$difference > 0 ? 1 : ($difference < 0 ? -1 : [string compare $left $right])}
    }} $table] [dict keys $table]
}

proc total_of {table least_bits} {
    set sum [dict create groups 0 bits 0 power 0.0 worst ""]
    foreach delta $::deltas {
        dict set sum ends,$delta 0
        dict set sum buffers,$delta 0
    }
    dict for {key entry} $table {
        if {[dict get $entry bits] < $least_bits} {
            continue
        }
        dict incr sum groups
        dict incr sum bits [dict get $entry bits]
        dict set sum power [expr {[dict get $sum power] + [dict get $entry power]}]
        set worst [dict get $entry worst]
        if {[dict get $sum worst] eq "" || $worst < [dict get $sum worst]} {
            dict set sum worst $worst
        }
        foreach delta $::deltas {
            dict incr sum ends,$delta [dict get $entry ends,$delta]
            dict incr sum buffers,$delta [dict get $entry buffers,$delta]
        }
    }
    return $sum
}

# report
set trial [file tail [file dirname [file dirname $registers_file]]]
set lines {}
lappend lines "Inferred clock gates of $trial against [file tail $def_file] at FF with [file tail $spef_file] and [file tail $sdc_file]"
lappend lines $delay_line
lappend lines "mW is the internal power of the registers on the workload at TT ([file tail $instances_file]), mostly their clock pins."
lappend lines "slack is the worst FF hold slack of the D pins in ps. eN counts the D pins that a capture clock later"
lappend lines "by N ps would leave below $margin ps, bN the buffers that would mend them, ceil((N + $margin - slack) / [format %.2f $buffer_delay]) each."
lappend lines ""

lappend lines "Totals"
lappend lines [format "%-24s %5s %s" groups gates [columns_header]]
foreach {label least} {"all gates" 0 "gates of 8 bits or more" 8 "gates of 16 bits or more" 16} {
    set sum [total_of $by_gate $least]
    if {[dict get $sum groups] == 0} {
        lappend lines [format "%-24s %5d   no gate this large" $label 0]
        continue
    }
    lappend lines [format "%-24s %5d %s" $label [dict get $sum groups] [columns $sum]]
}
set sizes {}
dict for {gate entry} $by_gate {
    lappend sizes [dict get $entry bits]
}
lappend lines "Gate sizes from [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] bits."
lappend lines ""

lappend lines "By unit"
lappend lines [format "%-14s %s" unit [columns_header]]
foreach unit [by_power $by_unit] {
    lappend lines [format "%-14s %s" $unit [columns [dict get $by_unit $unit]]]
}
lappend lines ""

lappend lines "By register vector"
lappend lines [format "%-48s %s" vector [columns_header]]
foreach vector [by_power $by_vector] {
    lappend lines [format "%-48s %s" $vector [columns [dict get $by_vector $vector]]]
}
lappend lines ""

lappend lines "By gate"
lappend lines [format "%-48s %s" gate [columns_header]]
foreach gate [by_power $by_gate] {
    lappend lines [format "%-48s %s" $gate [columns [dict get $by_gate $gate]]]
}
lappend lines ""
lappend lines "run time [expr {[clock seconds] - $started}] s"

set report [open $out_file w]
puts $report [join $lines \n]
close $report
puts ""
puts [join [lrange $lines 0 [expr {[lsearch -exact $lines "By register vector"] - 1}]] \n]
puts "(vectors and gates in [file tail $out_file])"
puts "gating_hold: PASS"
exit 0
