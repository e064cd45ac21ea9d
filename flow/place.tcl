# Placement of bayamo_rs
source flow/load.tcl
load_design 1_4_scan

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Routing room for stepping B
# The metal-only stepping B wires spare cells into the tracker's order
# decision and the status read multiplexer. A free site either side of the
# cells of the configuration registers, the hooks and the tracker's shared
# stage D logic keeps tracks free around them.
set room {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match u_cfg_regs.* $name] || [string match u_*_hook_* $name]
        || [string match u_status_reserved_* $name]
        || ([string match u_home_tracker.* $name] && ![string match u_home_tracker.g_entry* $name])} {
        lappend room $name
    }
}
set_placement_padding -instances [get_cells $room] -left 1 -right 1

# Kept gates of stepping B
# Setup repair rebuilds cones of logic and can absorb a kept gate into them,
# and the metal-only change wires spares to these exact pins, so repair may
# neither rebuild nor resize them.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match u_*_hook_* $name] || [string match u_reserved_match_keep.* $name]
        || [string match u_status_reserved_tie.* $name]} {
        lappend kept $name
    }
}
if {[llength $kept] != 5} {
    error "place: [llength $kept] kept gates of stepping B, expected 5: $kept"
}
set_dont_touch [get_cells $kept]

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Spares and chains
source flow/spares.tcl
source flow/scan_stitch.tcl
source flow/scan_enable.tcl

# Port buffers, electrical and setup repair
estimate_parasitics -placement
buffer_ports
source flow/electrical.tcl
release_scan_enable {"" 0}
repair_design
report_check_types -max_slew -max_capacitance -max_fanout -violators
hold_scan_enable {"" 0}
# Buffer removal once took the port buffers of two ring inputs away, which
# the electrical check fails, so setup repair keeps every buffer.
repair_timing -setup -skip_buffer_removal

# Legal placement
detailed_placement
improve_placement
check_placement -verbose

# Results
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout

save_stage 2_place
write_verilog $results/2_place.v

# Checks
# Every cell on both supplies, and every endpoint timed. A failure removes
# the database, so that make runs the stage again, and keeps the DEF.
set unpowered {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unpowered [$inst getName]
        }
    }
}
if {[llength $unpowered]} {
    file delete $results/2_place.odb
    error "cells without a supply: [lrange $unpowered 0 9]"
}
# The SI pin at the head of a chain sees only its scan_in port, which the
# functional constraints cut, so it is timed in shift mode alone.
check_setup -verbose -unconstrained_endpoints > $results/2_place.unconstrained
set report [open $results/2_place.unconstrained]
set untimed 0
foreach line [split [read $report] \n] {
    if {[regexp {^  (\S+)/(\S+)$} $line - inst pin] && !($pin eq "SI" && $inst in $chain_heads)} {
        incr untimed
    }
}
close $report
if {$untimed} {
    file delete $results/2_place.odb
    error "$untimed endpoints are not timed, see $results/2_place.unconstrained"
}

