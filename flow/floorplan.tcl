# Outline, rows, tracks, memories and taps of bayamo_rs
source flow/load.tcl
load_design ""

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc area_of {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Areas
# Flops are counted as the scan flops that replace them after this stage.
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set memory_area [expr {$memory_area + [area_of $master]}]
        continue
    }
    set name [$master getName]
    if {[regsub {^DFFHQN(x\d+)_} $name {SDFH\1_} twin]} {
        set master [[ord::get_db] findMaster $twin]
    }
    set cell_area [expr {$cell_area + [area_of $master]}]
}
set layout_area [expr {$cell_area * $::env(LAYOUT_GROWTH_PCT) / 100.0}]
set spare_area [expr {$cell_area * $::env(SPARE_AREA_PCT) / 100.0}]
set planned_area [expr {$cell_area + $spare_area + $layout_area + $memory_area}]
puts [format "areas: cells %.0f, spares %.0f, layout additions %.0f, memories %.0f um2" \
          $cell_area $spare_area $layout_area $memory_area]

# Memories, found by master and told apart by their wrappers' names
proc memories {master_name {pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set tags [memories fakeram_256x128]
set to_cluster [memories fakeregfile_64x64 *dat_to_clu_ram*]
set to_ring [memories fakeregfile_64x64 *dat_to_ring_ram*]
set snoop_fifo [memories fakeregfile_32x46 *snp_ram*]
set request_fifo [memories fakeregfile_32x46 *req_ram*]
foreach {group count} {tags 4 to_cluster 4 to_ring 4 snoop_fifo 1 request_fifo 1} {
    if {[llength [set $group]] != $count} {
        error "found [llength [set $group]] memories for $group, expected $count"
    }
}

# Memory rows
# Each row is a list of gap, instance and orientation, west to east. A gap in
# front of an R0 memory is its pin channel. The fakerams have every pin on the
# left edge, so MY faces them east. A pin channel keeps 4.32 um of rows
# between 0.54 um keep-outs, a back-to-back gap 2.16 um of rows for spares and
# taps. The tag channels hold the read flops and the 8-way compare.
set keep_out 0.54
set pin_channel 5.40
set back_gap 3.24
set tag_channel 10.80
lassign $tags bank0_low bank0_high bank1_low bank1_high
set tag_row [list \
    $back_gap    $bank0_low  MY \
    $tag_channel $bank0_high R0 \
    $back_gap    $bank1_low  MY \
    $tag_channel $bank1_high R0]
set fifo_row [list $pin_channel [lindex $snoop_fifo 0] R0]
foreach group [list $to_cluster $to_ring] {
    foreach {west east} $group {
        lappend fifo_row $back_gap $west MY $pin_channel $east R0
    }
}
lappend fifo_row $back_gap [lindex $request_fifo 0] MY

proc row_width {row} {
    set width 0.0
    foreach {gap inst orient} $row {
        set width [expr {$width + $gap + [[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    }
    return $width
}

# The margin is a multiple of the row height, the site and the M4 pitch, so
# memories placed on that 2.16 um step stay on the rows and M4 tracks.
set margin 2.16

# Core
# Sized for the planned area at the aspect ratio, with the taps' share of
# the core on top, and no smaller than the two memory rows need: the tags and
# FIFO row side by side with 30 um east of them for egress, and a 35 um band
# over the tags for the ring inputs and stage D. The height is a whole pitch
# of the M5 and M6 straps (5.4 um, 100 sites or 20 rows), and the width a
# whole step of 2.16 um like the margin, so the utilization lands within
# 0.2 point of the aim. The width is then held so that the die stays inside
# the outline band of the sign-off limits. A netlist that needs a die outside
# the band at the aim is placed denser or sparser instead, and the floorplan
# check then fails on its utilization.
set tag_height 84.0
set north_band 10.80
set strap_pitch 5.4
set aspect [expr {$::env(CORE_ASPECT_RATIO)}]
set core_area [expr {$planned_area / (($::env(CORE_UTILIZATION) - $::env(TAP_SHARE_PCT)) / 100.0)}]
set least_width [expr {[row_width $tag_row] + [row_width $fifo_row] + 30.0}]
set least_height [expr {$tag_height + 35.0}]
set core_height [expr {max(round(sqrt($core_area * $aspect) / $strap_pitch),
                           ceil($least_height / $strap_pitch)) * $strap_pitch}]
set width_step 2.16
set die_height [expr {$core_height + 2 * $margin}]
set narrowest [expr {ceil(($::env(DIE_AREA_MIN_UM2) / $die_height - 2 * $margin) / $width_step) * $width_step}]
set widest [expr {floor(($::env(DIE_AREA_MAX_UM2) / $die_height - 2 * $margin) / $width_step) * $width_step}]
set core_width [expr {max(round($core_area / $core_height / $width_step) * $width_step,
                          ceil($least_width / $width_step) * $width_step)}]
if {$core_width > $widest} {
    puts [format "core width held at %.2f um by the outline band's %d um2 of die" $widest $::env(DIE_AREA_MAX_UM2)]
    set core_width $widest
} elseif {$core_width < $narrowest} {
    puts [format "core width raised to %.2f um by the outline band's %d um2 of die" $narrowest $::env(DIE_AREA_MIN_UM2)]
    set core_width $narrowest
}
if {$core_width < $least_width} {
    error [format "the memory rows need %.2f um of core, more than the outline band allows" $least_width]
}
if {$core_width * $core_height > 1.01 * $core_area} {
    puts "core set by the memory rows, not by the area"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "core %.2f x %.2f um, utilization %.1f%% with the taps" $core_width $core_height \
          [expr {100.0 * $planned_area / $core_width / $core_height + $::env(TAP_SHARE_PCT)}]]

# Memory placement
# A row is placed from x west to east, with each memory's bottom at y or,
# with align top, each memory's top at y or just under it.
proc place_row {row x y align} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach {gap inst orient} $row {
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        set x [expr {round(($x + $gap) / 0.054) * 0.054}]
        set bottom [expr {$align eq "top" ? floor(($y - $height) / 2.16) * 2.16 : $y}]
        place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        puts [format "%-36s %-18s %-2s x %7.2f y %7.2f" [$inst getName] [[$inst getMaster] getName] $orient $x $bottom]
        set x [expr {$x + $width}]
    }
    return $x
}

# Tags stand on the south edge of the core. The FIFO row hangs from the north
# band, its 32x46 ends level with the tops of the 64x64s.
set tag_east [place_row $tag_row $margin $margin bottom]
set fifo_east [place_row $fifo_row $tag_east [expr {$margin + $core_height - $north_band}] top]

# Memories stay inside the core and clear of each other
set core [$block getCoreArea]
set placed [concat $tags $to_cluster $to_ring $snoop_fifo $request_fifo]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] leaves the core"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

# Keep-outs and taps
# Rows stop 0.54 um short of every memory. ACTIVE.LUP.1 allows 30 um from a
# device to its well tap, and 25 um between the taps of a row keeps every
# cell within 12.5 um of one.
foreach inst $placed {
    set halo [expr {round($keep_out * $dbu)}]
    $inst setHalo $halo $halo $halo $halo
}
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $keep_out -halo_width_y $keep_out

save_stage 1_1_floorplan
