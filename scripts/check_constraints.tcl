# Every object that the mode constraints name must exist in the placed design

set database $::env(RESULTS_DIR)/2_place.odb
set constraints [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
foreach file [concat $database [dict values $constraints]] {
    if {![file readable $file]} {
        puts "FAIL  constraints: cannot read $file"
        exit 1
    }
}

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $database

# The timer's warnings are read from the captured output, so the check stops
# if a known warning does not arrive there.
with_output_to_variable probe { get_ports no_such_port }
if {![regexp -line {^\[WARNING } $probe]} {
    puts "FAIL  constraints: the timer's warnings could not be captured"
    exit 1
}

# Findings of the read
# A search given -quiet warns of nothing, and several constraints take an
# empty list without a word, so both are watched besides the warnings. Some
# of them take an empty list as no object and others as every object. The
# searches that a constraint makes itself to resolve a name are left out,
# because they try the name as a port before a pin.
set findings {}

proc watch_search {command code result operation} {
    if {$::nested > 0} {
        return
    }
    incr ::searches
    if {$code == 0 && [llength $result] == 0} {
        lappend ::findings "$::sdc: $command matches nothing"
    }
}

proc watch_setting {command args} {
    if {[lindex $args end] eq "leave"} {
        incr ::nested -1
        return
    }
    incr ::nested
    incr ::settings
    foreach word [lrange $command 1 end] {
        if {[string trim $word] eq ""} {
            lappend ::findings "$::sdc: [lindex $command 0] is given an empty list ($command)"
            return
        }
    }
}

set search_commands {get_cells get_clocks get_lib_cells get_lib_pins get_nets get_pins get_ports}
set setting_commands {
    create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
    set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
    set_data_check set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
    set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_input_transition
    set_load set_logic_dc set_logic_one set_logic_zero set_max_capacitance set_max_delay
    set_max_fanout set_max_time_borrow set_max_transition set_min_delay set_min_pulse_width
    set_multicycle_path set_output_delay set_propagated_clock set_sense set_timing_derate
}

# Modes
dict for {mode sdc} $constraints {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::env(LIB_FILES)
}

dict for {mode sdc} $constraints {
    set searches 0
    set settings 0
    set nested 0
    foreach command $search_commands {
        trace add execution $command leave watch_search
    }
    foreach command $setting_commands {
        trace add execution $command {enter leave} watch_setting
    }
    set status [catch {with_output_to_variable output { read_sdc -mode $mode $sdc }} message]
    foreach command $search_commands {
        trace remove execution $command leave watch_search
    }
    foreach command $setting_commands {
        trace remove execution $command {enter leave} watch_setting
    }

    puts -nonewline $output
    if {$status} {
        lappend findings "$sdc: the read stopped ($message)"
    }
    foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $output] {
        lappend findings "$sdc: $line"
    }
    if {$searches == 0 || $settings == 0} {
        lappend findings "$sdc: no search or constraint was seen, so nothing was checked"
    }
    puts "constraints: $sdc read in mode $mode, $searches searches and $settings constraints"
}

foreach finding $findings {
    puts "FAIL  $finding"
}
if {[llength $findings] > 0} {
    puts "FAIL  constraints: [llength $findings] findings"
    exit 1
}
puts "pass  constraints: every search and constraint in [join [dict values $constraints] { and }] matches"
