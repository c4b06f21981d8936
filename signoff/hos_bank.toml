include = "signoff/hos_bank.limits.toml"
design = "designs/hos_bank.json"

[files]
synth = "build/synth/hos_bank/netlist.v"
def = "build/hos_bank/6_final.def"
gds = "build/hos_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hos_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hos_bank.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"

# Partition ports, 70% of the period outside (partition budget file)
# Inputs from the top's registers and from the crossbar's credit registers
# carry their least delay outside (partition budget file)
[[timing.port]]
name = "commit_*"
modes = ["func"]
input_ns = [0.004, 0.636]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "request_*"
modes = ["func"]
input_ns = [0.004, 0.636]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.004, 0.636]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "channel_credit*"
modes = ["func"]
input_ns = [0.023, 0.636]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

# Output channels: 160 ps inside, the rest to the top wire and the crossbar
[[timing.port]]
name = "channel_valid*"
modes = ["func"]
output_ns = [0.0, 0.719]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "channel_stale*"
modes = ["func"]
output_ns = [0.0, 0.719]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "channel_group*"
modes = ["func"]
output_ns = [0.0, 0.719]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "channel_lane*"
modes = ["func"]
output_ns = [0.0, 0.719]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "channel_tag*"
modes = ["func"]
output_ns = [0.0, 0.719]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "channel_data*"
modes = ["func"]
output_ns = [0.0, 0.719]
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
name = "commit_*"
modes = ["shift"]
input_ns = [0.004, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "request_*"
modes = ["shift"]
input_ns = [0.004, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "rst"
modes = ["shift"]
input_ns = [0.004, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "channel_credit*"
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

# Static IR drop: the partition is fed at its supply pins; each SRAM draws the
# plan's 4 mW on top of the cells' own power.
[power]
macro_mw.fakeram7_64x256 = 4.0
