# Timing at the SRAMs and their clock gates, one corner a run
#
# The SRAMs are clocked ahead of their registers so that their inputs need
# fewer hold buffers; each picosecond of offset comes out of the setup slack
# of the address, data and enable paths into them. Where a clock gate drives
# an SRAM's clock pin (release 1.3), the gate's clock pin is earlier again by
# the gate's delay, and its enable must settle before that.
#
# For each SRAM on a routed layout with its parasitics at one corner, this
# reports: the worst setup slack at its inputs and the pin that has it, the
# setup slack at ce_in, the worst hold slack at its inputs, the clock pin's
# arrival and transition (rising edge, late); and where a clock gate drives
# the clock pin, the gate's cell, its enable's setup and hold slack and its
# clock pin's arrival. With ACTIVITY (sign-off's activity file of the
# workload) it also gives each SRAM's enable duty and its clock pin's toggle
# rate, in the share of clk_core's.
#
# With GATED=1 it is a check of release 1.3's gates, and fails unless a
# clock gate drives every SRAM's clock pin, each gate's enable meets setup
# and hold at the corner, and each SRAM clock pin's transition is within
# MAX_CLOCK_SLEW_PS (227 ps, the SRAM views' default_max_transition).
#
# usage: DEF=FILE SPEF=FILE OUT=FILE [CORNER=SS|TT|FF] [SDC=FILE] [ACTIVITY=FILE]
#        [GATED=1 [MAX_CLOCK_SLEW_PS=227]]
#        openroad -no_init -no_splash -exit scripts/sram_timing.tcl

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "sram_timing: FAIL: $message"
    exit 1
}

set def_file [setting DEF ""]
set spef_file [setting SPEF ""]
set sdc_file [setting SDC $root/constraints/func.sdc]
set out_file [setting OUT ""]
set corner [setting CORNER SS]
set activity_file [setting ACTIVITY ""]
set gated [setting GATED 0]
set max_clock_slew [setting MAX_CLOCK_SLEW_PS 227]
if {$def_file eq "" || $spef_file eq "" || $out_file eq ""} {
    fail "DEF, SPEF and OUT must be set"
}
if {[lsearch -exact {SS TT FF} $corner] < 0} {
    fail "CORNER must be SS, TT or FF, not $corner"
}
set files [list $def_file $spef_file $sdc_file]
if {$activity_file ne ""} {
    lappend files $activity_file
}
foreach file $files {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

suppress_message STA 1212
suppress_message STA 1010

# kit at the corner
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
        set found [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${release}.lib*]
        if {[llength $found] != 1} {
            fail "no single $family $vt library at $corner"
        }
        read_liberty [lindex $found 0]
    }
}
# The SRAMs have a typical view only, which serves every corner.
foreach macro $macros {
    read_liberty $kit/lib/NLDM/$macro.lib
}

