# Hold buffers of a routed layout by the endpoint they serve and its clock relation at FF

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "hold_classes: FAIL: $message"
    exit 1
}

set def_file [setting DEF ""]
set spef_file [setting SPEF ""]
set sdc_file [setting SDC $root/constraints/func.sdc]
set out_file [setting OUT ""]

if {$def_file eq "" || $spef_file eq "" || $out_file eq ""} {
    puts "usage: DEF=FILE SPEF=FILE OUT=FILE \[SDC=FILE\]"
    puts "       openroad -no_init -no_splash -exit scripts/hold_classes.tcl"
    fail "DEF, SPEF and OUT must be set"
}
foreach file [list $def_file $spef_file $sdc_file] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
set started [clock seconds]

# The kit's libraries repeat one harmless warning for hundreds of cells.
suppress_message STA 1212
# The clocks are asynchronous and the SDC cuts hold between them, so the
# note on their missing common period would repeat for every path query.
suppress_message STA 1010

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

# design
read_def $def_file
set block [ord::get_db_block]
set masters [dict create]
set hold_buffers {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    dict set masters $name [[$inst getMaster] getName]
    if {[regexp {^hold[0-9]+$} $name]} {
        lappend hold_buffers $inst
    }
}
if {[llength $hold_buffers] == 0} {
    fail "[file tail $def_file] has no hold buffer (no instance named hold<N>)"
}

# parasitics and constraints
source $kit/setRC.tcl
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# The SDC sets loads after the parasitics were read, so read them again.
read_spef $spef_file
puts "design [file tail $def_file], parasitics [file tail $spef_file], clocks propagated, FF, [file tail $sdc_file]"
puts "[llength $hold_buffers] hold buffers"

# pins that each hold buffer reaches through further hold buffers
proc is_hold_buffer {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

proc reached_pins {inst} {
    set pins {}
    set seen [dict create [$inst getName] 1]
    set queue [list $inst]
    while {[llength $queue] > 0} {
        set buffer [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach output [$buffer getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set net [$output getNet]
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} {
                    continue
                }
                set load [$sink getInst]
                if {[is_hold_buffer $load]} {
                    if {![dict exists $seen [$load getName]]} {
                        dict set seen [$load getName] 1
                        lappend queue $load
                    }
                    continue
                }
                lappend pins [string map {\\ ""} "[$load getName]/[[$sink getMTerm] getName]"]
            }
            foreach port [$net getBTerms] {
                lappend pins [$port getName]
            }
        }
    }
    lsort -unique $pins
}

proc instance_of {pin_name} {
    set slash [string last / $pin_name]
    if {$slash < 0} {
        return ""
    }
    string range $pin_name 0 [expr {$slash - 1}]
}

proc master_of {pin_name} {
    set inst [instance_of $pin_name]
    if {$inst eq "" || ![dict exists $::masters $inst]} {
        return ""
    }
    dict get $::masters $inst
}

proc pin_kind {pin_name} {
    set master [master_of $pin_name]
    set terminal [lindex [split $pin_name /] end]
    if {[string match fakeram* $master]} {
        return SRAM
    }
    if {[regexp {^(SDF|DFF|ASYNC_DFF|ICG)} $master]} {
        if {$terminal in {SI SE D}} {
            return $terminal
        }
    }
    return other
}

proc unit_of {pin_name} {
    set inst [instance_of $pin_name]
    if {$inst eq ""} {
        return "(ports)"
    }
    set dot [string first . $inst]
    if {$dot < 0} {
        return "(top level)"
    }
    string range $inst 0 [expr {$dot - 1}]
}

# The leaf of a clock path is the first cell other than the sink itself,
# walking from the sink towards the clock port. The ICGs on it come along.
proc clock_leaf {pins sink_inst} {
    set leaf ""
    set gates {}
    foreach pin $pins {
        set name [get_full_name $pin]
        set inst [instance_of $name]
        if {$inst eq "" || $inst eq $sink_inst} {
            continue
        }
        if {$leaf eq ""} {
            set leaf $inst
        }
        if {[string match ICG* [master_of $name]]} {
            lappend gates $inst
        }
    }
    list $leaf [lsort -unique $gates]
}

# Brackets of an instance name are escaped, those of a bus bit are not.
proc pin_pattern {pin_name} {
    set slash [string last / $pin_name]
    if {$slash < 0} {
        return $pin_name
    }
    set inst [string range $pin_name 0 [expr {$slash - 1}]]
    set terminal [string range $pin_name [expr {$slash + 1}] end]
    return "[string map {\[ \\[ \] \\] * \\* ? \\?} $inst]/$terminal"
}

# Worst hold path to a timing endpoint, or through any other pin.
proc hold_path {pin_name} {
    set pins [get_pins -quiet [pin_pattern $pin_name]]
    if {[llength $pins] == 0} {
        set pins [get_ports -quiet [pin_pattern $pin_name]]
    }
    if {[llength $pins] != 1} {
        return [list missing ""]
    }
    set ends [find_timing_paths -path_delay min -to $pins]
    if {[llength $ends] == 0} {
        set ends [find_timing_paths -path_delay min -through $pins]
    }
    if {[llength $ends] == 0} {
        return [list unconstrained ""]
    }
    list found [lindex $ends 0]
}

