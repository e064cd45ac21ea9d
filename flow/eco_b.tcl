# Stepping B of bayamo_rs: spare cells rewired on the routed base

set_thread_count $::env(NUM_CORES)
foreach lib [lsort -unique [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)]] {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/final.odb
set out $::env(ECO_B_DIR)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Spare-cell netlist
# One line a pin: the role of a spare cell, its master, the pin and what the
# pin joins.
#   cell ROLE PIN         the net on a pin of another cell of this table
#   pin INST PIN          the net on a pin of the one instance that INST matches
#   loads INST PIN        every load of the net on that pin moves to this output
#   clock NAME            a flop keeps its clock pin, and must be clocked by NAME
# Inputs that are not listed stay on their group's tie. An output without a
# net drives a new one, eco_b_ROLE, and a flop's QN keeps its scan net.
#
# The override replaces the tie of the hook, which in the base drives input A
# of the kept AND gate u_release_hook_and. Its input B is low while the
# matched tracker entry hands on a reservation that a WB_DROP gave up, and
# its output enters input B of u_reservation_hook_or, so the override never
# takes such an entry. That gate is checked below before any edit.
#
# Synthesis removed the tracker's own copy of the retry count, so the count
# comes from the request pipeline's stage D register, which is loaded from
# the same flit in every cycle. The order strobe is taken at the D pin of the
# ordered-event register, where it is gated by the ring reset; the flag's own
# reset makes that gate redundant. take_reserved has no net of its own,
# because synthesis spreads the reservation match over the entries' order
# logic, so the base keeps the match on the input of u_reserved_match_keep.
# With the requester's own reservation ruled out, the hook is open only
# through the release gate, so the match and that gate's output give
# take_reserved.
set netlist {
    override_enable   NOR2x1   A    {cell retry_three_n Y}
    override_enable   NOR2x1   B    {cell override_blocked Y}
    override_enable   NOR2x1   Y    {loads u_reservation_hook_tie.* L}
    retry_three_n     AO22x1   A1   {pin u_req_pipeline.d_flit[12]* QN}
    retry_three_n     AO22x1   A2   {pin u_req_pipeline.d_flit[12]* QN}
    retry_three_n     AO22x1   B1   {pin u_req_pipeline.d_flit[11]* QN}
    retry_three_n     AO22x1   B2   {pin u_req_pipeline.d_flit[11]* QN}
    override_blocked  NAND2x1  A    {pin u_cfg_regs.hold* QN}
    override_blocked  NAND2x1  B    {cell link_ok Y}
    link_ok           NOR2x1   A    {pin u_clu_bridge.link_up* QN}
    link_ok           NOR2x1   B    {pin u_clu_bridge.u_link_rst_sync.q* QN}
    take_reserved_n   NAND2x1  A    {pin u_reserved_match_keep.* A}
    take_reserved_n   NAND2x1  B    {pin u_reservation_hook_or.* B}
    reserved_other    NOR2x1   A    {cell take_reserved_n Y}
    reserved_other    NOR2x1   B    {pin u_reservation_hook_or.* A}
    override_next     AO22x1   A1   {cell override_flag QN}
    override_next     AO22x1   A2   {cell override_flag QN}
    override_next     AO22x1   B1   {pin u_cfg_regs.events[3]* D}
    override_next     AO22x1   B2   {cell reserved_other Y}
    override_flag_d   NAND2x1  A    {cell ring_reset_n Y}
    override_flag_d   NAND2x1  B    {cell override_next Y}
    override_flag     SDFHx1   D    {cell override_flag_d Y}
    override_flag     SDFHx1   CLK  {clock ring_clk}
    override_flag     SDFHx1   QN   {loads u_status_reserved_tie.* L}
    ring_reset_n      INVx1    A    {pin u_ring_reset_sync.rst_out_n* QN}
}

# The one instance with the pin that a pattern names. Brackets in a pattern
# are literal, as in the netlist, and * is the only wildcard.
proc find_one {pattern pin} {
    set expression ^[string map {* .*} [regsub -all {[][$^+?(){}|.\\]} $pattern {\\&}]]\$
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp $expression [string map {\\ {}} [$inst getName]]] && [$inst findITerm $pin] ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco_b: $pattern/$pin matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc net_on {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_b: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# Registers in the fan-in of a net, up to 24 cell levels back
proc cone_registers {start_net} {
    set registers {}
    set seen [dict create [$start_net getName] 1]
    set nets [list $start_net]
    for {set level 0} {$level < 24 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} {
                    lappend registers [$inst getName]
                    continue
                }
                foreach input [$inst getITerms] {
                    set in_net [$input getNet]
                    if {[$input isInputSignal] && $in_net ne "NULL" && ![dict exists $seen [$in_net getName]]} {
                        dict set seen [$in_net getName] 1
                        lappend next $in_net
                    }
                }
            }
        }
        set nets $next
    }
    return $registers
}

