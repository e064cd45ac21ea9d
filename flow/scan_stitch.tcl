# Scan chains of bayamo_rs, stitched by location
# SDFH has QN only, so every flop inverts the chain: what enters scan_in
# leaves scan_out inverted when the chain holds an odd number of flops. The
# chain file records that for the shift test.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

set clocks [register_clocks SDF*]
set flops [dict keys $clocks]

# First stages of synchronizers
# A flop with a register of another clock in the near fan-in of its D, as
# behind a synchronizer's reset gate, is taken for one. A chain must not end
# there, or its scan output would be a crossing.
set register_clock [register_clocks]
proc receives_crossing {inst} {
    set clock [dict get $::register_clock $inst]
    set frontier [list [$inst findITerm D]]
    for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
        set next {}
        foreach iterm $frontier {
            set net [$iterm getNet]
            if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            if {[dict exists $::register_clock $source]} {
                if {[dict get $::register_clock $source] ne $clock} {
                    return 1
                }
                continue
            }
            if {[[$source getMaster] isBlock]} {
                continue
            }
            foreach input [$source getITerms] {
                if {[$input isInputSignal]} {
                    lappend next $input
                }
            }
        }
        set frontier $next
    }
    return 0
}

# Order
# Each clock's flops are walked up and down columns 4 um wide, west to east,
# and the clocks follow one another, the largest first. Cut into equal parts,
# this gives each chain one patch of the core, and a change of clock only
# where one clock's flops run out.
proc place_of {inst} {
    lassign [$inst getLocation] x y
    return [list [microns $x] [microns $y]]
}
set by_clock {}
dict for {inst clock} $clocks {
    dict lappend by_clock $clock $inst
}
set order {}
foreach clock [lsort -command {apply {{a b} {
    expr {[llength [dict get $::by_clock $b]] - [llength [dict get $::by_clock $a]]}
}}} [dict keys $by_clock]] {
    set keyed {}
    foreach inst [dict get $by_clock $clock] {
        lassign [place_of $inst] x y
        set column [expr {int($x / 4.0)}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
}

set total [llength $order]
set moved_ends 0
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $chain_count}]
    set members [lrange $order $start [expr {$end - 1}]]
    set start $end
    # Swap a synchronizer's first stage away from the chain's end
    for {set k [expr {[llength $members] - 1}]} {$k > 0} {incr k -1} {
        if {![receives_crossing [lindex $members $k]]} {
            break
        }
    }
    if {$k != [llength $members] - 1} {
        set moved [lindex $members $k]
        set members [concat [lreplace $members $k $k] [list $moved]]
        incr moved_ends
    }
    lappend chains $members
}

# Scan ports
# Each chain takes the free scan_in nearest its first flop, and the scan_out
# of the same number.
proc port_place {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}
set free {}
for {set i 0} {$i < $chain_count} {incr i} {
    lappend free $i
}
set ports {}
foreach members $chains {
    lassign [place_of [lindex $members 0]] x y
    set best [lindex $free 0]
    foreach i $free {
        lassign [port_place "scan_in\[$i\]"] px py
        lassign [port_place "scan_in\[$best\]"] bx by
        if {abs($px - $x) + abs($py - $y) < abs($bx - $x) + abs($by - $y)} {
            set best $i
        }
    }
    lappend ports $best
    set free [lsearch -all -inline -not -exact $free $best]
}

# Output net of a flop, made for spare flops that drive nothing yet
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_qn"]
    }
    return [$iterm getNet]
}

# What held a scan output low, a tie and the buffers behind it, goes once it
# drives nothing else
proc remove_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || ![regexp {^(TIE|BUF)} [[[$iterm getInst] getMaster] getName]]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        set input [$inst getFirstInput]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        remove_unloaded $upstream
    }
    odb::dbNet_destroy $net
}

proc connect_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    remove_unloaded $old
}

# Stitch
# A chain crosses into another clock through a DLL lockup latch clocked by
# the flop before it, so the next flop sees the data held for half a cycle.
set chain_heads {}
set chain_file [open $::env(RESULTS_DIR)/2_place.chains w]
puts $chain_file "# chain scan_in scan_out flops lockups inverting clocks"
set lockups 0
foreach members $chains port $ports {
    set in_net [[$block findBTerm "scan_in\[$port\]"] getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$port\]"]
        [$block findBTerm "scan_in\[$port\]"] connect $in_net
    }
    lappend chain_heads [string map {\\ ""} [[lindex $members 0] getName]]
    set previous ""
    set chain_clocks {}
    set chain_lockups 0
    foreach inst $members {
        set clock [dict get $clocks $inst]
        if {$previous eq ""} {
            set source $in_net
        } else {
            set source [output_net $previous]
            if {$clock ne [dict get $clocks $previous]} {
                set name "scan_lockup_$lockups"
                set latch [odb::dbInst_create $block [$db findMaster $::env(LOCKUP_CELL)] $name]
                set held [odb::dbNet_create $block ${name}_q]
                [$latch findITerm D] connect $source
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm Q] connect $held
                lassign [$previous getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                set source $held
                incr lockups
                incr chain_lockups
            }
        }
        if {[lsearch -exact $chain_clocks $clock] < 0} {
            lappend chain_clocks $clock
        }
        [$inst findITerm SI] connect $source
        set previous $inst
    }
    connect_port "scan_out\[$port\]" [output_net $previous]
    set length [llength $members]
    puts $chain_file [format "%d scan_in\[%d\] scan_out\[%d\] %d %d %s %s" $port $port $port \
                          $length $chain_lockups [expr {$length % 2 ? "yes" : "no"}] [join $chain_clocks ,]]
}
close $chain_file
global_connect

set lengths {}
foreach members $chains {
    lappend lengths [llength $members]
}
puts "scan: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
    $lockups lockup latches, $moved_ends ends moved off a synchronizer"