# Clock relation of a hold path, by the first rule that applies.
proc relation {path_end} {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    if {$end_clock eq "" || $end_clock eq "NULL"} {
        return [list unknown "no capture clock at $end"]
    }
    if {[instance_of $start] eq ""} {
        return [list "input port" $start ""]
    }
    if {$start_clock eq "" || $start_clock eq "NULL"} {
        return [list unknown "no launch clock at $start" ""]
    }
    if {[get_name $start_clock] ne [get_name $end_clock]} {
        return [list "other clock" "[get_name $start_clock] to [get_name $end_clock]" ""]
    }

    set data_pins [[$path_end path] pins]
    set index [lsearch -exact [lmap pin $data_pins {get_full_name $pin}] $start]
    if {$index < 0} {
        return [list unknown "startpoint $start not on its own path" ""]
    }
    lassign [clock_leaf [lrange $data_pins [expr {$index + 1}] end] [instance_of $start]] launch_leaf launch_gates
    set capture_path [$path_end target_clk_path]
    if {$capture_path eq "" || $capture_path eq "NULL"} {
        return [list unknown "no capture clock path at $end" ""]
    }
    lassign [clock_leaf [$capture_path pins] [instance_of $end]] capture_leaf capture_gates
    if {$launch_leaf eq "" || $capture_leaf eq ""} {
        return [list unknown "no clock leaf for $start or $end" ""]
    }
    if {$launch_leaf eq $capture_leaf} {
        return [list "same leaf" $launch_leaf ""]
    }
    if {[llength $launch_gates] > 0 || [llength $capture_gates] > 0} {
        if {[llength $capture_gates] == 0} {
            set side "launch only"
        } elseif {[llength $launch_gates] == 0} {
            set side "capture only"
        } elseif {$launch_gates eq $capture_gates} {
            set side "both, one gate"
        } else {
            set side "both, other gates"
        }
        return [list "clock gate" "$launch_leaf, $capture_leaf" $side]
    }
    list "other leaf" "$launch_leaf, $capture_leaf" ""
}

set kinds {SRAM SI SE D other}
set relations {"same leaf" "other leaf" "clock gate" "input port" "other clock"}

# every endpoint once
set endpoint_info [dict create]
set failures {}
set buffer_pins [dict create]
foreach inst $hold_buffers {
    set pins [reached_pins $inst]
    if {[llength $pins] == 0} {
        lappend failures "[$inst getName] reaches no pin"
        continue
    }
    dict set buffer_pins [$inst getName] $pins
    foreach pin_name $pins {
        if {[dict exists $endpoint_info $pin_name]} {
            continue
        }
        lassign [hold_path $pin_name] status path_end
        if {$status ne "found"} {
            dict set endpoint_info $pin_name [list [pin_kind $pin_name] "" "" "" "" "" ""]
            lappend failures [expr {$status eq "missing" ? "pin $pin_name is not in the timer" : "no hold path through $pin_name"}]
            continue
        }
        set slack [get_property $path_end slack]
        lassign [relation $path_end] class detail side
        if {$class ni $relations} {
            lappend failures "$pin_name: $detail"
        }
        set final [get_full_name [get_property $path_end endpoint]]
        dict set endpoint_info $pin_name [list [pin_kind $pin_name] $class $slack $detail $final [pin_kind $final] $side]
    }
}
puts "[dict size $endpoint_info] endpoints timed in [expr {[clock seconds] - $started}] s"

# A buffer counts once, in the class of the endpoint with the lowest hold
# slack among those it reaches (ties go to the first name in sort order).
set count [dict create]
set unit_count [dict create]
set other_ends [dict create]
set master_count [dict create]
set sides [dict create]
set slacks [dict create]
set shared 0
dict for {buffer pins} $buffer_pins {
    set best ""
    foreach pin_name $pins {
        set slack [lindex [dict get $endpoint_info $pin_name] 2]
        if {$slack eq ""} {
            continue
        }
        if {$best eq "" || $slack < $best_slack} {
            set best $pin_name
            set best_slack $slack
        }
    }
    if {$best eq ""} {
        continue
    }
    if {[llength $pins] > 1} {
        incr shared
    }
    lassign [dict get $endpoint_info $best] kind class slack detail final final_kind side
    if {$side ne ""} {
        dict incr sides "$kind,$side"
        dict incr sides "all,$side"
    }
    dict incr count "$kind,$class"
    dict incr count "$kind,all"
    dict incr count "all,$class"
    dict incr count "all,all"
    dict lappend slacks $class $slack
    set unit [unit_of $best]
    dict incr unit_count "$unit,$class"
    dict incr unit_count "$unit,$kind"
    dict incr unit_count "$unit,all"
    if {$kind eq "other"} {
        dict incr other_ends "$final_kind,$class"
        dict incr other_ends "$final_kind,all"
    }
    dict incr master_count [dict get $masters $buffer]
}

