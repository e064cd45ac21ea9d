# Bayamo-RS coherent ring stop: the specification's limits for the block bayamo_rs.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling; about 77,000 synthesized at tracker depth 24

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "M7"               # signals on M2 to M7

[power]
mode = "func"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeregfile_32x46 = 2.0

# Clocks. Scan shift drives every clock at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clu_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# Port budgets, by interface.
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "clu_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained throughput on the workload run: egress flits per 1,000 cycles.
[[goal]]
figure = "bench_req_flits_per_kcycle"
min = 980

[[goal]]
figure = "bench_rsp_flits_per_kcycle"
min = 980

[[goal]]
figure = "bench_dat_flits_per_kcycle"
min = 980

# Outline at the second RTL freeze (the two-lane request pipeline): 52%
# utilization of the re-frozen netlist's routed cell and memory area
# (21,780 um2) gives a core of about 41,880 um2 at 2:1, and a die of about
# 43,780 um2 with its 2.16 um margins. The band spans 51.4% to 52.6%.
[[goal]]
figure = "die_area_um2"
min = 43250
max = 44300
