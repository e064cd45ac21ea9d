# Scan enable tree
# scan_en is held by case analysis in both modes, so repair takes its net
# for a constant and leaves it to chains of buffers grown for slew alone.
# It gets a balanced tree here instead. The SE pins are halved across the
# longer side of their box until a part holds at most 40, each part gets a
# buffer at its centre, and the buffers are grouped the same way, eight to a
# buffer, up to one root buffer that the port drives alone. The long upper
# nets get their repeaters from the electrical repair, which sees the tree
# once the case analysis is lifted (flow/electrical.tcl).
set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm scan_en] getNet]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# Parts of at most $limit items {x y iterm}, halved at the median
proc halve {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [halve [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                [halve [lrange $sorted $half end] $limit]]
}

# Input pins behind the net, with any buffers already on it taken out
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                lappend sinks {*}[tree_sinks $output]
                odb::dbNet_destroy $output
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

set items {}
set removed [llength [$block getInsts]]
foreach iterm [tree_sinks $enable_net] {
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect $enable_net
    }
    lappend items [list {*}[centre [$iterm getInst]] $iterm]
}
puts "scan enable tree: [expr {$removed - [llength [$block getInsts]]}] buffers taken out"
set sinks [llength $items]

set level 0
set buffers 0
set limit 40
set cell BUFx4f_ASAP7_75t_R
while {1} {
    if {[llength $items] <= 8} {
        set parts [list $items]
    } else {
        set parts [halve $items $limit]
    }
    set next {}
    set index 0
    foreach part $parts {
        set net [odb::dbNet_create $block scan_enable_${level}_$index]
        set buffer [odb::dbInst_create $block [$db findMaster $cell] scan_enable_buffer_${level}_$index]
        set x 0
        set y 0
        foreach item $part {
            lassign $item item_x item_y iterm
            $iterm disconnect
            $iterm connect $net
            set x [expr {$x + $item_x}]
            set y [expr {$y + $item_y}]
        }
        set count [llength $part]
        set place_x [expr {round(double($x) / $count)}]
        set place_y [expr {round(double($y) / $count)}]
        $buffer setLocation $place_x $place_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        set input [$buffer findITerm A]
        $input connect $enable_net
        lappend next [list $place_x $place_y $input]
        incr index
        incr buffers
    }
    puts [format "scan enable tree: level %d, %d buffers %s" $level [llength $parts] $cell]
    if {[llength $next] == 1} {
        break
    }
    set items $next
    set limit 8
    set cell BUFx12f_ASAP7_75t_R
    incr level
}
global_connect
puts "scan enable tree: $sinks pins, $buffers buffers in [expr {$level + 1}] levels"