proc cell {table key} {
    if {[dict exists $table $key]} {
        return [dict get $table $key]
    }
    return 0
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count == 0} {
        return ""
    }
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

# tables
set lines {}
lappend lines "Hold buffers of [file tail $def_file] at FF with [file tail $spef_file] and [file tail $sdc_file]"
lappend lines "[llength $hold_buffers] buffers, [dict size $endpoint_info] pins reached, $shared buffers reach more than one pin"
lappend lines "A buffer counts once, by the pin with the lowest hold slack among those it reaches."
lappend lines ""
lappend lines "Buffers by endpoint pin and clock relation of its worst hold path"
set header [format "%-8s" pin]
foreach class $relations {
    append header [format " %11s" $class]
}
append header [format " %8s %8s" all endpoints]
lappend lines $header
foreach kind [concat $kinds all] {
    set row [format "%-8s" $kind]
    foreach class $relations {
        append row [format " %11d" [cell $count "$kind,$class"]]
    }
    set endpoints 0
    dict for {pin_name info} $endpoint_info {
        if {$kind eq "all" || [lindex $info 0] eq $kind} {
            incr endpoints
        }
    }
    append row [format " %8d %8d" [cell $count "$kind,all"] $endpoints]
    lappend lines $row
}
set row [format "%-8s" "median"]
foreach class $relations {
    set value [expr {[dict exists $slacks $class] ? [median [dict get $slacks $class]] : ""}]
    append row [format " %11s" [expr {$value eq "" ? "-" : [format %.1f $value]}]]
}
lappend lines "$row   (hold slack of the counted endpoint, ps)"
lappend lines ""
lappend lines "Input port and other clock are tested first. Same leaf means that one cell drives the launch and"
lappend lines "capture clock pins, clock gate that the leaves differ and an ICG is on either clock path."
lappend lines ""

set gate_sides {"launch only" "capture only" "both, one gate" "both, other gates"}
lappend lines "Buffers of the clock gate class by the side that the ICGs are on"
set header [format "%-8s" pin]
foreach side $gate_sides {
    append header [format " %17s" $side]
}
lappend lines $header
foreach kind [concat $kinds all] {
    set row [format "%-8s" $kind]
    foreach side $gate_sides {
        append row [format " %17d" [cell $sides "$kind,$side"]]
    }
    lappend lines $row
}
lappend lines ""

lappend lines "Buffers whose pin is another cell's input, by the endpoint of the worst hold path through it"
set header [format "%-8s" endpoint]
foreach class $relations {
    append header [format " %11s" $class]
}
append header [format " %8s" all]
lappend lines $header
foreach kind [concat $kinds all] {
    if {$kind eq "all"} {
        set total 0
        foreach class $relations {
            set sum($class) 0
        }
        foreach final_kind $kinds {
            foreach class $relations {
                incr sum($class) [cell $other_ends "$final_kind,$class"]
            }
            incr total [cell $other_ends "$final_kind,all"]
        }
        set row [format "%-8s" all]
        foreach class $relations {
            append row [format " %11d" $sum($class)]
        }
        lappend lines [format "%s %8d" $row $total]
        continue
    }
    set row [format "%-8s" $kind]
    foreach class $relations {
        append row [format " %11d" [cell $other_ends "$kind,$class"]]
    }
    lappend lines [format "%s %8d" $row [cell $other_ends "$kind,all"]]
}
lappend lines ""

lappend lines "Buffers by unit of the counted pin"
set header [format "%-14s %6s" unit all]
foreach class $relations {
    append header [format " %11s" $class]
}
foreach kind $kinds {
    append header [format " %6s" $kind]
}
lappend lines $header
set units {}
dict for {key value} $unit_count {
    lappend units [lindex [split $key ,] 0]
}
foreach unit [lsort -unique $units] {
    set row [format "%-14s %6d" $unit [cell $unit_count "$unit,all"]]
    foreach class $relations {
        append row [format " %11d" [cell $unit_count "$unit,$class"]]
    }
    foreach kind $kinds {
        append row [format " %6d" [cell $unit_count "$unit,$kind"]]
    }
    lappend lines $row
}
lappend lines ""
set row "Buffers by cell:"
foreach master [lsort [dict keys $master_count]] {
    append row " $master [dict get $master_count $master],"
}
lappend lines [string trimright $row ,]

if {[cell $count "all,all"] != [llength $hold_buffers]} {
    lappend failures "[cell $count all,all] of [llength $hold_buffers] buffers were counted"
}
if {[llength $failures] > 0} {
    lappend lines ""
    lappend lines "[llength $failures] problems, the first ones:"
    foreach failure [lrange $failures 0 19] {
        lappend lines "  $failure"
    }
}
lappend lines "run time [expr {[clock seconds] - $started}] s"

set report [open $out_file w]
puts $report [join $lines \n]
close $report
puts ""
puts [join $lines \n]
puts ""
if {[llength $failures] > 0} {
    fail "[llength $failures] buffers or endpoints without a class"
}
puts "hold_classes: PASS"
exit 0
