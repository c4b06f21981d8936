include = "signoff/hos_xbar.limits.toml"
design = "designs/hos_xbar.json"
# Its timing audit (sdc, constraints, exceptions and clocks) had not ended
# after the 60 minutes of the default time-outs
patience = 6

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

# Partition ports, 70% of the period outside, the gather outputs 55%
# (partition budget file)
[[timing.port]]
name = "gather_*"
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

# The top's reset register drives rst (partition budget file)
[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.004, 0.636]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

# Channel inputs: 300 ps inside, the rest to the bank and the top wire, and
# at least the bank's channel register's clock-to-output outside
[[timing.port]]
name = "in_valid*"
modes = ["func"]
input_ns = [0.023, 0.579]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "in_stale*"
modes = ["func"]
input_ns = [0.023, 0.579]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "in_group*"
modes = ["func"]
input_ns = [0.023, 0.579]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "in_lane*"
modes = ["func"]
input_ns = [0.023, 0.579]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "in_tag*"
modes = ["func"]
input_ns = [0.023, 0.579]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "in_data*"
modes = ["func"]
input_ns = [0.023, 0.579]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.636]
output_ns = [0.0, 0.636]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

# The same least delays outside in the shift mode
[[timing.port]]
name = "rst"
modes = ["shift"]
input_ns = [0.004, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "in_valid*"
modes = ["shift"]
input_ns = [0.023, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "in_stale*"
modes = ["shift"]
input_ns = [0.023, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "in_group*"
modes = ["shift"]
input_ns = [0.023, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "in_lane*"
modes = ["shift"]
input_ns = [0.023, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "in_tag*"
modes = ["shift"]
input_ns = [0.023, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "in_data*"
modes = ["shift"]
input_ns = [0.023, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20
