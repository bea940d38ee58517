# Floorplan of channel_tracker

set design_input netlist
source [file join [file dirname [file normalize [info script]]] setup.tcl]
stage_begin 2_floorplan
set block [ord::get_db_block]

# cell area with scan
set cell_area 0.0
set macro_area 0.0
set inverter_area [master_area [[ord::get_db] findMaster $scan_inverter_master]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        lassign $twin twin_name polarity
        set master [[ord::get_db] findMaster $twin_name]
        if {$polarity eq "inverted"} {
            set cell_area [expr {$cell_area + $inverter_area}]
        }
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# outline
# The core keeps the aspect ratio, rounded up to whole macro-grid steps across and row pairs up.
if {[llength $floorplan_core_size] == 2} {
    lassign $floorplan_core_size core_width core_height
} else {
    set core_area [expr {($cell_area + $macro_area) / $floorplan_utilization}]
    set core_width [expr {sqrt($core_area * $floorplan_aspect_ratio)}]
    set core_height [expr {$core_width / $floorplan_aspect_ratio}]
    set core_width [expr {ceil($core_width / $kit_macro_grid) * $kit_macro_grid}]
    set core_height [expr {ceil($core_height / (2 * $kit_row_height)) * 2 * $kit_row_height}]
}
set margin $floorplan_core_margin
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts [format "area: cells with scan %.1f um2, macros %.1f um2, utilization %.3f" $cell_area $macro_area $utilization]

# SRAM row
# Reorder buffers west, state banks east, in back-to-back pairs: R0 keeps the
# pins on the west edge and MY turns them east, so every pin edge faces a channel.
set row [concat [instances_of $floorplan_reorder_master] [instances_of $floorplan_state_master]]
if {[llength $row] % 2} {
    stage_fail "the SRAM row needs pairs, found [llength $row] macros"
}
set pass_count [llength [ports_matching $floorplan_pass_in_ports]]
set weights {}
set macro_width 0.0
for {set index 0} {$index <= [llength $row]} {incr index 2} {
    set weight 0
    foreach inst [lrange $row [expr {$index - 1}] $index] {
        foreach mterm [[$inst getMaster] getMTerms] {
            incr weight [expr {[$mterm getSigType] eq "SIGNAL"}]
        }
    }
    if {$index == 0 || $index == [llength $row]} {
        incr weight $pass_count
    }
    lappend weights $weight
}
foreach inst $row {
    set macro_width [expr {$macro_width + [um [[$inst getMaster] getWidth]]}]
}

# Channels share the free width by the pins that face them, the edge
# channels counting the pass-through registers too. Each keeps one grid step
# more than its least width, which snapping the macros may take.
set channel_least [expr {$floorplan_channel_min + $kit_macro_grid}]
set spare [expr {$core_width - $macro_width - [llength $weights] * $channel_least}]
if {$spare < 0} {
    stage_fail [format "core of %.1f um leaves no %.1f um channels beside %.1f um of SRAMs" $core_width $floorplan_channel_min $macro_width]
}
set weight_sum [tcl::mathop::+ {*}$weights]
set channels [lmap weight $weights {expr {$channel_least + $spare * $weight / double($weight_sum)}}]
set x [expr {$margin + [lindex $channels 0]}]
set y $margin
set macro_top [expr {$margin + $core_height}]
foreach {west east} $row channel [lrange $channels 1 end] {
    set x [expr {floor($x / $kit_macro_grid) * $kit_macro_grid}]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation R0 -exact
    set x [expr {$x + [um [[$west getMaster] getWidth]]}]
    place_macro -macro_name [$east getName] -location [list $x $y] -orientation MY -exact
    set x [expr {$x + [um [[$east getMaster] getWidth]] + $channel}]
    foreach inst [list $west $east] {
        set macro_top [expr {min($macro_top, $margin + [um [[$inst getMaster] getHeight]])}]
    }
}
puts "channels: [lmap channel $channels {format %.2f $channel}] um"
check_macros

# taps
# Rows stop a halo short of each SRAM, which keeps its pin edge free for access.
tapcell -distance $tap_distance -tapcell_master $kit_tap_master -endcap_master $kit_tap_master \
    -halo_width_x $floorplan_macro_halo -halo_width_y $floorplan_macro_halo

source $flow_dir/power_grid.tcl

# pass-through pins
# The bus crosses on M6 over the lowest band of the SRAM row, each bit at the
# same height on both edges, in ascending order.
set layer [[ord::get_db_tech] findLayer $floorplan_pass_layer]
set track_pitch [um [$layer getPitchY]]
set pass_in [ports_matching $floorplan_pass_in_ports]
set pass_out [ports_matching $floorplan_pass_out_ports]
set band_low [expr {$margin + $floorplan_pass_band_margin}]
set band_high [expr {$macro_top - $floorplan_pass_band_margin}]
# The bits take only tracks clear of the grid's straps on the same layer,
# spread evenly, so that each runs straight across the die. A bit that met a
# strap had to leave its track beside the register column, where the jogs
# broke the cut spacing.
set wire_half [expr {[um [$layer getWidth]] / 2}]
set straps {}
foreach supply $design_supply {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $layer} {
                lappend straps [list [um [$wire yMin]] [um [$wire yMax]]]
            }
        }
    }
}
# The pins sit on the block's own tracks, whose origin is not the LEF's
# offset; a pin off them breaks the layer's on-grid rule at every bit.
set free {}
foreach track [[$block findTrackGrid $layer] getGridY] {
    set y [um $track]
    if {$y < $band_low || $y > $band_high} continue
    set clear 1
    foreach strap $straps {
        lassign $strap low high
        if {$y + $wire_half + $floorplan_pass_strap_clearance > $low && $y - $wire_half - $floorplan_pass_strap_clearance < $high} {
            set clear 0
            break
        }
    }
    if {$clear} {
        lappend free $y
    }
}
set count [llength $pass_in]
if {[llength $free] < $count || $count != [llength $pass_out]} {
    stage_fail "the pass-through band of [format %.1f [expr {$band_high - $band_low}]] um has [llength $free] free tracks for $count pins"
}
set pin_length [expr {4 * $track_pitch}]
set pin_size [list $pin_length [um [$layer getWidth]]]
set index 0
foreach input $pass_in output $pass_out {
    set y [lindex $free [expr {int(round($index * ([llength $free] - 1) / double(max(1, $count - 1))))}]]
    place_pin -pin_name [$input getName] -layer $floorplan_pass_layer -location [list [expr {$pin_length / 2}] $y] -pin_size $pin_size
    place_pin -pin_name [$output getName] -layer $floorplan_pass_layer -location [list [expr {$die_width - $pin_length / 2}] $y] -pin_size $pin_size
    incr index
}
set band_top $y
puts [format "pass-through: %d pins a side on %d free tracks, %.3f to %.3f um" $count [llength $free] [lindex $free 0] $band_top]

