# Clock insertion delay and skew of a layout with its tree, at SS and FF

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "clock_report: FAIL: $message"
    exit 1
}

set def_file [setting DEF ""]
set spef_file [setting SPEF ""]
set sdc_file [setting SDC $root/constraints/func.sdc]
set clock_names [setting CLOCKS {clk_core clk_cfg}]
# Corners by name and library tag. A reference report, from another layout,
# bounds the shift of each clock's mean arrival at the registers per corner.
set corners [setting CORNERS {ss SS ff FF}]
set reference_file [setting REFERENCE ""]
set tolerances [setting TOLERANCE_PS {SS 10 TT 5 FF 5}]

if {$def_file eq ""} {
    puts "usage: DEF=FILE \[SPEF=FILE\] \[SDC=FILE\] \[CLOCKS=\"clk_core clk_cfg\"\] \[CORNERS=\"ss SS ff FF\"\]"
    puts "       \[REFERENCE=REPORT \[TOLERANCE_PS=\"SS 10 TT 5 FF 5\"\]\]"
    puts "       openroad -no_init -no_splash -exit scripts/clock_report.tcl"
    fail "no DEF given"
}
foreach file [list $def_file $spef_file $sdc_file $reference_file] {
    if {$file ne "" && ![file readable $file]} {
        fail "cannot read $file"
    }
}

# The kit's libraries repeat one harmless warning for hundreds of cells,
# and the second corner's cells have no LEF of their own.
suppress_message STA 1212
suppress_message ORD 2056

# kit, one corner each for SS and FF
set kit $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeram_256x128}
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL SRAM} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $kit/lef/$macro.lef
}
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
    foreach vt {RVT LVT SLVT SRAM} {
        foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            read_liberty -corner $corner [glob $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${release}.lib*]
        }
    }
    # The SRAMs have a typical view only, which serves both corners.
    foreach macro $macros {
        read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
    }
}

# design, parasitics and constraints
proc read_parasitics {spef_file corners} {
    if {$spef_file ne ""} {
        foreach corner [dict keys $corners] {
            read_spef -corner $corner $spef_file
        }
    } else {
        estimate_parasitics -placement
    }
}

read_def $def_file
source $kit/setRC.tcl
read_parasitics $spef_file $corners
# No port budget reaches a clock pin, so the SDC is read with plain clock
# budgets. That skips the search for the mean clock arrival, which takes
# minutes on a full tree and changes nothing here.
set ::clock_tree_built 0
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# The SDC sets loads after the parasitics were read, so read them again.
read_parasitics $spef_file $corners
puts "design [file tail $def_file], parasitics [expr {$spef_file ne "" ? [file tail $spef_file] : "estimated from placement"}], [file tail $sdc_file]"

# Cells of the tree, found by walking from the clock port through buffers,
# inverters and clock gates.
proc tree_cells {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set found [dict create buffers 0 gates 0]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return $found
    }
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set kind buffers
            } elseif {[regexp {^ICG} $master]} {
                set kind gates
            } else {
                continue
            }
            if {[dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            dict incr found $kind
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return $found
}

# The clock gate ahead of a register, through buffers and inverters, if any
proc clock_gate_of {inst} {
    set net ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            set net [$iterm getNet]
            break
        }
    }
    for {set depth 0} {$depth < 64 && $net ne "" && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            return [$driver getName]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return ""
        }
        set net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                break
            }
        }
    }
    return ""
}

# Latest arrival of the clock edge that triggers the pin, less the edge time.
proc pin_arrival {pin clock edge corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "([get_name $clock] [expr {$edge eq "rise" ? "^" : "v"}])"
    set found 0
    foreach line [split $text "\n"] {
        if {[string first $head $line] == 0} {
            set found [regexp {r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]
            break
        }
    }
    if {!$found} {
        return ""
    }
    set late [expr {[string is double -strict $rise_late] ? $rise_late : $fall_late}]
    if {![string is double -strict $late]} {
        return ""
    }
    set waveform [$clock waveform]
    set edge_time [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]
    expr {$late - $edge_time}
}

proc summary {values} {
    set count [llength $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    list $count $low $mean $high [expr {$high - $low}]
}

set sram_names {}
set sram_clocked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set sram_names [string map {\\ ""} [$inst getName]] 1
    }
}

set failures {}
puts ""
puts "Arrival is the latest arrival of the active clock edge at a sink's clock pin, in ps."
puts [format "%-9s %-6s %-10s %6s %9s %9s %9s %9s" clock corner sinks count min mean max skew]

