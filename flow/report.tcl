# Figures of a routed stage of bayamo_rs, one "name value" line each

# Libraries of both corners
foreach lib [lsort -unique [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)]] {
    read_liberty $lib
}

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "4_route"}]
set results $::env(RESULTS_DIR)
read_db $results/$stage.odb

# Modes and corners
# The SDCs find the mean clock arrival on the extracted wires, as sign-off
# does, so they are read after them.
set_mode func
define_scene slow -mode func -liberty $::env(LIB_FILES)
define_scene fast -mode func -liberty $::env(FAST_LIB_FILES)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
read_spef $results/$stage.spef
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

proc figure {name value} {
    puts [format "figure %-34s %s" $name $value]
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# Timing
foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {check side} {setup max hold min} {
        figure ${check}_wns_${corner}_ps [ps [expr {min(0.0, [sta::worst_slack_scene $scene $side])}]]
        figure ${check}_tns_${corner}_ps [ps [sta::total_negative_slack_scene_cmd $scene $side]]
        figure ${check}_worst_slack_${corner}_ps [ps [sta::worst_slack_scene $scene $side]]
    }
}

# Routing
# Overflow is counted in the global router's congestion report, which is
# written only when some gcell overflows, and DRC markers in the detailed
# router's report.
proc violations {file} {
    if {![file exists $file]} {
        return 0
    }
    set handle [open $file]
    set count [regexp -all -line -- {^\s*violation type} [read $handle]]
    close $handle
    return $count
}
figure global_route_overflow_edges [violations $results/4_route_congestion.rpt]
figure router_drc_markers [violations $results/${stage}_drc.rpt]

# Cells
# Fill, decaps and taps are counted apart from the cells that hold logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set slvt 0
set physical_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set memory_area [expr {$memory_area + $area}]
    } elseif {[$master isFiller]} {
        continue
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set physical_area [expr {$physical_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
figure cells $cells
figure cell_area_um2 [format %.1f $cell_area]
figure utilization_pct [format %.2f [expr {100.0 * ($cell_area + $physical_area + $memory_area) / $core_area}]]
figure slvt_cells_pct [format %.2f [expr {100.0 * $slvt / $cells}]]

# North port registers
# Arrival of each register on a path from or to a north pin, against its
# clock's mean arrival, both midway between early and late as the SDC takes
# them.
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text - clock early late
    return [list $clock [expr {($early + $late) / 2.0}]]
}

proc figure_range {name offsets} {
    figure ${name}_count [llength $offsets]
    figure ${name}_earliest_ps [format %+.1f [tcl::mathfunc::min {*}$offsets]]
    figure ${name}_latest_ps [format %+.1f [tcl::mathfunc::max {*}$offsets]]
}

set die_top [[$block getDieArea] yMax]
set north_inputs {}
set north_outputs {}
foreach bterm [$block getBTerms] {
    if {[[[lindex [$bterm getBPins] 0] getBBox] yMax] < $die_top} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        lappend north_inputs [get_ports [$bterm getName]]
    } else {
        lappend north_outputs [get_ports [$bterm getName]]
    }
}
set port_registers {}
foreach pin [concat [get_fanout -from $north_inputs -endpoints_only] \
                 [get_fanin -to $north_outputs -startpoints_only]] {
    dict set port_registers [get_cells -of_objects $pin] 1
}
set means {}
foreach clock [all_clocks] {
    foreach corner {slow fast} {
        set mean [mean_clock_arrival $clock $corner]
        dict set means [get_name $clock] $corner $mean
        set offsets {}
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            if {[dict exists $port_registers [get_cells -of_objects $pin]]} {
                lappend offsets [expr {[lindex [arrival $pin $corner] 1] - $mean}]
            }
        }
        if {[llength $offsets]} {
            figure_range port_registers_[get_name $clock]_$corner $offsets
        }
    }
}

# Memory clock pins, against the same mean
foreach corner {slow fast} {
    set offsets {}
    foreach pin [get_pins -of_objects [get_cells -filter is_memory] -filter is_clock] {
        lassign [arrival $pin $corner] clock time
        dict lappend offsets $clock [expr {$time - [dict get $means $clock $corner]}]
    }
    dict for {clock times} $offsets {
        figure_range memory_clocks_${clock}_$corner $times
    }
}
