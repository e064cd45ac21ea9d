# Spare groups for metal-only changes
# Groups stand on a grid of at most 21 um, and along both long edges of every
# memory at most 24 um apart, so that one lies within 15 um of any point of
# the core, memories included. The kit has no mux cell, so an AO22 stands in.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set keep_out 0.54

set memory_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend memory_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}

proc inside_memory {x y margin} {
    foreach box $::memory_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
            return 1
        }
    }
    return 0
}

# Sites
# Memory edge groups sit 1.2 um out from the keep-out. A grid site that falls
# on a memory is left to the edge groups, and sites closer than 3 um to one
# already taken are merged, as in a pin channel shared by two memories.
set sites {}
foreach box $memory_boxes {
    lassign $box x0 y0 x1 y1
    set count [expr {int(ceil(($y1 - $y0) / 24.0))}]
    for {set k 0} {$k < $count} {incr k} {
        set y [expr {$y0 + ($k + 0.5) * ($y1 - $y0) / $count}]
        foreach x [list [expr {$x0 - $keep_out - 1.2}] [expr {$x1 + $keep_out + 1.2}]] {
            if {$x > $core_x0 && $x < $core_x1} {
                lappend sites [list $x $y]
            }
        }
    }
}
set columns [expr {int(ceil(($core_x1 - $core_x0) / 21.0))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / 21.0))}]
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set x [expr {$core_x0 + ($i + 0.5) * ($core_x1 - $core_x0) / $columns}]
        set y [expr {$core_y0 + ($j + 0.5) * ($core_y1 - $core_y0) / $rows}]
        if {![inside_memory $x $y $keep_out]} {
            lappend sites [list $x $y]
        }
    }
}
set groups {}
foreach site $sites {
    lassign $site x y
    set near 0
    foreach group $groups {
        if {hypot($x - [lindex $group 0], $y - [lindex $group 1]) < 3.0} {
            set near 1
            break
        }
    }
    if {!$near} {
        lappend groups $site
    }
}

# Contents
# A group holds copies of one scan flop, NAND2, NOR2, two inverters and the
# AO22, as many as bring the spares to SPARE_AREA_PCT of the cell area, with
# a tie cell for their inputs.
set base_cells {SDFHx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R AO22x1_ASAP7_75t_R}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set base_area 0.0
foreach name [concat $base_cells TIELOx1_ASAP7_75t_R] {
    set master [$db findMaster $name]
    set base_area [expr {$base_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set copies [expr {max(1, round($cell_area * $::env(SPARE_AREA_PCT) / 100.0 / [llength $groups] / $base_area))}]

# Flops take the clock of the nearest placed scan flop.
set clocks [register_clocks SDF*]
set flop_places {}
dict for {inst clock} $clocks {
    lassign [$inst getLocation] x y
    lappend flop_places [list [microns $x] [microns $y] $clock]
}

proc nearest_clock {x y} {
    set best ""
    set distance 1e9
    foreach place $::flop_places {
        lassign $place fx fy clock
        set d [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $clock
        }
    }
    return $best
}

set scan_enable [[$block findBTerm scan_en] getNet]
set spare_area 0.0
set index 0
foreach group $groups {
    lassign $group x y
    set prefix spare_$index
    set low [odb::dbNet_create $block ${prefix}_low]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tie]
    [$tie findITerm L] connect $low
    set members [list $tie]
    set clock_net [clock_root [nearest_clock $x $y]]
    for {set copy 0} {$copy < $copies} {incr copy} {
        set position 0
        foreach name $base_cells {
            set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_${copy}_$position]
            incr position
            lappend members $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            if {[string match SDF* $name]} {
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm SI] disconnect
            }
        }
    }
    $low setDoNotTouch 1

    # One row for each copy, the tie at the end
    set dbu [$block getDbUnitsPerMicron]
    set row 0
    set left [expr {$x - [llength $base_cells] * 0.27}]
    set cursor $left
    foreach inst [concat [lrange $members 1 end] $tie] {
        set master [$inst getMaster]
        if {$inst ne $tie && [string match SDF* [$master getName]] && $cursor > $left} {
            incr row
            set cursor $left
        }
        $inst setLocation [expr {round(round($cursor / 0.054) * 0.054 * $dbu)}] \
            [expr {round(round($y / 0.27 + $row) * 0.27 * $dbu)}]
        $inst setPlacementStatus PLACED
        if {![string match SDF* [$master getName]]} {
            $inst setDoNotTouch 1
        }
        set cursor [expr {$cursor + [microns [$master getWidth]]}]
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    incr index
}
global_connect
puts [format "spares: %d groups of %d copies, %.0f um2, %.2f%% of the cell area" \
          [llength $groups] $copies $spare_area [expr {100.0 * $spare_area / $cell_area}]]

# Coverage
# Farthest point of the core, on a 1 um raster, from the nearest group
set farthest 0.0
for {set x $core_x0} {$x <= $core_x1} {set x [expr {$x + 1.0}]} {
    for {set y $core_y0} {$y <= $core_y1} {set y [expr {$y + 1.0}]} {
        set nearest 1e9
        foreach group $groups {
            set nearest [expr {min($nearest, hypot($x - [lindex $group 0], $y - [lindex $group 1]))}]
        }
        set farthest [expr {max($farthest, $nearest)}]
    }
}
puts [format "spares: every point within %.1f um of a group" $farthest]