foreach clock_name $clock_names {
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        lappend failures "clock $clock_name is not defined"
        continue
    }
    set ports [get_property $clock sources]
    set tree [dict create buffers 0 gates 0]
    foreach port $ports {
        dict for {kind count} [tree_cells [get_full_name $port]] {
            dict incr tree $kind $count
        }
    }

    # sinks: registers and SRAM clock pins
    set sinks [dict create registers {} gated {} ungated {} srams {}]
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set name [string map {\\ ""} [get_full_name $pin]]
            set inst [string range $name 0 [string last / $name]-1]
            if {[dict exists $sram_names $inst]} {
                dict lappend sinks srams [list $pin $edge]
                dict set sram_clocked $inst 1
            } else {
                dict lappend sinks registers [list $pin $edge]
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {$inst eq "NULL" || $inst eq ""} {
                    lappend failures "no instance for $name"
                    continue
                }
                set gate [clock_gate_of $inst]
                dict lappend sinks [expr {$gate eq "" ? "ungated" : "gated"}] [list $pin $edge]
            }
        }
    }

    set all_zero 1
    dict for {corner tag} $corners {
        foreach group {registers gated ungated srams} {
            set values {}
            set missing 0
            foreach entry [dict get $sinks $group] {
                lassign $entry pin edge
                set arrival [pin_arrival $pin $clock $edge $corner]
                if {$arrival eq ""} {
                    incr missing
                } else {
                    lappend values $arrival
                    if {abs($arrival) > 0.001} {
                        set all_zero 0
                    }
                }
            }
            if {$missing > 0} {
                lappend failures "$clock_name at $tag: $missing $group without a clock arrival"
            }
            if {[llength $values] == 0} {
                if {$group in {gated ungated}} continue
                puts [format "%-9s %-6s %-10s %6d %9s %9s %9s %9s" $clock_name $tag $group 0 - - - -]
                if {$group eq "registers"} {
                    lappend failures "$clock_name reaches no register"
                }
                continue
            }
            lassign [summary $values] count low mean high skew
            if {$group eq "registers"} {
                dict set means $clock_name $tag $mean
            }
            puts [format "%-9s %-6s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $clock_name $tag $group $count $low $mean $high $skew]
        }
    }
    puts [format "%-9s tree of %d buffers and inverters, %d clock gates" $clock_name [dict get $tree buffers] [dict get $tree gates]]
    if {[dict get $tree buffers] == 0} {
        lappend failures "$clock_name has no buffer tree"
    }
    if {$all_zero} {
        lappend failures "$clock_name arrives at every sink at zero"
    }
}

foreach inst [dict keys $sram_names] {
    if {![dict exists $sram_clocked $inst]} {
        lappend failures "SRAM $inst is on none of the clocks"
    }
}

# shift of the mean arrival against the reference
if {$reference_file ne ""} {
    set file [open $reference_file]
    set reference {}
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+)\s+(\S+)\s+registers\s+\d+\s+\S+\s+(\S+)\s} $line -> clock_name tag mean]} {
            dict set reference $clock_name $tag $mean
        }
    }
    close $file
    puts ""
    puts "Mean arrival at the registers against [file tail $reference_file], in ps."
    puts [format "%-9s %-6s %9s %9s %9s %9s" clock corner reference mean shift bound]
    foreach clock_name $clock_names {
        dict for {corner tag} $corners {
            if {![dict exists $tolerances $tag]} {
                lappend failures "no tolerance for $tag"
                continue
            }
            if {![dict exists $reference $clock_name $tag]} {
                lappend failures "the reference has no mean for $clock_name at $tag"
                continue
            }
            if {![info exists means] || ![dict exists $means $clock_name $tag]} continue
            set old [dict get $reference $clock_name $tag]
            set shift [expr {[dict get $means $clock_name $tag] - $old}]
            set bound [dict get $tolerances $tag]
            puts [format "%-9s %-6s %9.1f %9.1f %+9.1f %9.1f%s" $clock_name $tag $old [dict get $means $clock_name $tag] $shift $bound \
                [expr {abs($shift) > $bound ? "  MISS" : ""}]]
            if {abs($shift) > $bound} {
                lappend failures [format "%s at %s: mean arrival shifted %+.1f ps, beyond %.1f" $clock_name $tag $shift $bound]
            }
        }
    }
}

puts ""
if {[llength $failures] > 0} {
    fail [join [lsort -unique $failures] "; "]
}
puts "clock_report: PASS"
exit 0