# Release gate
# The tie must load input A of the gate alone, and input B must come from the
# release register of every tracker entry and from none of their reserved
# stop numbers, which only the reservation match at the hook's input A reads.
set release_gate [find_one u_release_hook_and.* A]
set tie_loads {}
foreach iterm [[net_on [find_one u_reservation_hook_tie.* L] L] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend tie_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
if {$tie_loads ne [list "[$release_gate getName]/A"]} {
    error "eco_b: the hook's tie drives {$tie_loads}, not input A of the release gate alone"
}
set release_registers [lsort -unique [cone_registers [net_on $release_gate B]]]
set entries [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] *.u_entry.release_pending*]]
set found [llength [lsearch -all -glob $release_registers *.u_entry.release_pending*]]
set stops [llength [lsearch -all -glob $release_registers *reserved_stop*]]
if {$entries == 0 || $found != $entries || $stops} {
    error "eco_b: input B of [$release_gate getName] reads $found of $entries release registers and $stops reserved stop bits"
}
puts "eco_b: [$release_gate getName] gates the override with the release state of $found entries"

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {value} {
    return [expr {$value / double([$::block getDbUnitsPerMicron])}]
}

# Roles in the order of the table, with their master and pins
set roles {}
foreach {role master pin link} $netlist {
    if {![dict exists $roles $role]} {
        dict set roles $role master $master
        dict set roles $role pins {}
    }
    dict set roles $role pins $pin $link
}

# Free spares
# A spare is free while every pin that the table connects is still on the
# tie of its group.
proc on_spare_tie {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match spare_*_tie [[$driver getInst] getName]]} {
            return 1
        }
    }
    return 0
}

proc clock_of {inst} {
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    return [lsort -unique [lmap clock $clocks {get_name $clock}]]
}

proc free_spares {master inputs clock} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || ![string match ${master}_ASAP7_75t_* [[$inst getMaster] getName]]} {
            continue
        }
        if {[dict exists $::chosen_names $name]} {
            continue
        }
        set free 1
        foreach pin $inputs {
            if {![on_spare_tie [$inst findITerm $pin]]} {
                set free 0
            }
        }
        if {$free && ($clock eq "" || [clock_of $inst] eq $clock)} {
            lappend found $inst
        }
    }
    return $found
}

# Choice
# Roles take spares one at a time, in the order of the table. The next is
# the first role with a placed neighbour: a cell of the base it connects to,
# or a role already placed that it reads or that reads it. It takes the free
# spare nearest the mean of its neighbours. A flop whose D driver is placed
# takes the spare nearest that driver alone, because the path into D is the
# tight one. The flag's status read has about 500 ps to spare, and pulled
# towards it the flag missed setup by 8 ps at SS (run r21). An inverter of a
# net of the base takes the spare nearest that net's driver, so that the net
# gains a pin and little wire. Midway to the flag, the inverter of the ring
# reset added 8.7 fF to a reset net that also starts a tracker path, which
# then missed setup by 3 ps at SS (run r23).
proc neighbours {role} {
    set pins [dict get $::roles $role pins]
    if {[dict exists $pins CLK] && [dict exists $pins D]} {
        lassign [dict get $pins D] kind what
        if {$kind eq "cell" && [dict exists $::chosen $what]} {
            return [list [centre [dict get $::chosen $what]]]
        }
    }
    if {[dict get $::roles $role master] eq "INVx1" && [lindex [dict get $pins A] 0] eq "pin"} {
        lassign [dict get $pins A] kind what detail
        return [list [centre [find_one $what $detail]]]
    }
    set points {}
    dict for {pin link} [dict get $::roles $role pins] {
        lassign $link kind what detail
        if {$kind in {pin loads}} {
            lappend points [centre [find_one $what $detail]]
        } elseif {$kind eq "cell" && [dict exists $::chosen $what]} {
            lappend points [centre [dict get $::chosen $what]]
        }
    }
    dict for {other spare} $::chosen {
        dict for {pin link} [dict get $::roles $other pins] {
            if {[lindex $link 0] eq "cell" && [lindex $link 1] eq $role} {
                lappend points [centre $spare]
            }
        }
    }
    return $points
}

