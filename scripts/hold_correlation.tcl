# Hold slack of chosen endpoints at FF, timed as the flow times them and as
# sign-off does, so that the gap between the two figures can be taken apart.
#
#   DEF=routed.def ENDPOINTS=file [SPEF=file] [CORNERS=all|fast] [SLACKS=file]
#   [VIA_OHMS="V1 17.2 ..."] OUT=report openroad -no_splash -exit scripts/hold_correlation.tcl
#
# ENDPOINTS holds one register pin per line. With SPEF empty the parasitics
# are extracted from the layout, so that the router's own timer, running this
# script, gives the figures of the flow's repair stages; with
# VIA_OHMS the via layers get those resistances before the extraction.
# CORNERS=all loads SS, TT and FF in one session as the flow does, and
# CORNERS=fast loads FF alone as sign-off does. Every endpoint must be found
# and timed, or the script fails.

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "hold_correlation: FAIL: $message"
    exit 1
}

set def_file [setting DEF ""]
set endpoint_file [setting ENDPOINTS ""]
set spef_file [setting SPEF ""]
set corners_wanted [setting CORNERS fast]
set via_ohms [setting VIA_OHMS ""]
set out_file [setting OUT ""]
set sdc_file [setting SDC $root/constraints/func.sdc]
foreach {name value} [list DEF $def_file ENDPOINTS $endpoint_file OUT $out_file] {
    if {$value eq ""} {
        fail "$name is not set"
    }
}
foreach file [list $def_file $endpoint_file $spef_file $sdc_file] {
    if {$file ne "" && ![file readable $file]} {
        fail "cannot read $file"
    }
}
if {$corners_wanted ni {all fast}} {
    fail "CORNERS must be all or fast, not '$corners_wanted'"
}
set endpoints {}
set file [open $endpoint_file]
foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} {
        lappend endpoints [string trim $line]
    }
}
close $file
if {[llength $endpoints] == 0} {
    fail "no endpoint in $endpoint_file"
}

suppress_message STA 1212
set kit $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeram_256x128}
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $kit/lef/$macro.lef
}
set corners [expr {$corners_wanted eq "all" ? {slow SS typical TT fast FF} : {fast FF}}]
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
    foreach vt {RVT LVT SLVT} {
        foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            read_liberty -corner $corner [glob $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${release}.lib*]
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
    }
}
read_def $def_file
source $kit/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

if {$spef_file ne ""} {
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $spef_file
    }
    set parasitics "read from [file tail $spef_file]"
} else {
    if {$via_ohms ne ""} {
        foreach {layer ohms} $via_ohms {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
    }
    # The extraction reaches the timer through a SPEF file.
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $out_file.spef
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $out_file.spef
    }
    file delete $out_file.spef
    set parasitics [expr {$via_ohms eq "" ? "extracted" : "extracted with via resistances set"}]
}

# Launch and capture clock arrivals, data arrival and hold requirement of
# the worst hold path to each endpoint, read from the timer's own report
set report [open $out_file w]
set paths [open $out_file.paths w]
puts $report "# hold at FF: corners [dict keys $corners], parasitics $parasitics"
puts $report [format "%-56s %8s %8s %8s %8s %8s" endpoint slack launch arrival capture required]
set missing 0
foreach endpoint $endpoints {
    set pins [get_pins -quiet [string map {\[ \\[ \] \\]} $endpoint]]
    if {[llength $pins] != 1} {
        puts "hold_correlation: no single pin $endpoint"
        incr missing
        continue
    }
    report_checks -path_delay min -corner fast -to $pins -format full_clock_expanded -digits 2 > $out_file.path
    set file [open $out_file.path]
    set text [read $file]
    close $file
    file delete $out_file.path
    puts $paths $text
    set clocks {}
    set arrival ""
    set required ""
    set slack ""
    foreach line [split $text \n] {
        if {[regexp {^\s*\S+\s+(-?[0-9.]+)\s+\^ \S+/CLK \(} $line -> time]} {
            lappend clocks $time
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time] && $arrival eq ""} {
            set arrival $time
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> time] && $required eq ""} {
            set required $time
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> time]} {
            set slack $time
        }
    }
    # An input port's path has only the capture clock.
    if {[llength $clocks] == 1} {
        set clocks [list - [lindex $clocks 0]]
    }
    if {$slack eq "" || $arrival eq "" || $required eq "" || [llength $clocks] != 2} {
        puts "hold_correlation: could not read the hold path to $endpoint"
        incr missing
        continue
    }
    puts $report [format "%-56s %8s %8s %8s %8s %8s" $endpoint $slack {*}[lrange $clocks 0 0] $arrival \
        [lindex $clocks 1] $required]
}
# With SLACKS set, every register input and output port whose hold slack is
# under SLACK_BELOW_PS is listed too.
set slack_file [setting SLACKS ""]
if {$slack_file ne ""} {
    set below [expr {[setting SLACK_BELOW_PS 30] * 1e-12}]
    set listed [open $slack_file w]
    set count 0
    foreach pin [concat [all_registers -data_pins] [all_outputs]] {
        # Properties come in the timer's user units.
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack]} continue
        set slack [sta::time_ui_sta $slack]
        if {$slack < $below} {
            puts $listed [format "%s %.3f" [get_full_name $pin] [expr {$slack * 1e12}]]
            incr count
        }
    }
    close $listed
    puts "hold_correlation: $count endpoints under [setting SLACK_BELOW_PS 30] ps in $slack_file"
}
puts $report [format "# worst hold slack at FF over the design: %.2f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $report
close $paths
if {$missing > 0} {
    fail "$missing endpoints were not timed"
}
puts "hold_correlation: wrote $out_file"