# other pins
foreach {patterns side share} $floorplan_pin_groups {
    set names [lmap bterm [ports_matching $patterns] {$bterm getName}]
    if {$side in {left right}} {
        set span [list [expr {$band_top + $floorplan_pin_gap}] [expr {$die_height - $margin}]]
    } else {
        set span [lmap fraction $share {expr {$fraction * $die_width}}]
    }
    set_io_pin_constraint -pin_names $names -region $side:[join [lmap value $span {format %.3f $value}] -]
}
place_pins -hor_layers $floorplan_pin_layers_horizontal -ver_layers $floorplan_pin_layers_vertical

# A re-implementation keeps every signal pin of the layout that it replaces,
# whose DEF FLOORPLAN_PINS names: same layer, shape and place.
if {[info exists ::env(FLOORPLAN_PINS)] && $::env(FLOORPLAN_PINS) ne ""} {
    set file [open $::env(FLOORPLAN_PINS)]
    set text [read $file]
    close $file
    if {![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> units] || $units != [$block getDbUnitsPerMicron]} {
        stage_fail "$::env(FLOORPLAN_PINS) is not in the database's units"
    }
    regexp {\nPINS [0-9]+ ;(.*)\nEND PINS} $text -> pins
    set copied 0
    foreach entry [split $pins ";"] {
        if {![regexp {^\s*-\s+(\S+)\s.*\+ USE SIGNAL} $entry -> name]} continue
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} $entry -> layer x1 y1 x2 y2 x y]} {
            stage_fail "pin $name of $::env(FLOORPLAN_PINS) not understood"
        }
        if {[$block findBTerm $name] eq "NULL"} {
            stage_fail "pin $name of $::env(FLOORPLAN_PINS) is no port of the netlist"
        }
        set bterm [$block findBTerm $name]
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $bpin setPlacementStatus [expr {[string match *FIXED* $entry] ? "FIRM" : "PLACED"}]
        incr copied
    }
    set ports [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}}]]
    if {$copied != $ports} {
        stage_fail "$copied pins copied from $::env(FLOORPLAN_PINS) for $ports signal ports"
    }
    puts "pins: $copied copied from $::env(FLOORPLAN_PINS)"
}

