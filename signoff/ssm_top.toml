# Stitchbird-SSM top
include = ["signoff/ssm_top.limits.toml", "signoff/ssm_top.bumps.toml"]
design = "designs/ssm_top.json"
patience = 4

[files]
synth = "build/flow/ssm_top/1_synth.v"
odb = "build/flow/ssm_top/9_final.odb"
gds = "build/flow/ssm_top/9_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "ssm_part"
lef = "build/flow/ssm_part/final/ssm_part.lef"
gds = "build/flow/ssm_part/9_final.gds"
lib = { slow = "build/flow/ssm_part/final/ssm_part_SS.lib", typical = "build/flow/ssm_part/final/ssm_part_TT.lib", fast = "build/flow/ssm_part/final/ssm_part_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ssm_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssm_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ssm_top/mbist.sdc"]

# L2 addresses are 32-byte aligned, and each tag's stream field carries
# only the streams that its port uses.
[[allow]]
what = "constant_output"
names = ["l2_rd_req_addr[0]", "l2_rd_req_addr[1]", "l2_rd_req_addr[2]", "l2_rd_req_addr[3]", "l2_rd_req_addr[4]",
         "l2_wr_req_addr[0]", "l2_wr_req_addr[1]", "l2_wr_req_addr[2]", "l2_wr_req_addr[3]", "l2_wr_req_addr[4]",
         "l2_rd_req_tag[2]", "l2_rd_req_tag[3]", "l2_wr_req_tag[1]", "l2_wr_req_tag[2]", "l2_wr_req_tag[3]"]
reason = "the L2 addresses are byte addresses of 32-byte beats, so their low five bits are zero; reads carry streams 0 to 2 and writes streams 0 and 1 in the tag's four stream bits"

[[allow]]
what = "unread_input"
names = ["l2_wr_rsp_tag[0]", "l2_wr_rsp_tag[1]", "l2_wr_rsp_tag[2]", "l2_wr_rsp_tag[3]"]
reason = "write responses return in order and are matched by generation alone, so the engine reads only the tag's generation bits"

# The scan stitching adds the lockup latch between the clk and ring_clk
# segments of the last chain.
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "scan lockup latch (DLLx1) between the clk and ring_clk flip-flops of the chain from scan_in[39] to scan_out[39]; it is clocked by clk and open while clk is low, so it holds the last clk flip-flop's value across the ring_clk edge in shift, and it drives only a scan input, so it takes no part in the function"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flip-flops by scan flip-flops and stitches the chains after synthesis"

# drivers and loads of every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan ports, 30% of the shift period for the tester
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# func and mbist: the scan ports are sampled only in shift, so they carry
# 100 ps outside, a flip-flop beside the pin
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.1]

# shift keeps the functional budgets, in ns of the 10 ns period
[[timing.port]]
name = "tok_*"
modes = ["shift"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.25]

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each reset clears its two-stage synchronizers at once and is released through them on their own clock (rst_n in clk, ring_rst_n in clk and ring_clk); while a reset is asserted, flip-flops sample the synchronizer outputs only at the next edge of the same clock (for rst_n the port-enable, core reset and L2 initialization flip-flops, for ring_rst_n the L2 initialization flip-flop and the ring node's synchronous reset), so a fall late in a cycle closes the ports and resets the logic one edge later at most; without a flip-flop, the two clk synchronizer outputs reach the token and L2 handshake outputs and tok_reset only through the gate that closes the ports while both resets are asserted, when the ports are idle"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.req_q", "u_ring.u_target.ack_q", "u_reset.core_rst"]
reason = "ring register access request and acknowledge, and the core reset seen by the ring node, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.addr_q", "u_ring.u_node.data_q", "u_ring.u_node.write_q", "u_ring.u_target.rdata_q"]
reason = "access address, write data and read data are held stable from before the request until after the acknowledge, and loaded only on the synchronized handshake"
