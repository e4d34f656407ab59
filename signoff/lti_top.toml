include = "signoff/lti_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/lti_top/results/asap7/lti_top/base/1_2_yosys.v"
odb = "build/flow/lti_top/results/asap7/lti_top/base/6_final.odb"
gds = "build/flow/lti_top/results/asap7/lti_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lti_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lti_top_shift.sdc"]

[[macro]]
name = "lti_lane"
lef = "build/views/lti_lane/lti_lane.lef"
gds = "build/flow/lti_lane/results/asap7/lti_lane/base/6_final.gds"
lib = { slow = "build/views/lti_lane/lti_lane_slow.lib", fast = "build/views/lti_lane/lti_lane_fast.lib", typical = "build/views/lti_lane/lti_lane_typical.lib" }

[[macro]]
name = "lti_index"
lef = "build/views/lti_index/lti_index.lef"
gds = "build/flow/lti_index/results/asap7/lti_index/base/6_final.gds"
lib = { slow = "build/views/lti_index/lti_index_slow.lib", fast = "build/views/lti_index/lti_index_fast.lib", typical = "build/views/lti_index/lti_index_typical.lib" }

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
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the ports stand in the RTL with their outputs tied low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through the reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["csr_req"]
reason = "the register port's request is asynchronous to core_clk"

# Ports that the specification's budgets leave out: scan ports in mission mode, clocks and
# resets, and the functional ports while shifting.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