set chosen {}
set chosen_names {}
while {[dict size $chosen] < [dict size $roles]} {
    set next ""
    dict for {role details} $roles {
        if {![dict exists $chosen $role] && [llength [set points [neighbours $role]]]} {
            set next $role
            break
        }
    }
    if {$next eq ""} {
        error "eco_b: roles left that connect only to each other"
    }
    set master [dict get $roles $next master]
    set inputs {}
    set clock ""
    dict for {pin link} [dict get $roles $next pins] {
        if {[lindex $link 0] eq "clock"} {
            set clock [lindex $link 1]
        } elseif {[[[[ord::get_db] findMaster ${master}_ASAP7_75t_R] findMTerm $pin] getIoType] eq "INPUT"} {
            lappend inputs $pin
        }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set best ""
    set distance 1e12
    foreach inst [free_spares $master $inputs $clock] {
        lassign [centre $inst] cx cy
        set d [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $inst
        }
    }
    if {$best eq ""} {
        error "eco_b: no free spare $master for $next"
    }
    dict set chosen $next $best
    dict set chosen_names [$best getName] $next
    puts [format "eco_b: %-12s %-20s %-14s at (%.2f, %.2f), %.2f um from the mean of %d neighbours" \
              $next [[$best getMaster] getName] [$best getName] [microns [lindex [centre $best] 0]] \
              [microns [lindex [centre $best] 1]] [microns $distance] [llength $points]]
}

# Status read input
# Synthesis knew the status tie to be 0 and could tie the other inputs of
# the product that it enters to anything. Those that it tied low are found
# here, before any edit, and raised to 1 by a spare inverter on its group's
# tie, so that the product passes the flag. The flag and a raised input are
# right only where the tie enters an AND term: a group of an AND-OR cell (AO
# or AOI, whose pin letter names the group) or an AND or NAND cell, whose
# inputs are all one group. Any other cell stops the script.
set status_net [net_on [find_one u_status_reserved_tie.* L] L]
set status_loads {}
foreach iterm [$status_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend status_loads $iterm
    }
}
if {![llength $status_loads]} {
    error "eco_b: the status tie drives no input"
}
set status_pin [lindex $status_loads 0]
set status_mux [$status_pin getInst]
set status_master [[$status_mux getMaster] getName]
if {[regexp {^N?AND[0-9]+x[0-9]+_} $status_master]} {
    set status_group ""
} elseif {[regexp {^AOI?[0-9]+x[0-9]+_} $status_master]} {
    set status_group [string index [[$status_pin getMTerm] getName] 0]
} else {
    error "eco_b: the status tie enters $status_master, not an AND-OR cell, so the flag would not enter an AND term"
}
proc in_status_group {name} {
    return [expr {$::status_group eq "" || [string index $name 0] eq $::status_group}]
}

# Synthesis may give the tie two inputs of one product (B2 and B3 of an
# AO332, say), which the flag then drives both. Inputs of two cells or of two
# groups stop the script.
set status_pins {}
foreach iterm $status_loads {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getInst] ne $status_mux || ![in_status_group $name]} {
        error "eco_b: the status tie drives [llength $status_loads] inputs, not inputs of one product of one cell"
    }
    lappend status_pins $name
}
set status_tied {}
foreach iterm [$status_mux getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $iterm in $status_loads || ![in_status_group $name]} {
        continue
    }
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set driver [[[$other getInst] getMaster] getName]
        }
    }
    if {[string match TIELO* $driver]} {
        lappend status_tied $iterm
    }
}
puts "eco_b: status tie enters [$status_mux getName] ($status_master)/[join $status_pins /], [llength $status_tied] more inputs of its product tied low"

# Edits
# The global router follows the edits from here, so that it routes again
# only the nets that they touch.
global_route -start_incremental

# The spares, their ties and the kept gates are kept from repair by
# dont_touch, which also refuses these edits, so it is lifted for them and set
# again afterwards.
set lifted {}
proc lift_dont_touch {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::lifted $object
    }
}
dict for {role spare} $chosen {
    lift_dont_touch $spare
}

# Nets whose pins change are collected, so that only they are routed again.
set touched {}
proc reconnect {iterm net} {
    lift_dont_touch [$iterm getInst]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lift_dont_touch $old
        dict set ::touched [$old getName] $old
        $iterm disconnect
    }
    lift_dont_touch $net
    $iterm connect $net
    dict set ::touched [$net getName] $net
}

# Nets of the outputs
set outputs {}
dict for {role spare} $chosen {
    foreach iterm [$spare getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block eco_b_$role]
            reconnect $iterm $net
        }
        dict set outputs $role,[[$iterm getMTerm] getName] $net
    }
}

