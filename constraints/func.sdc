# Bayamo-RS functional mode (ps, fF)

# Clocks
create_clock -name ring_clk -period 1000 [get_ports ring_clk]
create_clock -name clu_clk -period 1000 [get_ports clu_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Scan enable is held low because shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]
# The scan inputs are held as well. scan_en at 0 deselects every SI pin, but
# the kit's SDFH has an SI setup arc that ignores SE.
set_case_analysis 0 [get_ports scan_in*]

# Stepping B hook
# In the base a tie holds the override input of the hook's release gate at
# 0, so timing would drop the gate's other input, the release state of the
# matched tracker entry. Stepping B raises the override from spare cells and
# cannot resize the path behind that input, so the tie is timed at 1 and the
# base closes the path as stepping B will use it. After the change the tie has
# no load and the setting has no effect. The first name is the pin of the RTL
# hierarchy, the second that of the flat netlist.
set hook_tie [get_pins -quiet {u_reservation_hook_tie/low u_reservation_hook_tie.u_tie/L}]
set_case_analysis 1 $hook_tie

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have typical views only, so their delays get 10%.
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Registers of one clock whose names match a pattern
proc registers_of {clock pattern {except ""}} {
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        set name [get_full_name $cell]
        if {[string match $pattern $name] && ($except eq "" || ![string match $except $name])} {
            lappend found $cell
        }
    }
    return $found
}

# ring_clk: ring ports
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports -filter "direction == input" {ring_in_* ring_out_*}]
set ring_outputs [get_ports -filter "direction == output" {ring_in_* ring_out_*}]
set_input_delay {*}$ring -max 450 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 450 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# ring_clk: test ports
set test_inputs [get_ports {scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$ring -max 2000 $test_inputs
set_input_delay {*}$ring -min 0 $test_inputs
set_output_delay {*}$ring -max 2000 $test_outputs
set_output_delay {*}$ring -min 0 $test_outputs
# The scan outputs show chain flops that the tester reads only while
# shifting, so they are cut here and timed in the shift mode.
set_false_path -to $test_outputs

# clu_clk: cluster ports
set cluster [at_mean_arrival clu_clk]
set cluster_inputs [get_ports -filter "direction == input" {clu_in_* clu_out_*}]
set cluster_outputs [get_ports -filter "direction == output" {clu_in_* clu_out_*}]
set_input_delay {*}$cluster -max 400 $cluster_inputs
set_input_delay {*}$cluster -min 0 $cluster_inputs
set_output_delay {*}$cluster -max 400 $cluster_outputs
set_output_delay {*}$cluster -min 0 $cluster_outputs

# cfg_clk: configuration port
set configuration [at_mean_arrival cfg_clk]
set configuration_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set configuration_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$configuration -max 2000 $configuration_inputs
set_input_delay {*}$configuration -min 0 $configuration_inputs
set_output_delay {*}$configuration -max 2000 $configuration_outputs
set_output_delay {*}$configuration -min 0 $configuration_outputs

# Crossings between cfg_clk and ring_clk
# The configuration domain holds only the handshake. Address, write flag and
# data stay still from the request until the acknowledge returns, and the ring
# side reads them two synchronizer stages after the request, so 1000 ps (one
# ring period) is well inside the time they are held. The same holds for the
# acknowledge and the read data on the way back.
set configuration_registers [registers_of cfg_clk *]
set_max_delay 1000 -ignore_clock_latency -from $configuration_registers -to [get_clocks ring_clk]
set_false_path -hold -from $configuration_registers -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $configuration_registers
set_false_path -hold -from [get_clocks ring_clk] -to $configuration_registers

# Crossings between ring_clk and clu_clk
# Gray pointers enter the first stage of a two-flop synchronizer (sync_cell,
# instances u_*_gray_sync). The bits of one pointer must arrive well within
# one source period (1000 ps at the fastest), so that a sample sees the old
# or the new code, and half a period leaves room for launch skew and derates.
set ring_pointer_stages [registers_of ring_clk *_gray_sync?first*]
set cluster_pointer_stages [registers_of clu_clk *_gray_sync?first*]
set_max_delay 500 -ignore_clock_latency -from [get_clocks clu_clk] -to $ring_pointer_stages
set_false_path -hold -from [get_clocks clu_clk] -to $ring_pointer_stages
set_max_delay 500 -ignore_clock_latency -from [get_clocks ring_clk] -to $cluster_pointer_stages
set_false_path -hold -from [get_clocks ring_clk] -to $cluster_pointer_stages

# The single flags of the link state (u_clu_side_sync, u_ring_open_sync,
# u_enable_sync) are levels that change only at resets or by configuration,
# so one period of the faster clock (1000 ps) is enough.
set ring_flag_stages [registers_of ring_clk *_sync?first* *_gray_sync?first*]
set cluster_flag_stages [registers_of clu_clk *_sync?first* *_gray_sync?first*]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clu_clk] -to $ring_flag_stages
set_false_path -hold -from [get_clocks clu_clk] -to $ring_flag_stages
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $cluster_flag_stages
set_false_path -hold -from [get_clocks ring_clk] -to $cluster_flag_stages

# A FIFO entry held in flops (the store of cdc_fifo_flops, and the header
# store beside the macros) is read only after its write pointer has passed
# the synchronizer, two read edges after the write. Bounding the read at one
# period of the faster clock (1000 ps) keeps it inside that time.
set ring_entries [registers_of ring_clk *_fifo?*store*]
set cluster_entries [registers_of clu_clk *_fifo?*store*]
set_max_delay 1000 -ignore_clock_latency -from $ring_entries -to [get_clocks clu_clk]
set_false_path -hold -from $ring_entries -to [get_clocks clu_clk]
set_max_delay 1000 -ignore_clock_latency -from $cluster_entries -to [get_clocks ring_clk]
set_false_path -hold -from $cluster_entries -to [get_clocks ring_clk]

# Resets
# The three resets are asynchronous. They clear their reset synchronizers
# (reset_sync), directly or through the AND that joins ring and cluster resets
# for the FIFO links, and clu_rst_n also enters a sync_cell in ring_clk. Their
# release is resolved by two flops in each receiving domain, so removal and
# hold are not timed. The ring logic takes the link reset from a sync_cell
# behind the ring side's link reset synchronizer, a ring_clk path that needs
# no exception. Recovery is bounded at 1000 ps so that every
# synchronizer of one reset sees its release within a period of the fastest
# clock.
set resets [get_ports {ring_rst_n clu_rst_n cfg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
