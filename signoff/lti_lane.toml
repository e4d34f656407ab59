include = "signoff/lti_lane.limits.toml"
design = "designs/lti_lane.json"
patience = 2

[files]
synth = "build/flow/lti_lane/results/asap7/lti_lane/base/1_2_yosys.v"
odb = "build/flow/lti_lane/results/asap7/lti_lane/close/6_final.odb"
gds = "build/flow/lti_lane/results/asap7/lti_lane/close/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lti_lane_func.sdc", "constraints/lti_lane_rebudget.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lti_lane_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the ports stand in the RTL with their outputs tied low"

# Partition port budgets in mission mode from flat timing (the rebudget SDC), and the scan budget in
# shift mode, both derived in the constraint notes. Each entry is the least budget of its ports.

[[timing.port]]
name = "cin_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.54]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "dsc_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sts_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_rst"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
