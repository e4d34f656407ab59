include = "signoff/lti_lane.limits.toml"
design = "designs/lti_lane.json"
patience = 2

[files]
synth = "build/flow/lti_lane/results/asap7/lti_lane/base/1_2_yosys.v"
odb = "build/flow/lti_lane/results/asap7/lti_lane/base/6_final.odb"
gds = "build/flow/lti_lane/results/asap7/lti_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lti_lane_func.sdc"]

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