# scan flops
set scan_step swap
source $flow_dir/scan.tcl

# pass-through register columns
# Each register of the first stage is fixed next to the west pin of its bit,
# each of the second next to the east pin, so that the bus runs straight
# between the two columns.
set core [$block getCoreArea]
foreach {ports edge direction} [list $pass_in [$core xMin] 1 $pass_out [$core xMax] -1] {
    set registers {}
    set heights {}
    foreach bterm $ports {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {$direction > 0} {
            set found [registers_fed_by [$bterm getNet]]
        } else {
            set driver [source_of [$bterm getNet]]
            set found {}
            if {$driver ne "" && ![string match *dbBTerm* $driver] && [is_register [[$driver getInst] getMaster]]} {
                set found [list [$driver getInst]]
            }
        }
        if {[llength $found] == 0} {
            stage_fail "[$bterm getName] has no pass-through register"
        }
        foreach inst $found {
            lappend registers $inst
            lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    place_column $registers $heights $edge $direction
    puts "pass-through: [llength $registers] registers fixed at the [expr {$direction > 0 ? "west" : "east"}] edge"
}

# SRAM read registers
# The read register of each SRAM output is fixed in the channel that the pin
# edge faces, at the height of its pin. The placer would pull half of them
# over the partner macro towards their readers, and their read data would
# then cross the row on M6 beside the pass-through bus.
foreach inst $row {
    set box [$inst getBBox]
    set west [expr {[$inst getOrient] eq "R0"}]
    set registers {}
    set heights {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach register [registers_fed_by [$iterm getNet] 1] {
            if {[$register getPlacementStatus] ne "NONE"} continue
            set pin [$iterm getBBox]
            lappend registers $register
            lappend heights [expr {([$pin yMin] + [$pin yMax]) / 2}]
        }
    }
    place_column $registers $heights [expr {$west ? [$box xMin] : [$box xMax]}] [expr {$west ? -1 : 1}]
    puts "[$inst getName]: [llength $registers] read registers fixed in the [expr {$west ? "west" : "east"}] channel"
}

# placement regions
# floorplan_regions lists a name, a box in um and instance patterns for each
# region. Global placement keeps the instances inside the box, and other
# cells may still enter it.
if {[info exists floorplan_regions]} {
    set dbu [$block getDbUnitsPerMicron]
    foreach {name box patterns} $floorplan_regions {
        set region [odb::dbRegion_create $block $name]
        lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
        odb::dbBox_create $region $x1 $y1 $x2 $y2
        set count 0
        foreach inst [$block getInsts] {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    $region addInst $inst
                    incr count
                    break
                }
            }
        }
        if {$count == 0} {
            stage_fail "region $name holds no instance"
        }
        puts "region $name: $count instances in $box"
    }
}

global_connect
check_macros
check_supplies -floorplanning
check_constraints
stage_end