read_def $def_file
source $kit/setRC.tcl
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# the workload's activity: toggle rate and duty by pin or net name
array set activity {}
if {$activity_file ne ""} {
    set file [open $activity_file]
    set unparsed 0
    foreach line [split [read $file] \n] {
        # The file ends in the commands that apply the values; only the
        # value lines are read.
        if {![string match {set "::so::activity(*} $line]} continue
        if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
            set activity([string map {\\ ""} $name]) [list $rate $duty]
        } else {
            incr unparsed
        }
    }
    close $file
    if {$unparsed > 0} {
        fail "$unparsed lines of $activity_file not understood"
    }
    if {![info exists activity(clk_core)]} {
        fail "$activity_file has no activity for clk_core"
    }
}

proc pin_value {pin property what} {
    set value [get_property $pin $property]
    if {$value eq "" || ![string is double -strict $value]} {
        fail "no $what at [get_full_name $pin]"
    }
    return $value
}


set block [ord::get_db_block]
set lines {}
set worst_setup ""
set worst_hold ""
set worst_enable ""
set count 0
set misses {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr count
    set name [string map {\\ ""} [$inst getName]]
    set sram_setup ""
    set sram_hold ""
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        if {[$iterm getNet] eq "NULL"} continue
        set pin_name [$mterm getName]
        if {$pin_name eq "clk"} continue
        set pin [get_pins "$name/$pin_name"]
        set slack [pin_value $pin slack_max "setup slack"]
        if {$sram_setup eq "" || $slack < [lindex $sram_setup 0]} {
            set sram_setup [list $slack $pin_name]
        }
        set slack [pin_value $pin slack_min "hold slack"]
        if {$sram_hold eq "" || $slack < [lindex $sram_hold 0]} {
            set sram_hold [list $slack $pin_name]
        }
    }
    if {$sram_setup eq ""} {
        fail "$name has no connected input"
    }
    set ce_slack [pin_value [get_pins "$name/ce_in"] slack_max "setup slack"]
    set clock_pin [get_pins "$name/clk"]
    set clock_arrival [pin_value $clock_pin arrival_max_rise "clock arrival"]
    set clock_slew [pin_value $clock_pin slew_max_rise "clock transition"]

    # a clock gate that drives the clock pin
    set gate_fields [list - - - -]
    set clock_net [[$inst findITerm clk] getNet]
    if {$clock_net eq "NULL"} {
        fail "$name has no clock net"
    }
    set driver ""
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
        set gate [string map {\\ ""} [$driver getName]]
        set enable_pin [get_pins "$gate/ENA"]
        set enable_setup [pin_value $enable_pin slack_max "enable setup slack"]
        set enable_hold [pin_value $enable_pin slack_min "enable hold slack"]
        set gate_arrival [pin_value [get_pins "$gate/CLK"] arrival_max_rise "gate clock arrival"]
        set gate_fields [list [string map {_ASAP7_75t_R "" _ASAP7_75t_L "" _ASAP7_75t_SL ""} [[$driver getMaster] getName]] \
            [format %.1f $enable_setup] [format %.1f $enable_hold] [format %.1f $gate_arrival]]
        if {$enable_setup < 0} {
            lappend misses "$gate enable setup [format %.1f $enable_setup] ps"
        }
        if {$enable_hold < 0} {
            lappend misses "$gate enable hold [format %.1f $enable_hold] ps"
        }
        # the least setup and the least hold, each with its own gate
        if {$worst_enable eq ""} {
            set worst_enable [list $enable_setup $gate $enable_hold $gate]
        }
        if {$enable_setup < [lindex $worst_enable 0]} {
            lset worst_enable 0 $enable_setup
            lset worst_enable 1 $gate
        }
        if {$enable_hold < [lindex $worst_enable 2]} {
            lset worst_enable 2 $enable_hold
            lset worst_enable 3 $gate
        }
    }

    if {$gated && [lindex $gate_fields 0] eq "-"} {
        lappend misses "no clock gate drives $name/clk"
    }
    if {$gated && $clock_slew > $max_clock_slew} {
        lappend misses "$name/clk transition [format %.1f $clock_slew] ps"
    }
    set duty_fields [list - -]
    if {$activity_file ne ""} {
        foreach key [list "$name.ce_in" "$name.clk"] {
            if {![info exists activity($key)]} {
                fail "no activity for $key"
            }
        }
        set duty_fields [list [format %.1f [expr {100.0 * [lindex $activity($name.ce_in) 1]}]] \
            [format %.1f [expr {100.0 * [lindex $activity($name.clk) 0] / [lindex $activity(clk_core) 0]}]]]
    }

    lappend lines [format "%-28s %-10s %7.1f %7.1f %-10s %7.1f %7.1f %6.1f  %-6s %7s %7s %7s  %5s %5s" \
        $name [lindex $sram_setup 1] [lindex $sram_setup 0] $ce_slack [lindex $sram_hold 1] [lindex $sram_hold 0] \
        $clock_arrival $clock_slew {*}$gate_fields {*}$duty_fields]
    if {$worst_setup eq "" || [lindex $sram_setup 0] < [lindex $worst_setup 0]} {
        set worst_setup [list [lindex $sram_setup 0] "$name/[lindex $sram_setup 1]"]
    }
    if {$worst_hold eq "" || [lindex $sram_hold 0] < [lindex $worst_hold 0]} {
        set worst_hold [list [lindex $sram_hold 0] "$name/[lindex $sram_hold 1]"]
    }
}
if {$count == 0} {
    fail "[file tail $def_file] has no SRAM"
}

set out [open $out_file w]
puts $out "design [file tail $def_file], parasitics [file tail $spef_file], [file tail $sdc_file], $corner"
puts $out "Times in ps. setup/hold: worst slack at the SRAM's inputs and its pin; ce_in: setup slack at ce_in;"
puts $out "clk: the clock pin's rising arrival and transition; gate: the clock gate that drives the clock pin,"
puts $out "its enable's setup and hold slack and its clock pin's arrival; ce%: enable duty on the workload;"
puts $out "clk%: the clock pin's toggle rate against clk_core's."
puts $out [format "%-28s %-10s %7s %7s %-10s %7s %7s %6s  %-6s %7s %7s %7s  %5s %5s" \
    sram "setup pin" setup ce_in "hold pin" hold "clk" slew gate ena_su ena_ho gclk ce% clk%]
foreach line $lines {
    puts $out $line
}
puts $out [format "worst setup %.1f ps at %s" {*}$worst_setup]
puts $out [format "worst hold %.1f ps at %s" {*}$worst_hold]
if {$worst_enable ne ""} {
    puts $out [format "worst gate enable setup %.1f ps at %s, worst gate enable hold %.1f ps at %s" {*}$worst_enable]
}
if {$gated} {
    puts $out "gates: [expr {[llength $misses] ? "FAIL, [join $misses {; }]" : "every SRAM gated, enables met at $corner, clock transitions within $max_clock_slew ps"}]"
}
close $out
if {[llength $misses]} {
    fail "[join $misses {; }] (report $out_file)"
}
puts "sram_timing: $corner worst setup into the SRAMs [format %.1f [lindex $worst_setup 0]] ps at [lindex $worst_setup 1], wrote $out_file"
