# Pins of bayamo_rs
source flow/load.tcl
load_design 1_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

proc ports {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return $found
}

# Bits of a channel west to east: valid, ready, then the data bits upwards
proc channel {name} {
    set data [lsort -command {apply {{a b} {
        regexp {\[(\d+)\]} $a - i
        regexp {\[(\d+)\]} $b - j
        expr {$i - $j}
    }}} [ports "${name}_data*"]]
    return [concat ${name}_valid ${name}_ready $data]
}

proc east_edge {pattern} {
    set east 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set east [expr {max($east, [[$inst getBBox] xMax])}]
        }
    }
    return [expr {$east / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# North edge
# Ring in lies over the tags, the cluster links over the FIFO row, with the
# data links over their memories, and ring out in the east. Ring out is the
# mirror of ring in, so that the wires from one stop to the next don't cross.
set tag_east [east_edge *bank1_ways4to7*]
set fifo_east [east_edge *dat_to_ring_ram3*]
set corner 1.0
set north_sections [list \
    $corner $tag_east {ring_in_req ring_in_rsp ring_in_dat} \
    $tag_east $fifo_east {clu_out_snp clu_out_cmp clu_out_dat clu_in_dat clu_in_rsp clu_in_req} \
    $fifo_east [expr {$die_width - $corner}] {ring_out_dat ring_out_rsp ring_out_req}]

# The pins of a section are spread evenly over it in channel order,
# alternately on M5 and M7, so that each layer carries every other pin.
# place_pin moves each onto the nearest free track.
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
suppress_message PPL 70
set north_pins 0
foreach {west east names} $north_sections {
    set pins {}
    foreach name $names {
        set channel_pins [channel $name]
        if {[string match ring_out_* $name]} {
            set channel_pins [lreverse $channel_pins]
        }
        lappend pins {*}$channel_pins
    }
    set pitch [expr {($east - $west) / [llength $pins]}]
    set x [expr {$west + $pitch / 2}]
    foreach pin $pins {
        set layer [lindex {M5 M7} [expr {$north_pins % 2}]]
        place_pin -pin_name $pin -layer $layer -location [list $x $die_height] -force_to_die_boundary
        set x [expr {$x + $pitch}]
        incr north_pins
    }
}
puts "north edge: $north_pins pins"

# South edge
# Under the tags the edge stays free. ring_clk enters at the middle, clu_clk
# under the FIFO row, and the configuration pins, its clock and the resets
# between the tags and ring_clk. The scan pins take the east part.
set middle [expr {$die_width / 2}]
set south_y 0.0
set configuration_west [expr {$tag_east + $corner}]
set configuration_east [expr {$middle - $corner}]
place_pin -pin_name ring_clk -layer M5 -location [list $middle $south_y] -force_to_die_boundary
place_pin -pin_name clu_clk -layer M5 -location [list [expr {max(($tag_east + $fifo_east) / 2, $middle + 10)}] $south_y] \
    -force_to_die_boundary
place_pin -pin_name cfg_clk -layer M5 -location [list [expr {($configuration_west + $configuration_east) / 2}] $south_y] \
    -force_to_die_boundary
set_io_pin_constraint -pin_names [concat [ports cfg_*] [ports *_rst_n]] \
    -region [format "bottom:%.3f-%.3f" $configuration_west $configuration_east]
set_io_pin_constraint -pin_names [ports scan_*] \
    -region [format "bottom:%.3f-%.3f" [expr {$middle + $corner}] [expr {$die_width - $corner}]]

place_pins -ver_layers {M5 M7} -hor_layers {M4 M6} -corner_avoidance $corner

save_stage 1_2_pins