# Connections
dict for {role spare} $chosen {
    dict for {pin link} [dict get $roles $role pins] {
        lassign $link kind what detail
        switch $kind {
            cell {
                reconnect [$spare findITerm $pin] [dict get $outputs $what,$detail]
            }
            pin {
                reconnect [$spare findITerm $pin] [net_on [find_one $what $detail] $detail]
            }
            loads {
                set driver [[find_one $what $detail] findITerm $detail]
                foreach load [[$driver getNet] getITerms] {
                    if {$load ne $driver && [$load isInputSignal]} {
                        reconnect $load [dict get $outputs $role,$pin]
                    }
                }
            }
        }
    }
}
if {[llength $status_tied]} {
    lassign [centre $status_mux] x y
    set best ""
    set distance 1e12
    foreach inst [free_spares INVx1 {A} ""] {
        lassign [centre $inst] cx cy
        set d [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $inst
        }
    }
    if {$best eq ""} {
        error "eco_b: no free spare INVx1 for the status read input"
    }
    lift_dont_touch $best
    dict set chosen status_one $best
    set one [odb::dbNet_create $block eco_b_status_one]
    reconnect [$best findITerm Y] $one
    foreach iterm $status_tied {
        reconnect $iterm $one
        puts "eco_b: status_one raises [$status_mux getName]/[[$iterm getMTerm] getName]"
    }
    puts [format "eco_b: status_one   %-20s %-14s at (%.2f, %.2f), %.2f um from the read multiplexer" \
              [[$best getMaster] getName] [$best getName] [microns [lindex [centre $best] 0]] \
              [microns [lindex [centre $best] 1]] [microns $distance]]
}
foreach object $lifted {
    $object setDoNotTouch 1
}

# Connections as built
dict for {role spare} $chosen {
    set line [format "eco_b: %-12s %s" $role [$spare getName]]
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            append line " [[$iterm getMTerm] getName]=[$net getName]"
        }
    }
    puts $line
}
puts "eco_b: [dict size $touched] nets touched: [lsort [dict keys $touched]]"

# Routing
# The touched nets lose their wires, and global routing gives them new
# guides. Their shapes on M1, V1 vias included, are kept for comparison.
proc m1_shapes {net} {
    set found {}
    if {[set wire [$net getWire]] eq "NULL"} {
        return $found
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {[[$via getBottomLayer] getName] eq "M1"} {
                lappend found [list [$via getName] {*}[$shape getViaXY]]
            }
        } elseif {[[$shape getTechLayer] getName] eq "M1"} {
            set box [$shape getBox]
            lappend found [list M1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $found]
}

proc m1_owners {} {
    set owners {}
    foreach net [dict values $::touched] {
        foreach item [m1_shapes $net] {
            dict set owners $item [$net getName]
        }
    }
    return $owners
}
set m1_before [m1_owners]
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# Every other net is held while the touched ones are routed in detail.
# Its wire is detached, and its shapes stand in as special wiring, which the
# router treats as fixed. Without that the router also moves neighbours and
# clock trunks, whatever their wire type or dont_touch.
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire
}
puts "eco_b: [expr {[llength $held] / 2}] nets held"

detailed_route -output_drc $out/eco_b_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

foreach {net wire} $held {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
}

# Every touched net with more than one pin must now have a wire.
foreach net [dict values $touched] {
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
        error "eco_b: [$net getName] is not routed"
    }
}

# Exceptions of the frozen check
# A rerouted net can get new V1 vias on the cells' M1 pins, which the frozen
# check counts as M1 changes unless a via of the base stood at that place.
# The nets that own a new or a removed one are named in a file that the
# sign-off configuration includes, since their names change with every
# build of the base.
set m1_after [m1_owners]
set m1_changed {}
foreach {shapes others} [list $m1_after $m1_before $m1_before $m1_after] {
    dict for {item name} $shapes {
        if {![dict exists $others $item]} {
            dict set m1_changed [format {"%s"} [string map {\\ \\\\ \" \\\"} $name]] 1
        }
    }
}
set m1_changed [dict keys $m1_changed]
puts "eco_b: [llength $m1_changed] nets with V1 vias or M1 shapes of their own changed"
set handle [open $out/frozen_except.toml w]
puts $handle "# Nets that flow/eco_b.tcl routed again with other V1 vias, written by it"
puts $handle "\[frozen\]"
puts $handle "except = \[[join [lsort $m1_changed] {, }]\]"
puts $handle "reason = \"the nets joined to spare cells are routed again, and their new V1 vias land on\
    the cells' M1 pins, whose shapes stay as they are (scripts/base_layer_xor.py)\""
close $handle

# Views
write_db $out/final.odb
write_def $out/final.def
set fill_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match DECAP* [$master getName]] || [$master getName] eq $::env(TAP_CELL_NAME)} {
        dict set fill_cells [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $fill_cells] $out/final.v

# Parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
