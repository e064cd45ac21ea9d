# Fill and final views of bayamo_rs
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# The final views come from the routed database, or from the ECO's
set routed [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "4_route"}]
read_db $::env(RESULTS_DIR)/$routed.odb

# Fill
# Each gap takes fill of its neighbours' threshold flavour.
set fill_cells {}
foreach flavour {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Views
# The netlist leaves out cells without logic: fill, decaps and taps.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells [concat $fill_cells $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/final.v
