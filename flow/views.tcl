# Hand-off views of one revision of bayamo_rs: a timing model at one corner,
# or the constraints of one mode, in a session of its own

set_thread_count $::env(NUM_CORES)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set libraries [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(LIB_FILES)}]
foreach lib $libraries {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# A timing model's SDC has no set_driving_cell, since the model would count
# the clock port's driver into every arc. A mode's constraints are written as
# this session resolves them, so that the port budgets name the register
# clock pins they are measured from.
if {[info exists ::env(VIEW_MODE)]} {
    write_sdc -map_hpins $out/bayamo_rs_$::env(VIEW_MODE).sdc
    if {$::env(VIEW_MODE) eq "func"} {
        write_abstract_lef $out/bayamo_rs.lef
    }
} else {
    write_timing_model -library_name bayamo_rs_$corner $out/bayamo_rs_$corner.lib
}
