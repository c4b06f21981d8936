include = "signoff/hos_top.limits.toml"
design = "designs/hos_top.json"
# The top with its four banks and crossbar is the largest run
patience = 3

[files]
synth = "build/synth/hos_top/netlist.v"
def = "build/hos_top/6_final.def"
gds = "build/hos_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hos_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hos_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[macro]]
name = "hos_bank"
lef = "build/hos_bank/hos_bank.lef"
gds = "build/hos_bank/6_final.gds"
lib = { slow = "build/hos_bank/hos_bank_ss.lib", typical = "build/hos_bank/hos_bank_tt.lib", fast = "build/hos_bank/hos_bank_ff.lib" }

[[macro]]
name = "hos_xbar"
lef = "build/hos_xbar/hos_xbar.lef"
gds = "build/hos_xbar/6_final.gds"
lib = { slow = "build/hos_xbar/hos_xbar_ss.lib", typical = "build/hos_xbar/hos_xbar_tt.lib", fast = "build/hos_xbar/hos_xbar_ff.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous outside pins, synchronized at the top into each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_control_crossing.acknowledge_q", "u_ring_node.u_control_crossing.request_q", "u_ring_node.u_status_crossing.acknowledge_q", "u_ring_node.u_status_crossing.request_q"]
modes = ["func"]
reason = "toggle request and acknowledge of the ring crossings, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_status_crossing.held_q", "u_ring_node.u_control_crossing.held_q"]
to = ["u_ring_node.u_status_crossing.copy_q", "u_ring_node.u_control_crossing.copy_q"]
modes = ["func"]
reason = "held data, loaded into the copy only on the synchronized request toggle"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in", "u_xbar.scan_in"]
modes = ["func"]
reason = "scan inputs are read only while shifting; with scan_en held at 0 no flop takes them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches in the top's own scan chains, one at each link between a core-clock and a ring-clock register; open while the clock is low, they give each such link half a shift period of hold"
