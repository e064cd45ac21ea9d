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
# AO22, with a tie cell for their inputs. The copies that bring the spares to
# SPARE_AREA_PCT of the cell area are dealt out over the groups, so that some
# groups hold one more than others.
set base_cells {SDFHx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R AO22x1_ASAP7_75t_R}
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set copy_area 0.0
foreach name $base_cells {
    set copy_area [expr {$copy_area + [master_area $name]}]
}
set tie_area [master_area TIELOx1_ASAP7_75t_R]
set all_copies [expr {max([llength $groups], round(($cell_area * $::env(SPARE_AREA_PCT) / 100.0
                                                      - [llength $groups] * $tie_area) / $copy_area))}]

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

# Rows, by their height in DBU: orientation, extents, and the spans that
# taps, memories with their halo and spares already placed take
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set row_orient {}
set row_extents {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_orient [$box yMin] [$row getOrient]
    dict lappend row_extents [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_y0 [tcl::mathfunc::min {*}[dict keys $row_orient]]
set row_x0 [tcl::mathfunc::min {*}[lmap extents [dict values $row_extents] {lindex $extents 0 0}]]
set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set halo [expr {round($keep_out * $dbu)}]
        dict for {row_y orient} $row_orient {
            if {$row_y + $row_height > [$box yMin] - $halo && $row_y < [$box yMax] + $halo} {
                dict lappend taken $row_y [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
            }
        }
    } elseif {[$inst isFixed]} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc span_free {row_y x0 x1} {
    if {![dict exists $::row_extents $row_y]} {
        return 0
    }
    set inside 0
    foreach extent [dict get $::row_extents $row_y] {
        lassign $extent start end
        if {$x0 >= $start && $x1 <= $end && ($x0 - $start) % $::site_width == 0} {
            set inside 1
        }
    }
    if {!$inside || ![dict exists $::taken $row_y]} {
        return $inside
    }
    foreach span [dict get $::taken $row_y] {
        lassign $span span_x0 span_x1
        if {$x0 < $span_x1 && $x1 > $span_x0} {
            return 0
        }
    }
    return 1
}

# Offsets in rows and sites, nearest first, for the search of a free span
set offsets {}
for {set dy -12} {$dy <= 12} {incr dy} {
    for {set dx -100} {$dx <= 100} {incr dx} {
        lappend offsets [list [expr {abs($dx) * 0.054 + abs($dy) * 0.27}] $dy $dx]
    }
}
set offsets [lsort -real -index 0 $offsets]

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
    set copies [expr {($index + 1) * $all_copies / [llength $groups] - $index * $all_copies / [llength $groups]}]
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

    # One row for each copy, the tie at the end, centred on the site. Each
    # cell takes the nearest free span of its width to its place in that
    # pattern, in the row's orientation, so that a group beside a memory
    # folds into the narrow rows there. Spares stay fixed: legalization
    # moves the logic around a group, never the group itself.
    set rows {}
    foreach inst [lrange $members 1 end] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend rows {}
        }
        lset rows end [concat [lindex $rows end] [list $inst]]
    }
    lset rows end [concat [lindex $rows end] [list $tie]]
    set row_index [expr {-([llength $rows] / 2)}]
    foreach row_members $rows {
        set length 0
        foreach inst $row_members {
            incr length [[$inst getMaster] getWidth]
        }
        set want_y [expr {$row_y0 + (round(($y * $dbu - $row_y0) / $row_height) + $row_index) * $row_height}]
        set want_x [expr {round($x * $dbu) - $length / 2}]
        set want_x [expr {$want_x - ($want_x - $row_x0) % $site_width}]
        foreach inst $row_members {
            set master [$inst getMaster]
            set width [$master getWidth]
            set found 0
            foreach offset $offsets {
                lassign $offset distance dy dx
                set row_y [expr {$want_y + $dy * $row_height}]
                set row_x [expr {$want_x + $dx * $site_width}]
                if {[span_free $row_y $row_x [expr {$row_x + $width}]]} {
                    set found 1
                    break
                }
            }
            if {!$found} {
                error "no free site for spare [$inst getName]"
            }
            dict lappend taken $row_y [list $row_x [expr {$row_x + $width}]]
            $inst setOrient [dict get $row_orient $row_y]
            $inst setLocation $row_x $row_y
            $inst setPlacementStatus FIRM
            if {![string match SDF* [$master getName]]} {
                $inst setDoNotTouch 1
            }
            incr want_x $width
            set spare_area [expr {$spare_area + [microns $width] * [microns [$master getHeight]]}]
        }
        incr row_index
    }
    incr index
}
global_connect
puts [format "spares: %d groups, %d copies, %.0f um2, %.2f%% of the cell area" \
          [llength $groups] $all_copies $spare_area [expr {100.0 * $spare_area / $cell_area}]]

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
