# Common start of every layout stage

set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# A stage opens the database of the stage before it, or else the netlist
proc load_design {previous} {
    if {$previous eq ""} {
        read_lef $::env(TECH_LEF)
        foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
            read_lef $lef
        }
        read_verilog $::env(SYNTH_NETLIST)
        link_design $::env(DESIGN_NAME)
    } else {
        read_db $::env(RESULTS_DIR)/$previous.odb
    }
    read_sdc $::env(SDC_FILE)
    source $::env(SET_RC_TCL)
    set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {name} {
    write_db $::env(RESULTS_DIR)/$name.odb
    write_def $::env(RESULTS_DIR)/$name.def
}

# Clock of every flop whose master matches the pattern, as a dict from
# instance to clock name
proc register_clocks {{pattern *}} {
    set clocks {}
    foreach clock [all_clocks] {
        foreach cell [all_registers -clock $clock -cells -edge_triggered] {
            set inst [sta::sta_to_db_inst $cell]
            set master [$inst getMaster]
            if {![$master isBlock] && [string match $pattern [$master getName]]} {
                dict set clocks $inst [get_name $clock]
            }
        }
    }
    return $clocks
}

# Root net of a clock, at its port
proc clock_root {clock} {
    set port [get_full_name [get_property [get_clocks $clock] sources]]
    return [[[ord::get_db_block] findBTerm $port] getNet]
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
