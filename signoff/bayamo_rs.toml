# Bayamo-RS sign-off of the block bayamo_rs
include = "signoff/bayamo_rs.limits.toml"
design = "design.json"
# The timing audit walks each of the 1,534 ports of about 85,000 cells and
# took more than an hour in func mode, so every tool gets five times its time
patience = 5

[files]
synth = "build/synth/bayamo_rs.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["rtl/mem/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/mem/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/mem/fakeregfile_32x46.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and the chains between the scan ports are added by the layout flow"

# Crossings
# The last flop of a chain may belong to another clock than the output
# delay of its scan_out port. The port is observed only in shift mode, where
# every clock is the one tester clock, so in func it carries nothing.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["func"]
reason = "scan outputs are observed only in shift mode, where all clocks are one 100 MHz tester clock"

[[crossing]]
scheme = "synchroniser"
from = ["clu_rst_n"]
to = ["u_clu_bridge.u_clu_reset_sync.first*"]
reason = "the raw cluster reset, sampled in ring_clk so that the link comes up only after a cluster reset"

# A reset synchronizer's output asserts at once, so the entry names only the
# synchronizers themselves. Ring-domain logic takes the link reset from
# u_link_rst_sync, two ring edges after u_ring_link_reset.
[[crossing]]
scheme = "reset"
from = ["ring_rst_n", "clu_rst_n", "cfg_rst_n"]
to = ["u_ring_reset_sync.*", "u_ring_port_reset_sync.*", "u_cfg_reset_sync.*", "u_clu_bridge.u_ring_link_reset.*", "u_clu_bridge.u_clu_link_reset.*"]
reason = "asynchronous resets into two-flop reset synchronizers, which release them in each domain they clear"

[[crossing]]
scheme = "synchroniser"
from = ["*u_ctrl.write_gray*", "*u_ctrl.read_gray*"]
reason = "Gray-coded pointers of the two-clock FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["u_clu_bridge.u_clu_link_reset.rst_out_n*", "u_clu_bridge.ring_open_q*"]
reason = "link opening: the cluster side's link reset seen in ring_clk, and the open ring side seen in clu_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.enable*"]
to = ["u_clu_bridge.u_enable_sync.first*"]
reason = "the enable bit of CTRL, which gates the cluster request port in clu_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request*", "u_cfg_port.ring_ack*"]
reason = "request and acknowledge of the four-phase configuration handshake"

[[crossing]]
scheme = "qualified"
from = ["*_fifo.store*", "*_fifo.g_header.store*"]
reason = "FIFO entries in flops, read only after their write pointer has passed the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.access_*", "u_cfg_port.ring_rdata*"]
reason = "configuration address, flag and data, and the read data, held from request to acknowledge"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

[[allow]]
what = "unread_input"
names = ["clu_in_dat_data[0]", "clu_in_dat_data[1]", "clu_in_rsp_data[0]", "clu_in_rsp_data[1]", "clu_in_rsp_data[2]", "clu_in_rsp_data[3]", "clu_in_rsp_data[4]", "clu_in_rsp_data[5]", "clu_in_rsp_data[6]", "clu_in_rsp_data[7]", "clu_in_rsp_data[8]", "clu_in_rsp_data[9]", "clu_in_rsp_data[10]"]
reason = "the kind of a data beat from the cluster and the beat count of a response follow from the command that they answer, and response bits 8:0 are reserved"
