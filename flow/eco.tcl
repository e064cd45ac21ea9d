# Last repairs of the routed bayamo_rs

# Libraries of both corners
foreach lib [lsort -unique [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)]] {
    read_liberty $lib
}

set results $::env(RESULTS_DIR)
read_db $results/4_route.odb

# Modes and corners
# Shift mode times the three clocks in phase, so it is loaded beside the
# functional mode to have hold between the clocks repaired too. The SDCs
# find the mean clock arrival on the extracted wires, as sign-off does, so
# they are read after them.
set_mode func
define_scene slow -mode func -liberty $::env(LIB_FILES)
define_scene fast -mode func -liberty $::env(FAST_LIB_FILES)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
read_spef $results/4_route.spef
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
source flow/electrical.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Pins of each signal net, with the place and master of their cells, so
# that the nets an edit touches can be found after it
proc net_pins {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                              [$inst getLocation] [$inst getOrient]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

set block [ord::get_db_block]
set pins_before [net_pins]
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repairs
global_route -start_incremental
release_scan_enable {func 0 shift 1}
repair_design
hold_scan_enable {func 0 shift 1}
# Buffer removal once took the port buffers of two ring inputs away, which
# the electrical check fails, so setup repair keeps every buffer.
repair_timing -setup -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5

# Only new and resized cells are legalized, so that the routes of the others
# stay as they are.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of the touched nets are removed, so that they are routed afresh.
set touched 0
dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "eco: $touched nets touched"
global_route -end_incremental

# Detailed route
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $results/5_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

write_db $results/5_eco.odb
write_def $results/5_eco.def

# Parasitics and timing
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_eco.spef
read_spef $results/5_eco.spef
foreach corner {slow fast shift_fast} {
    report_checks -scenes $corner -path_delay max -fields {slew cap fanout} -digits 1
    report_checks -scenes $corner -path_delay min -fields {slew cap fanout} -digits 1
}
report_worst_slack -max
report_worst_slack -min
report_tns
release_scan_enable {func 0 shift 1}
report_check_types -max_slew -max_capacitance -max_fanout -violators
hold_scan_enable {func 0 shift 1}
