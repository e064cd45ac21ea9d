# Clock trees of bayamo_rs

# Libraries of both corners
foreach lib [lsort -unique [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)]] {
    read_liberty $lib
}

read_db $::env(RESULTS_DIR)/2_place.odb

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
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7

# Clock wires are estimated as M5, on which the trunks are routed. The
# platform's clock estimate has over twice its resistance.
set_wire_rc -clock -layer M5

# Memory clock pins
# A memory left on the tree gets a tree of its own, which clocks it well
# before its registers and costs hold buffers at every input. Its clock pins
# are taken off before the tree and hung on the register tree after it.
set memory_clocks {}
foreach pin [get_pins -of_objects [get_cells -filter is_memory] -filter is_clock] {
    set iterm [sta::sta_to_db_pin $pin]
    lappend memory_clocks $pin $iterm [[$iterm getNet] getName]
    $iterm disconnect
}

# Clock gate copies
# A gate is clocked earlier than its registers by its own delay and by any
# buffers that the tree puts under it, and its enable loses that much of the
# cycle. A tracker owner gate drives 55 registers and got a level of buffers,
# so it ran 56 ps ahead against 29 ps for a gate of 21 registers. A gate of
# more than 24 registers is therefore split into copies of at most 24, each
# taking the registers nearest each other along x, so that each drives its
# registers directly. The tool's own cloning of every gate spread the tree
# and cost 43 ps of setup (run r13).
set gate_registers 24
set block [ord::get_db_block]
set gate_copies 0
foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
            lappend sinks [list [lindex [$iterm getAvgXY] 1] $iterm]
        }
    }
    set copies [expr {int(ceil([llength $sinks] / double($gate_registers)))}]
    if {$copies < 2} {
        continue
    }
    set sinks [lsort -real -index 0 $sinks]
    set share [expr {int(ceil([llength $sinks] / double($copies)))}]
    for {set copy 1} {$copy < $copies} {incr copy} {
        set name [$gate getName]_copy$copy
        set inst [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
            [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$inst findITerm GCLK] connect $net
        set x 0
        set y 0
        set moved [lrange $sinks [expr {$copy * $share}] [expr {($copy + 1) * $share - 1}]]
        foreach sink $moved {
            set iterm [lindex $sink 1]
            $iterm disconnect
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
        }
        $inst setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
        $inst setPlacementStatus PLACED
        incr gate_copies
    }
}
puts "clock gates: $gate_copies copies for gates of more than $gate_registers registers"
detailed_placement

# Trees
# One tree a clock from its south pin, of one Vt's buffers. The skew bound
# keeps the north port registers within 30 ps of the mean, and the slew aim
# at the slow corner keeps clock pins under 60 ps at the typical one.
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
    -no_inverters -max_skew 40 -max_slew 80

# The tree sizes the gates and picks RVT for most of them. They take the
# tree buffers' LVT instead, which is about 10 ps faster at the slow corner.
foreach gate [$block getInsts] {
    set name [[$gate getMaster] getName]
    if {[string match ICG*_R $name]} {
        $gate swapMaster [[ord::get_db] findMaster [string range $name 0 end-1]L]
    }
}

# Memories on the register tree
# Each memory clock pin gets a leaf buffer of its own beside it, driven from
# the net above the nearest leaf of its clock, so that the memory is clocked
# with the registers around it. Leaves behind a clock gate are left out.
proc tree_buffer {inst} {
    return [expr {[lsearch -exact $::clock_buffers [[$inst getMaster] getName]] >= 0}]
}

proc port_net_above {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [$net getName]
}

set leaves {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [dict exists $leaves $net]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [tree_buffer [$driver getInst]]} {
        dict set leaves $net [list [$driver getInst] [port_net_above $net]]
    }
}

set dbu [$block getDbUnitsPerMicron]
set index 0
foreach {pin iterm root} $memory_clocks {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set nearest_distance 1e12
    dict for {net leaf} $leaves {
        lassign $leaf buffer leaf_root
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$leaf_root eq $root && $distance < $nearest_distance} {
            set nearest $buffer
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        puts "memory clock [get_full_name $pin] has no leaf of $root, so it stays on that net"
        $iterm connect [$block findNet $root]
        continue
    }
    set parent [[$nearest findITerm A] getNet]
    $iterm connect $parent
    # The buffer stands 2 um out from the memory's pin edge.
    set box [[$iterm getInst] getBBox]
    set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -2.0 : 2.0}]
    set place [list [expr {double($x) / $dbu + $side}] [expr {double($y) / $dbu}]]
    insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins $pin -location $place \
        -buffer_name memory_clock_$index -net_name memory_clock_$index
    puts [format "memory clock %s from %s, whose leaf stands %.1f um away" [get_full_name $pin] \
              [$parent getName] [expr {$nearest_distance / double($dbu)}]]
    incr index
}

# Constraints again
# Port delays count from the mean clock arrival at the registers, which the
# SDC can only find once the tree stands.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# North port registers
# Every register on a path from or to a north pin is held against the mean
# arrival of its clock at each corner, both taken midway between early and
# late as the SDC takes them.
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text - early late
    return [expr {($early + $late) / 2.0}]
}

proc report_port_registers {registers} {
    foreach clock [all_clocks] {
        foreach corner {slow fast} {
            set mean [mean_clock_arrival $clock $corner]
            set offsets {}
            foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
                if {[dict exists $registers [get_cells -of_objects $pin]]} {
                    lappend offsets [expr {[arrival $pin $corner] - $mean}]
                }
            }
            if {[llength $offsets]} {
                puts [format "port registers %s %s: %d, mean arrival %.1f ps, from %+.1f to %+.1f ps" \
                          [get_name $clock] $corner [llength $offsets] $mean \
                          [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
            }
        }
    }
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
report_port_registers $port_registers

# Timing repair at both corners
# Hold into the memories needs 50 ps at every corner, and every input port
# needs some too. The kit's HB delay cells, barred elsewhere, give that in
# half the cells that buffers take, in the rows kept free at the memories'
# pin edges.
# Buffer removal once took the port buffers of two ring inputs away, which
# the electrical check fails, so setup repair keeps every buffer.
repair_timing -setup -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
report_port_registers $port_registers

# Results
estimate_parasitics -placement
report_design_area
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -fields {slew cap fanout} -digits 1
    report_checks -scenes $corner -path_delay min -fields {slew cap fanout} -digits 1
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/3_cts.odb
write_def $::env(RESULTS_DIR)/3_cts.def
