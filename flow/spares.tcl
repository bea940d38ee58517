# Spare cells, sourced by the placement stage before legalization

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# places that no cluster takes
# Macros with their halo, and the columns of the pass-through registers at
# the core's edges, which are fixed. The columns keep a margin, since the
# legalizer may push a cluster's cells a few rows.
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [expr {[um [$box xMin]] - $floorplan_macro_halo}] [expr {[um [$box yMin]] - $floorplan_macro_halo}] \
            [expr {[um [$box xMax]] + $floorplan_macro_halo}] [expr {[um [$box yMax]] + $floorplan_macro_halo}]]
    }
}
set pass_registers {}
foreach bterm [ports_matching $floorplan_pass_in_ports] {
    lappend pass_registers {*}[registers_fed_by [$bterm getNet]]
}
foreach bterm [ports_matching $floorplan_pass_out_ports] {
    set source [source_of [$bterm getNet]]
    if {$source ne "" && ![string match *dbBTerm* $source]} {
        lappend pass_registers [$source getInst]
    }
}
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach side {west east} {
    set box {}
    foreach inst $pass_registers {
        set bbox [$inst getBBox]
        if {($side eq "west") != ([$bbox xMin] < $core_middle)} continue
        set edges [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
        if {$box eq ""} {
            set box $edges
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
        }
    }
    if {$box eq ""} {
        stage_fail "spares: no pass-through registers on the $side side"
    }
    lassign $box x0 y0 x1 y1
    set margin $place_spare_column_margin
    set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    lappend keep_out $box
    puts [format "spares: pass-through column %s %.2f %.2f %.2f %.2f" $side {*}$box]
}

proc kept_out {x y} {
    foreach box $::keep_out {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# standard-cell sites
# Rows already stop a halo short of the macros. One point every 2 um on
# every fourth row and on the outer rows, and both ends of these rows, stand
# for the sites around them.
set rows {}
set samples {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    lappend rows [list $y $x0 $x1 [$row getOrient]]
}
set rows [lsort -real -index 0 [lsort -real -index 1 $rows]]
set row_ys [lsort -real -unique [lmap row $rows {lindex $row 0}]]
set sample_ys [lmap y $row_ys {expr {[lsearch -exact $row_ys $y] % 4 == 0 ? $y : [continue]}}]
lappend sample_ys [lindex $row_ys end]
foreach row $rows {
    lassign $row y x0 x1
    if {[lsearch -exact -real $sample_ys $y] < 0} continue
    for {set x [expr {$x0 + 1.0}]} {$x < $x1 - 1.0} {set x [expr {$x + 2.0}]} {
        if {![kept_out $x $y]} {
            lappend samples [list $x $y]
        }
    }
    foreach x [list $x0 $x1] {
        if {![kept_out $x $y]} {
            lappend samples [list $x $y]
        }
    }
}
if {[llength $samples] == 0} {
    stage_fail "spares: no standard-cell sites"
}

proc nearest_sample {x y} {
    set best ""
    foreach sample $::samples {
        lassign $sample sx sy
        set distance [expr {($sx - $x) ** 2 + ($sy - $y) ** 2}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $sx $sy]
        }
    }
    lrange $best 1 2
}

proc distance_to {points x y} {
    set best Inf
    foreach point $points {
        lassign $point px py
        set best [expr {min($best, ($px - $x) ** 2 + ($py - $y) ** 2)}]
    }
    expr {sqrt($best)}
}

# control clusters
set clusters {}
foreach {module count} $place_spare_control {
    set bins {}
    foreach inst [$block getInsts] {
        if {![string match $module* [$inst getName]] || [[$inst getMaster] isBlock]} continue
        lassign [inst_center $inst] x y
        set x [um $x]
        set y [um $y]
        set key [expr {int($x / $place_spare_control_bin)}],[expr {int($y / $place_spare_control_bin)}]
        dict lappend bins $key [list $x $y]
    }
    set ranked [lsort -integer -decreasing -index 1 [lmap key [lsort [dict keys $bins]] {list $key [llength [dict get $bins $key]]}]]
    set chosen 0
    foreach entry $ranked {
        set points [dict get $bins [lindex $entry 0]]
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        lassign [nearest_sample [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]] x y
        if {[distance_to [lmap cluster $clusters {lrange $cluster 1 2}] $x $y] < $place_spare_control_separation} continue
        lappend clusters [list control:$module $x $y]
        incr chosen
        if {$chosen == $count} break
    }
    if {$chosen < $count} {
        stage_fail "spares: $chosen of $count clusters found beside $module"
    }
}

# grid
# Lines of clusters, staggered by half a step, form triangles whose corners
# lie within the reach of every point inside. The outer lines stand in from
# the core's edge so that the edge keeps within reach too. Clusters are
# planned a margin inside the reach, which the legalizer's moves would
# otherwise eat.
set plan_reach [expr {$place_spare_reach - $place_spare_reach_margin}]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set span [expr {[um [$core yMax]] - $core_y0 - 2 * $place_spare_edge}]
set lines [expr {int(ceil($span / (1.5 * $plan_reach))) + 1}]
set line_step [expr {$span / ($lines - 1)}]
set half_step [expr {sqrt($plan_reach ** 2 - ($line_step - $plan_reach) ** 2)}]
puts [format "spares: %d lines %.1f um apart, clusters %.1f um apart on a line" $lines $line_step [expr {2 * $half_step}]]
for {set line 0} {$line < $lines} {incr line} {
    set y [expr {$core_y0 + $place_spare_edge + $line * $line_step}]
    for {set x [expr {$core_x0 + $half_step / 2 + ($line % 2) * $half_step}]} {$x < $core_x1} {set x [expr {$x + 2 * $half_step}]} {
        lassign [nearest_sample $x $y] sx sy
        if {hypot($sx - $x, $sy - $y) >= $half_step} continue
        if {[distance_to [lmap cluster $clusters {lrange $cluster 1 2}] $sx $sy] <= $half_step} continue
        lappend clusters [list grid $sx $sy]
    }
}

# sites out of reach
set reach2 [expr {$plan_reach ** 2}]
while 1 {
    set points [lmap cluster $clusters {lrange $cluster 1 2}]
    set uncovered [lmap sample $samples {expr {[distance_to $points {*}$sample] > $plan_reach ? $sample : [continue]}}]
    if {[llength $uncovered] == 0} break
    set best ""
    foreach candidate $uncovered {
        lassign $candidate cx cy
        set covered 0
        foreach sample $uncovered {
            lassign $sample sx sy
            if {($sx - $cx) ** 2 + ($sy - $cy) ** 2 <= $reach2} {
                incr covered
            }
        }
        if {$best eq "" || $covered > [lindex $best 0]} {
            set best [list $covered $cx $cy]
        }
    }
    lappend clusters [list grid {*}[lrange $best 1 2]]
}

# cells
# A cluster fills rows outward from its point, about 6 um a row, and the
# legalizer then settles it with its neighbours.
proc cluster_places {x y widths} {
    set places {}
    set pending $widths
    set order [lsort -real -index 1 [lmap row_y $::row_ys {list $row_y [expr {abs($row_y - $y)}]}]]
    foreach entry $order {
        set row_y [lindex $entry 0]
        foreach row $::rows {
            lassign $row ry x0 x1 orient
            if {$ry != $row_y || $x < $x0 - 6.0 || $x > $x1 + 6.0} continue
            set cursor [expr {max($x0, min($x - 3.0, $x1 - 6.0))}]
            set end [expr {min($x1, $cursor + 6.0)}]
            while {[llength $pending] > 0} {
                set width [lindex $pending 0]
                if {$cursor + $width > $end || [kept_out $cursor $row_y] || [kept_out [expr {$cursor + $width}] $row_y]} break
                lappend places [list $cursor $row_y $orient]
                set cursor [expr {$cursor + $width}]
                set pending [lrange $pending 1 end]
            }
            break
        }
        if {[llength $pending] == 0} break
    }
    if {[llength $pending] > 0} {
        stage_fail [format "spares: no room for a cluster at %.1f %.1f" $x $y]
    }
    return $places
}

set clock_nets [dict create dff [[$block findBTerm clk_core] getNet] cfgdff [[$block findBTerm clk_cfg] getNet]]
# Clusters are numbered in bands of the line step from the top, and west to
# east within a band.
set spares {}
set number 0
set top [um [$core yMax]]
set ordered [lsort -integer -index 0 [lsort -real -index 1 [lmap cluster $clusters {
    list [expr {int(($top - [lindex $cluster 2]) / $line_step)}] [lindex $cluster 1] $cluster
}]]]
foreach entry $ordered {
    lassign [lindex $entry 2] kind x y
    incr number
    set name [format %s_c%02d $place_spare_prefix $number]
    set mix [expr {$kind eq "grid" ? $place_spare_grid_mix : $place_spare_control_mix}]
    if {[lsearch -exact $place_spare_cfg_modules [lindex [split $kind :] 1]] >= 0} {
        lappend mix {*}$place_spare_cfg_mix
    }
    set cells {}
    foreach {function cell count} $mix {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            stage_fail "spares: no cell $cell"
        }
        for {set index 1} {$index <= $count} {incr index} {
            lappend cells [list ${name}_${function}_$index $function $master]
        }
    }
    set low [odb::dbNet_create $block ${name}_lo]
    set high [odb::dbNet_create $block ${name}_hi]
    set places [cluster_places $x $y [lmap cell $cells {um [[lindex $cell 2] getWidth]}]]
    # A cluster planned inside a placement region joins it, since the
    # legalizer pushes every other cell out of a region.
    set cluster_region ""
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
                set cluster_region $region
            }
        }
    }
    foreach cell $cells place $places {
        lassign $cell inst_name function master
        lassign $place px py orient
        set inst [odb::dbInst_create $block $master $inst_name]
        $inst setOrient $orient
        $inst setLocation [expr {round($px * $dbu)}] [expr {round(($py - [um [$master getHeight]] / 2) * $dbu)}]
        $inst setPlacementStatus PLACED
        if {$cluster_region ne ""} {
            $cluster_region addInst $inst
        }
        set clock -
        set ties {}
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[is_supply $iterm]} continue
            if {[$iterm isOutputSignal]} {
                if {$function eq "tielo"} {
                    $iterm connect $low
                } elseif {$function eq "tiehi"} {
                    $iterm connect $high
                }
                continue
            }
            if {$pin eq "CLK"} {
                $iterm connect [dict get $clock_nets $function]
                set clock [[dict get $clock_nets $function] getName]
                continue
            }
            set net [expr {$function in $place_spare_tie_high ? $high : $low}]
            $iterm connect $net
            lappend ties $pin=[$net getName]
        }
        if {$clock eq "-"} {
            $inst setDoNotTouch 1
        }
        lappend spares [list $name $kind $inst $clock [expr {[llength $ties] ? [join $ties ,] : "-"}]]
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
}
puts [format "spares: %d cells in %d clusters (%d beside control logic)" [llength $spares] $number \
    [llength [lsearch -all -glob [lmap cluster $clusters {lindex $cluster 0}] control:*]]]

# The report is written once the legalizer has settled the clusters.
proc write_spare_report {} {
    set report [open [stage_report spares.rpt] w]
    puts $report "cluster\tkind\tcell\tmaster\tx_um\ty_um\tclock\tties"
    foreach spare $::spares {
        lassign $spare cluster kind inst clock ties
        lassign [$inst getLocation] x y
        puts $report [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" $cluster $kind [$inst getName] \
            [[$inst getMaster] getName] [um $x] [um $y] $clock $ties]
    }
    close $report
}
