# Routing of bayamo_rs

# Libraries of both corners
foreach lib [lsort -unique [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)]] {
    read_liberty $lib
}

read_db $::env(RESULTS_DIR)/3_cts.odb

# Modes and corners
# Shift mode times the three clocks in phase, so it is loaded beside the
# functional mode to have hold between the clocks repaired too.
set_mode func
define_scene slow -mode func -liberty $::env(LIB_FILES)
define_scene fast -mode func -liberty $::env(FAST_LIB_FILES)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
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

# Layers
# Signals stay on M2 to M7. Clock trunks take M5 to M7, as the tree was
# estimated, and leaves reach their registers from the signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7

# Global route
# The router lists crowded gcell edges in the congestion report, which it
# writes only when there are some. Any overflow stops the stage here, before
# repair and detailed routing.
set congestion $::env(RESULTS_DIR)/4_route_congestion.rpt
file delete $congestion
global_route -verbose -congestion_report_file $congestion
if {[file exists $congestion]} {
    error "global route overflows, see $congestion"
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global routes
global_route -start_incremental
release_scan_enable {func 0 shift 1}
repair_design
hold_scan_enable {func 0 shift 1}
# Buffer removal once took the port buffers of two ring inputs away, which
# the electrical check fails, so setup repair keeps every buffer.
repair_timing -setup -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -fields {slew cap fanout} -digits 1
    report_checks -scenes $corner -path_delay min -fields {slew cap fanout} -digits 1
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(RESULTS_DIR)/4_1_global_route.odb

# Detailed route
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(RESULTS_DIR)/4_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

write_db $::env(RESULTS_DIR)/4_route.odb
write_def $::env(RESULTS_DIR)/4_route.def

# Parasitics
# Extraction drops the router's patches from the database in memory, so it
# comes after the database is written. Every scene shares the kit's one set
# of rules.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/4_route.spef
read_spef $::env(RESULTS_DIR)/4_route.spef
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
