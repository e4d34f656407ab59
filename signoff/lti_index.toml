include = "signoff/lti_index.limits.toml"
design = "designs/lti_index.json"
patience = 2

[files]
synth = "build/flow/lti_index/results/asap7/lti_index/base/1_2_yosys.v"
odb = "build/flow/lti_index/results/asap7/lti_index/close/6_final.odb"
gds = "build/flow/lti_index/results/asap7/lti_index/close/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lti_index_func.sdc", "constraints/lti_index_rebudget.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lti_index_shift.sdc"]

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

[[allow]]
what = "unread_input"
names = ["ins_data[192]", "ins_data[193]", "ins_data[194]", "ins_data[240]", "ins_data[241]", "ins_data[242]", "ins_data[288]", "ins_data[289]", "ins_data[290]", "ins_data[336]", "ins_data[337]", "ins_data[338]"]
reason = "bits 2:0 at physical banks 4 to 7 are a token's logical bank, which the index takes from the bank and ins_lane, or a marker's zeros"

# Partition port budgets in mission mode from flat timing (the rebudget SDC), and the scan budget in
# shift mode, both derived in the constraint notes. Each entry is the least budget of its ports.

[[timing.port]]
name = "ins_*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sts_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_rst"
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.52]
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
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
