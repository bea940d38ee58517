# Setup slack of the paths into the SRAMs at SS, for the SRAM clock offset
#
# The SRAMs are clocked ahead of their registers so that their inputs need
# fewer hold buffers; each picosecond of offset comes out of the setup slack
# of the address, data and enable paths into them. This reports, for each
# SRAM, the worst setup slack at its inputs and the pin that has it, and the
# worst of all, on a routed layout with its SS parasitics.
#
# usage: DEF=FILE SPEF=FILE OUT=FILE [SDC=FILE]
#        openroad -no_init -no_splash -exit scripts/sram_setup.tcl

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "sram_setup: FAIL: $message"
    exit 1
}

set def_file [setting DEF ""]
set spef_file [setting SPEF ""]
set sdc_file [setting SDC $root/constraints/func.sdc]
set out_file [setting OUT ""]
if {$def_file eq "" || $spef_file eq "" || $out_file eq ""} {
    fail "DEF, SPEF and OUT must be set"
}
foreach file [list $def_file $spef_file $sdc_file] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

suppress_message STA 1212
suppress_message STA 1010

# kit, SS corner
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

set block [ord::get_db_block]
set lines {}
set worst ""
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr count
    set name [string map {\\ ""} [$inst getName]]
    set sram_worst ""
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        if {[$iterm getNet] eq "NULL"} continue
        set pin_name [$mterm getName]
        if {$pin_name eq "clk"} continue
        set pin [get_pins "$name/$pin_name"]
        set slack [get_property $pin slack_max]
        if {$slack eq "" || ![string is double -strict $slack]} {
            fail "no setup slack at $name/$pin_name"
        }
        if {$sram_worst eq "" || $slack < [lindex $sram_worst 0]} {
            set sram_worst [list $slack $pin_name]
        }
    }
    if {$sram_worst eq ""} {
        fail "$name has no connected input"
    }
    lappend lines [format "%-32s %-12s %9.1f" $name [lindex $sram_worst 1] [lindex $sram_worst 0]]
    if {$worst eq "" || [lindex $sram_worst 0] < [lindex $worst 0]} {
        set worst [list [lindex $sram_worst 0] "$name/[lindex $sram_worst 1]"]
    }
}
if {$count == 0} {
    fail "[file tail $def_file] has no SRAM"
}

set out [open $out_file w]
puts $out "design [file tail $def_file], parasitics [file tail $spef_file], [file tail $sdc_file], SS"
puts $out "Worst setup slack at each SRAM's inputs, in ps."
puts $out [format "%-32s %-12s %9s" sram pin slack]
foreach line $lines {
    puts $out $line
}
puts $out [format "worst %.1f ps at %s" [lindex $worst 0] [lindex $worst 1]]
close $out
puts "sram_setup: worst setup slack into the SRAMs [format %.1f [lindex $worst 0]] ps at [lindex $worst 1], wrote $out_file"
