# Bayamo-RS scan shift mode (ps, fF)

# Clocks
# The tester drives all three clocks at 100 MHz from one source, so they are
# in phase and timed against each other. A chain that changes domain does so
# through a lockup latch.
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name clu_clk -period 10000 [get_ports clu_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Scan enable is held high, so every scan flop takes its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The kit's SDFH keeps setup and hold arcs on D that ignore SE. They are
# disabled, so that the functional paths, and the crossings among them, are
# not timed while shifting.
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]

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

# ring_clk: ring ports
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports -filter "direction == input" {ring_in_* ring_out_*}]
set ring_outputs [get_ports -filter "direction == output" {ring_in_* ring_out_*}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# ring_clk: test ports
set test_inputs [get_ports {scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$ring -max 4000 $test_inputs
set_input_delay {*}$ring -min 0 $test_inputs
set_output_delay {*}$ring -max 4000 $test_outputs
set_output_delay {*}$ring -min 0 $test_outputs

# clu_clk: cluster ports
set cluster [at_mean_arrival clu_clk]
set cluster_inputs [get_ports -filter "direction == input" {clu_in_* clu_out_*}]
set cluster_outputs [get_ports -filter "direction == output" {clu_in_* clu_out_*}]
set_input_delay {*}$cluster -max 4000 $cluster_inputs
set_input_delay {*}$cluster -min 0 $cluster_inputs
set_output_delay {*}$cluster -max 4000 $cluster_outputs
set_output_delay {*}$cluster -min 0 $cluster_outputs

# cfg_clk: configuration port
set configuration [at_mean_arrival cfg_clk]
set configuration_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set configuration_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$configuration -max 4000 $configuration_inputs
set_input_delay {*}$configuration -min 0 $configuration_inputs
set_output_delay {*}$configuration -max 4000 $configuration_outputs
set_output_delay {*}$configuration -min 0 $configuration_outputs

# Resets
# The resets stay asynchronous in shift. They reach only the clears of the
# reset synchronizers, which are not on the chains, so removal is not timed
# and recovery keeps the functional bound of 1000 ps.
set resets [get_ports {ring_rst_n clu_rst_n cfg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
