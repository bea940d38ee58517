# Probe of a clock root: a routed layout with its clock's root changed, as DEF
#
# Reads a routed database (DB), optionally writes its extracted parasitics
# (SPEF_OUT), applies the changes of VARIANT to the root of CLOCK (default
# clk_core) and writes the result as DEF (DEF_OUT). VARIANT is a
# comma-separated list of swap:CELL (the root buffer becomes CELL) and
# insert:CELL (a buffer of CELL between the clock's port and its root), or
# none. scripts/clock_report.tcl then gives the mean arrival at the
# registers of each DEF on the unchanged layout's parasitics, so that the
# shift of a variant is read against the unchanged layout in the same way.
# Run by the layout tool (tools/README.rst), one session for each variant.

proc fail {message} {
    puts "clock_root_probe: FAIL: $message"
    exit 1
}
foreach name {DB DEF_OUT VARIANT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name not given"
    }
}
if {![file readable $::env(DB)]} {
    fail "cannot read $::env(DB)"
}
set clock_name [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "clk_core"}]
set kit $::env(FLOW_HOME)/platforms/asap7

read_db $::env(DB)
foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_${family}_RVT_TT_nldm_2*.lib*] {
        read_liberty $lib
    }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty $kit/lib/NLDM/$macro.lib
}
set block [ord::get_db_block]
if {[info exists ::env(SPEF_OUT)] && $::env(SPEF_OUT) ne ""} {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $::env(SPEF_OUT)
}

set bterm [$block findBTerm $clock_name]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no port $clock_name"
}
set loads [[$bterm getNet] getITerms]
if {[llength $loads] != 1} {
    fail "port $clock_name drives [llength $loads] pins, not one root"
}
set root_iterm [lindex $loads 0]
set root [$root_iterm getInst]
set out ""
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
        set out [$iterm getNet]
    }
}
if {$out eq "" || $out eq "NULL"} {
    fail "root [$root getName] drives no net"
}
puts "clock_root_probe: root [$root getName] [[$root getMaster] getName] drives [expr {[llength [$out getITerms]] - 1}] pins"

set dbu [$block getDbUnitsPerMicron]
foreach change [split $::env(VARIANT) ,] {
    lassign [split $change :] kind cell
    switch -- $kind {
        none {}
        swap {
            set master [[ord::get_db] findMaster $cell]
            if {$master eq "NULL"} {
                fail "no cell $cell"
            }
            $root swapMaster $master
        }
        insert {
            lassign [$root getLocation] x y
            insert_buffer -buffer_cell [get_lib_cells $cell] \
                -load_pins [get_pins [$root getName]/[[$root_iterm getMTerm] getName]] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name probe_root_delay -net_name probe_root_delay
        }
        default {
            fail "unknown change $change"
        }
    }
    puts "clock_root_probe: $change"
}
write_def $::env(DEF_OUT)
