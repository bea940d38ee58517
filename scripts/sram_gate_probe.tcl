# Probe of a measure that was not taken: gate each SRAM's clock with its own enable
#
# The SRAMs' Liberty charges every rising and falling clock edge, enabled or
# not. This script puts a clock gate in front of each SRAM's clock pin of a
# routed database, with the gate's enable on the SRAM's own ce_in net and its
# test enable on scan_en, and writes the netlist as a DEF (the new gates are
# placed on the SRAM's corner and not routed: the DEF serves the logic checks
# only). A copy of a sign-off configuration whose def names this file then
# shows whether the equivalence checks accept the gated SRAM clocks.
#
# usage: DB=FILE OUT=FILE [GATE=CELL] openroad -no_splash -exit scripts/sram_gate_probe.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "sram_gate_probe: FAIL: $message"
    exit 1
}

set db_file [setting DB ""]
set out_file [setting OUT ""]
set gate_cell [setting GATE ICGx2_ASAP7_75t_R]
if {$db_file eq "" || $out_file eq ""} {
    fail "DB and OUT must be set"
}
if {![file readable $db_file]} {
    fail "cannot read $db_file"
}

read_db $db_file
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $gate_cell]
if {$gate_master eq "NULL"} {
    fail "no cell $gate_cell"
}
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    fail "no net scan_en"
}

set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set enable_pin [$inst findITerm ce_in]
    if {$clock_pin eq "NULL" || $enable_pin eq "NULL"} {
        fail "[$inst getName] has no clk or ce_in pin"
    }
    set clock_net [$clock_pin getNet]
    set enable_net [$enable_pin getNet]
    if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
        fail "[$inst getName] has an unconnected clk or ce_in pin"
    }
    set gate [odb::dbInst_create $block $gate_master sram_clock_gate_$index]
    set gated_net [odb::dbNet_create $block clknet_sram_gated_$index]
    $gated_net setSigType CLOCK
    $clock_pin disconnect
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm ENA] connect $enable_net
    [$gate findITerm SE] connect $scan_en
    [$gate findITerm GCLK] connect $gated_net
    $clock_pin connect $gated_net
    set box [$inst getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
    puts "sram_gate_probe: [$inst getName] clock [$clock_net getName] gated by [$enable_net getName]"
    incr index
}
if {$index == 0} {
    fail "no SRAM found"
}
write_def $out_file
puts "sram_gate_probe: $index SRAM clocks gated, wrote $out_file"
