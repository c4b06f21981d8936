include = "signoff/hos_xbar.limits.toml"
design = "designs/hos_xbar.json"

[files]
synth = "build/synth/hos_xbar/netlist.v"
def = "build/hos_xbar/6_final.def"
gds = "build/hos_xbar/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hos_xbar.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hos_xbar.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"
