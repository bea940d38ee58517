# Power of a routed layout at TT on a given activity, for comparing two
# stages of one layout on the same activity
#
# The Vt recovery stage swaps cells for slower flavours and adds a few hold
# buffers, so its database before and after share all but a handful of
# nets, and one set of parasitics and one activity file serve both (a net
# that only one of them has gets no parasitics in the other). This reads a
# DEF with the TT libraries of every flavour, the parasitics, the output
# loads of the functional constraints and an activity file of
# set_power_pin_activity form (sign-off's workload activity,
# activity/activity.tcl of its power check), and reports the total power
# and its split into internal, switching and leakage, and the power of the
# SRAM macros, in mW, without the per-macro power that the limits add. Every
# connected pin but the SRAMs' read data must take its activity from the file.
#
# usage: DEF=FILE SPEF=FILE ACTIVITY=FILE [SDC=FILE]
#        openroad -no_init -no_splash -exit scripts/power_tt.tcl

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "power_tt: FAIL: $message"
    exit 1
}

set def_file [setting DEF ""]
set spef_file [setting SPEF ""]
set activity_file [setting ACTIVITY ""]
set sdc_file [setting SDC $root/constraints/func.sdc]
if {$def_file eq "" || $spef_file eq "" || $activity_file eq ""} {
    fail "DEF, SPEF and ACTIVITY must be set"
}
foreach file [list $def_file $spef_file $activity_file $sdc_file] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

suppress_message STA 1212
suppress_message STA 1010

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
        set found [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_${release}.lib*]
        if {[llength $found] != 1} {
            fail "no single $family $vt library at TT"
        }
        read_liberty [lindex $found 0]
    }
}
foreach macro $macros {
    read_liberty $kit/lib/NLDM/$macro.lib
}

read_def $def_file
read_spef $spef_file
# Only the constraints' output loads are read: with clocks defined, the
# clock nets would take the clock's activity in place of the file's, which
# gated clock nets do not have.
set file [open $sdc_file]
set loads 0
foreach line [split [read $file] \n] {
    if {[string match "set_load *" $line]} {
        eval $line
        incr loads
    }
}
close $file
if {$loads == 0} {
    fail "[file tail $sdc_file] sets no output load"
}
namespace eval ::so {}
source $activity_file

# Every pin with a net must have its activity from the file, but for the
# SRAMs' read data: this session takes no activity at a macro's output pins
# or at the loads that they drive, so the read data nets' switching and the
# read registers' input power are left out of every figure alike. They are
# counted apart.
set unannotated 0
set sram_pins 0
foreach inst [get_cells *] {
    set is_macro [expr {[lsearch -exact $macros [get_property $inst ref_name]] >= 0}]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[lindex [get_property $pin activity] 2] eq "user"} continue
        if {$is_macro && [get_property $pin direction] eq "output"} {
            incr sram_pins
            continue
        }
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$driver ne "" && [lsearch -exact $macros [get_property [get_cells -of_objects $driver] ref_name]] >= 0} {
            incr sram_pins
            continue
        }
        if {[incr unannotated] <= 5} {
            puts "power_tt: no activity at [get_full_name $pin] ([get_property $inst ref_name])"
        }
    }
}

set total {0 0 0 0}
set sram 0.0
foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set total [lmap sum $total value [list {*}[lrange $power 0 2] [lindex $power 3]] {expr {$sum + $value}}]
    if {[lsearch -exact $macros [get_property $inst ref_name]] >= 0} {
        set sram [expr {$sram + [lindex $power 3]}]
    }
}
lassign $total internal switching leakage all
puts [format "power_tt: %s total %.3f mW (internal %.3f, switching %.3f, leakage %.3f), SRAM macros %.3f mW; %d pins without activity, %d SRAM read data pins left out" \
    [file tail $def_file] [expr {1e3 * $all}] [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] \
    [expr {1e3 * $sram}] $unannotated $sram_pins]
if {$unannotated > 0} {
    fail "$unannotated pins have no activity from [file tail $activity_file]"
}
