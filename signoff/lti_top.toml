include = "signoff/lti_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/lti_top/results/asap7/lti_top/base/1_2_yosys.v"
odb = "build/flow/lti_top/results/asap7/lti_top/close/6_final.odb"
gds = "build/flow/lti_top/results/asap7/lti_top/close/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lti_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lti_top_shift.sdc"]

[[macro]]
name = "lti_lane"
lef = "build/views/lti_lane/lti_lane.lef"
gds = "build/flow/lti_lane/results/asap7/lti_lane/close/6_final.gds"
lib = { slow = "build/views/lti_lane/lti_lane_slow.lib", fast = "build/views/lti_lane/lti_lane_fast.lib", typical = "build/views/lti_lane/lti_lane_typical.lib" }

[[macro]]
name = "lti_index"
lef = "build/views/lti_index/lti_index.lef"
gds = "build/flow/lti_index/results/asap7/lti_index/close/6_final.gds"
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

# Partition power, each from its closed database's sign-off at TT on the workload: the lane 63.3 mW
# (runs/lti_lane_close_1.rst) and the index 112.9 mW (runs/lti_index_close_1.rst). The
# SRAMs sit inside the partitions, so the top lists no power of its own for them.
[power]
macro_mw.lti_lane = 63.3
macro_mw.lti_index = 112.9
# Written by scripts/bump_sources.py from the top's floorplan database.
sources.VDD = [
  ["M9", 8.080, 16.680], ["M9", 8.080, 22.680], ["M9", 8.080, 28.680], ["M9", 8.080, 59.880], ["M9", 8.080, 65.880], ["M9", 8.080, 71.880], ["M9", 8.080, 103.080], ["M9", 8.080, 109.080], ["M9", 8.080, 115.080], ["M9", 8.080, 146.280], ["M9", 8.080, 152.280], ["M9", 8.080, 158.280], ["M9", 8.080, 189.480], ["M9", 8.080, 195.480], ["M9", 8.080, 201.480], ["M9", 8.080, 232.680], ["M9", 8.080, 238.680], ["M9", 8.080, 244.680], ["M9", 8.080, 275.880], ["M9", 8.080, 281.880], ["M9", 8.080, 287.880], ["M9", 8.080, 319.080], ["M9", 8.080, 325.080], ["M9", 8.080, 331.080],
  ["M9", 51.280, 16.680], ["M9", 51.280, 22.680], ["M9", 51.280, 28.680], ["M9", 51.280, 59.880], ["M9", 51.280, 65.880], ["M9", 51.280, 71.880], ["M9", 51.280, 103.080], ["M9", 51.280, 109.080], ["M9", 51.280, 115.080], ["M9", 51.280, 146.280], ["M9", 51.280, 152.280], ["M9", 51.280, 158.280], ["M9", 51.280, 189.480], ["M9", 51.280, 195.480], ["M9", 51.280, 201.480], ["M9", 51.280, 232.680], ["M9", 51.280, 238.680], ["M9", 51.280, 244.680], ["M9", 51.280, 275.880], ["M9", 51.280, 281.880], ["M9", 51.280, 287.880], ["M9", 51.280, 319.080], ["M9", 51.280, 325.080], ["M9", 51.280, 331.080],
  ["M9", 94.480, 16.680], ["M9", 94.480, 22.680], ["M9", 94.480, 28.680], ["M9", 94.480, 59.880], ["M9", 94.480, 65.880], ["M9", 94.480, 71.880], ["M9", 94.480, 103.080], ["M9", 94.480, 109.080], ["M9", 94.480, 115.080], ["M9", 94.480, 146.280], ["M9", 94.480, 152.280], ["M9", 94.480, 158.280], ["M9", 94.480, 189.480], ["M9", 94.480, 195.480], ["M9", 94.480, 201.480], ["M9", 94.480, 232.680], ["M9", 94.480, 238.680], ["M9", 94.480, 244.680], ["M9", 94.480, 275.880], ["M9", 94.480, 281.880], ["M9", 94.480, 287.880], ["M9", 94.480, 319.080], ["M9", 94.480, 325.080], ["M9", 94.480, 331.080],
  ["M9", 137.680, 16.680], ["M9", 137.680, 22.680], ["M9", 137.680, 28.680], ["M9", 137.680, 59.880], ["M9", 137.680, 65.880], ["M9", 137.680, 71.880], ["M9", 137.680, 103.080], ["M9", 137.680, 109.080], ["M9", 137.680, 115.080], ["M9", 137.680, 146.280], ["M9", 137.680, 152.280], ["M9", 137.680, 158.280], ["M9", 137.680, 189.480], ["M9", 137.680, 195.480], ["M9", 137.680, 201.480], ["M9", 137.680, 232.680], ["M9", 137.680, 238.680], ["M9", 137.680, 244.680], ["M9", 137.680, 275.880], ["M9", 137.680, 281.880], ["M9", 137.680, 287.880], ["M9", 137.680, 319.080], ["M9", 137.680, 325.080], ["M9", 137.680, 331.080],
  ["M9", 180.880, 16.680], ["M9", 180.880, 22.680], ["M9", 180.880, 28.680], ["M9", 180.880, 59.880], ["M9", 180.880, 65.880], ["M9", 180.880, 71.880], ["M9", 180.880, 103.080], ["M9", 180.880, 109.080], ["M9", 180.880, 115.080], ["M9", 180.880, 146.280], ["M9", 180.880, 152.280], ["M9", 180.880, 158.280], ["M9", 180.880, 189.480], ["M9", 180.880, 195.480], ["M9", 180.880, 201.480], ["M9", 180.880, 232.680], ["M9", 180.880, 238.680], ["M9", 180.880, 244.680], ["M9", 180.880, 275.880], ["M9", 180.880, 281.880], ["M9", 180.880, 287.880], ["M9", 180.880, 319.080], ["M9", 180.880, 325.080], ["M9", 180.880, 331.080],
  ["M9", 224.080, 16.680], ["M9", 224.080, 22.680], ["M9", 224.080, 28.680], ["M9", 224.080, 59.880], ["M9", 224.080, 65.880], ["M9", 224.080, 71.880], ["M9", 224.080, 103.080], ["M9", 224.080, 109.080], ["M9", 224.080, 115.080], ["M9", 224.080, 146.280], ["M9", 224.080, 152.280], ["M9", 224.080, 158.280], ["M9", 224.080, 189.480], ["M9", 224.080, 195.480], ["M9", 224.080, 201.480], ["M9", 224.080, 232.680], ["M9", 224.080, 238.680], ["M9", 224.080, 244.680], ["M9", 224.080, 275.880], ["M9", 224.080, 281.880], ["M9", 224.080, 287.880], ["M9", 224.080, 319.080], ["M9", 224.080, 325.080], ["M9", 224.080, 331.080],
  ["M9", 267.280, 16.680], ["M9", 267.280, 22.680], ["M9", 267.280, 28.680], ["M9", 267.280, 59.880], ["M9", 267.280, 65.880], ["M9", 267.280, 71.880], ["M9", 267.280, 103.080], ["M9", 267.280, 109.080], ["M9", 267.280, 115.080], ["M9", 267.280, 146.280], ["M9", 267.280, 152.280], ["M9", 267.280, 158.280], ["M9", 267.280, 189.480], ["M9", 267.280, 195.480], ["M9", 267.280, 201.480], ["M9", 267.280, 232.680], ["M9", 267.280, 238.680], ["M9", 267.280, 244.680], ["M9", 267.280, 275.880], ["M9", 267.280, 281.880], ["M9", 267.280, 287.880], ["M9", 267.280, 319.080], ["M9", 267.280, 325.080], ["M9", 267.280, 331.080],
  ["M9", 310.480, 16.680], ["M9", 310.480, 22.680], ["M9", 310.480, 28.680], ["M9", 310.480, 59.880], ["M9", 310.480, 65.880], ["M9", 310.480, 71.880], ["M9", 310.480, 103.080], ["M9", 310.480, 109.080], ["M9", 310.480, 115.080], ["M9", 310.480, 146.280], ["M9", 310.480, 152.280], ["M9", 310.480, 158.280], ["M9", 310.480, 189.480], ["M9", 310.480, 195.480], ["M9", 310.480, 201.480], ["M9", 310.480, 232.680], ["M9", 310.480, 238.680], ["M9", 310.480, 244.680], ["M9", 310.480, 275.880], ["M9", 310.480, 281.880], ["M9", 310.480, 287.880], ["M9", 310.480, 319.080], ["M9", 310.480, 325.080], ["M9", 310.480, 331.080],
  ["M9", 353.680, 16.680], ["M9", 353.680, 22.680], ["M9", 353.680, 28.680], ["M9", 353.680, 59.880], ["M9", 353.680, 65.880], ["M9", 353.680, 71.880], ["M9", 353.680, 103.080], ["M9", 353.680, 109.080], ["M9", 353.680, 115.080], ["M9", 353.680, 146.280], ["M9", 353.680, 152.280], ["M9", 353.680, 158.280], ["M9", 353.680, 189.480], ["M9", 353.680, 195.480], ["M9", 353.680, 201.480], ["M9", 353.680, 232.680], ["M9", 353.680, 238.680], ["M9", 353.680, 244.680], ["M9", 353.680, 275.880], ["M9", 353.680, 281.880], ["M9", 353.680, 287.880], ["M9", 353.680, 319.080], ["M9", 353.680, 325.080], ["M9", 353.680, 331.080],
  ["M9", 396.880, 16.680], ["M9", 396.880, 22.680], ["M9", 396.880, 28.680], ["M9", 396.880, 59.880], ["M9", 396.880, 65.880], ["M9", 396.880, 71.880], ["M9", 396.880, 103.080], ["M9", 396.880, 109.080], ["M9", 396.880, 115.080], ["M9", 396.880, 146.280], ["M9", 396.880, 152.280], ["M9", 396.880, 158.280], ["M9", 396.880, 189.480], ["M9", 396.880, 195.480], ["M9", 396.880, 201.480], ["M9", 396.880, 232.680], ["M9", 396.880, 238.680], ["M9", 396.880, 244.680], ["M9", 396.880, 275.880], ["M9", 396.880, 281.880], ["M9", 396.880, 287.880], ["M9", 396.880, 319.080], ["M9", 396.880, 325.080], ["M9", 396.880, 331.080],
  ["M9", 440.080, 16.680], ["M9", 440.080, 22.680], ["M9", 440.080, 28.680], ["M9", 440.080, 59.880], ["M9", 440.080, 65.880], ["M9", 440.080, 71.880], ["M9", 440.080, 103.080], ["M9", 440.080, 109.080], ["M9", 440.080, 115.080], ["M9", 440.080, 146.280], ["M9", 440.080, 152.280], ["M9", 440.080, 158.280], ["M9", 440.080, 189.480], ["M9", 440.080, 195.480], ["M9", 440.080, 201.480], ["M9", 440.080, 232.680], ["M9", 440.080, 238.680], ["M9", 440.080, 244.680], ["M9", 440.080, 275.880], ["M9", 440.080, 281.880], ["M9", 440.080, 287.880], ["M9", 440.080, 319.080], ["M9", 440.080, 325.080], ["M9", 440.080, 331.080],
  ["M9", 483.280, 16.680], ["M9", 483.280, 22.680], ["M9", 483.280, 28.680], ["M9", 483.280, 59.880], ["M9", 483.280, 65.880], ["M9", 483.280, 71.880], ["M9", 483.280, 103.080], ["M9", 483.280, 109.080], ["M9", 483.280, 115.080], ["M9", 483.280, 146.280], ["M9", 483.280, 152.280], ["M9", 483.280, 158.280], ["M9", 483.280, 189.480], ["M9", 483.280, 195.480], ["M9", 483.280, 201.480], ["M9", 483.280, 232.680], ["M9", 483.280, 238.680], ["M9", 483.280, 244.680], ["M9", 483.280, 275.880], ["M9", 483.280, 281.880], ["M9", 483.280, 287.880], ["M9", 483.280, 319.080], ["M9", 483.280, 325.080], ["M9", 483.280, 331.080],
  ["M9", 526.480, 16.680], ["M9", 526.480, 22.680], ["M9", 526.480, 28.680], ["M9", 526.480, 59.880], ["M9", 526.480, 65.880], ["M9", 526.480, 71.880], ["M9", 526.480, 103.080], ["M9", 526.480, 109.080], ["M9", 526.480, 115.080], ["M9", 526.480, 146.280], ["M9", 526.480, 152.280], ["M9", 526.480, 158.280], ["M9", 526.480, 189.480], ["M9", 526.480, 195.480], ["M9", 526.480, 201.480], ["M9", 526.480, 232.680], ["M9", 526.480, 238.680], ["M9", 526.480, 244.680], ["M9", 526.480, 275.880], ["M9", 526.480, 281.880], ["M9", 526.480, 287.880], ["M9", 526.480, 319.080], ["M9", 526.480, 325.080], ["M9", 526.480, 331.080],
]
sources.VSS = [
  ["M9", 26.680, 16.680], ["M9", 26.680, 22.680], ["M9", 26.680, 28.680], ["M9", 26.680, 59.880], ["M9", 26.680, 65.880], ["M9", 26.680, 71.880], ["M9", 26.680, 103.080], ["M9", 26.680, 109.080], ["M9", 26.680, 115.080], ["M9", 26.680, 146.280], ["M9", 26.680, 152.280], ["M9", 26.680, 158.280], ["M9", 26.680, 189.480], ["M9", 26.680, 195.480], ["M9", 26.680, 201.480], ["M9", 26.680, 232.680], ["M9", 26.680, 238.680], ["M9", 26.680, 244.680], ["M9", 26.680, 275.880], ["M9", 26.680, 281.880], ["M9", 26.680, 287.880], ["M9", 26.680, 319.080], ["M9", 26.680, 325.080], ["M9", 26.680, 331.080],
  ["M9", 69.880, 16.680], ["M9", 69.880, 22.680], ["M9", 69.880, 28.680], ["M9", 69.880, 59.880], ["M9", 69.880, 65.880], ["M9", 69.880, 71.880], ["M9", 69.880, 103.080], ["M9", 69.880, 109.080], ["M9", 69.880, 115.080], ["M9", 69.880, 146.280], ["M9", 69.880, 152.280], ["M9", 69.880, 158.280], ["M9", 69.880, 189.480], ["M9", 69.880, 195.480], ["M9", 69.880, 201.480], ["M9", 69.880, 232.680], ["M9", 69.880, 238.680], ["M9", 69.880, 244.680], ["M9", 69.880, 275.880], ["M9", 69.880, 281.880], ["M9", 69.880, 287.880], ["M9", 69.880, 319.080], ["M9", 69.880, 325.080], ["M9", 69.880, 331.080],
  ["M9", 113.080, 16.680], ["M9", 113.080, 22.680], ["M9", 113.080, 28.680], ["M9", 113.080, 59.880], ["M9", 113.080, 65.880], ["M9", 113.080, 71.880], ["M9", 113.080, 103.080], ["M9", 113.080, 109.080], ["M9", 113.080, 115.080], ["M9", 113.080, 146.280], ["M9", 113.080, 152.280], ["M9", 113.080, 158.280], ["M9", 113.080, 189.480], ["M9", 113.080, 195.480], ["M9", 113.080, 201.480], ["M9", 113.080, 232.680], ["M9", 113.080, 238.680], ["M9", 113.080, 244.680], ["M9", 113.080, 275.880], ["M9", 113.080, 281.880], ["M9", 113.080, 287.880], ["M9", 113.080, 319.080], ["M9", 113.080, 325.080], ["M9", 113.080, 331.080],
  ["M9", 156.280, 16.680], ["M9", 156.280, 22.680], ["M9", 156.280, 28.680], ["M9", 156.280, 59.880], ["M9", 156.280, 65.880], ["M9", 156.280, 71.880], ["M9", 156.280, 103.080], ["M9", 156.280, 109.080], ["M9", 156.280, 115.080], ["M9", 156.280, 146.280], ["M9", 156.280, 152.280], ["M9", 156.280, 158.280], ["M9", 156.280, 189.480], ["M9", 156.280, 195.480], ["M9", 156.280, 201.480], ["M9", 156.280, 232.680], ["M9", 156.280, 238.680], ["M9", 156.280, 244.680], ["M9", 156.280, 275.880], ["M9", 156.280, 281.880], ["M9", 156.280, 287.880], ["M9", 156.280, 319.080], ["M9", 156.280, 325.080], ["M9", 156.280, 331.080],
  ["M9", 199.480, 16.680], ["M9", 199.480, 22.680], ["M9", 199.480, 28.680], ["M9", 199.480, 59.880], ["M9", 199.480, 65.880], ["M9", 199.480, 71.880], ["M9", 199.480, 103.080], ["M9", 199.480, 109.080], ["M9", 199.480, 115.080], ["M9", 199.480, 146.280], ["M9", 199.480, 152.280], ["M9", 199.480, 158.280], ["M9", 199.480, 189.480], ["M9", 199.480, 195.480], ["M9", 199.480, 201.480], ["M9", 199.480, 232.680], ["M9", 199.480, 238.680], ["M9", 199.480, 244.680], ["M9", 199.480, 275.880], ["M9", 199.480, 281.880], ["M9", 199.480, 287.880], ["M9", 199.480, 319.080], ["M9", 199.480, 325.080], ["M9", 199.480, 331.080],
  ["M9", 242.680, 16.680], ["M9", 242.680, 22.680], ["M9", 242.680, 28.680], ["M9", 242.680, 59.880], ["M9", 242.680, 65.880], ["M9", 242.680, 71.880], ["M9", 242.680, 103.080], ["M9", 242.680, 109.080], ["M9", 242.680, 115.080], ["M9", 242.680, 146.280], ["M9", 242.680, 152.280], ["M9", 242.680, 158.280], ["M9", 242.680, 189.480], ["M9", 242.680, 195.480], ["M9", 242.680, 201.480], ["M9", 242.680, 232.680], ["M9", 242.680, 238.680], ["M9", 242.680, 244.680], ["M9", 242.680, 275.880], ["M9", 242.680, 281.880], ["M9", 242.680, 287.880], ["M9", 242.680, 319.080], ["M9", 242.680, 325.080], ["M9", 242.680, 331.080],
  ["M9", 285.880, 16.680], ["M9", 285.880, 22.680], ["M9", 285.880, 28.680], ["M9", 285.880, 59.880], ["M9", 285.880, 65.880], ["M9", 285.880, 71.880], ["M9", 285.880, 103.080], ["M9", 285.880, 109.080], ["M9", 285.880, 115.080], ["M9", 285.880, 146.280], ["M9", 285.880, 152.280], ["M9", 285.880, 158.280], ["M9", 285.880, 189.480], ["M9", 285.880, 195.480], ["M9", 285.880, 201.480], ["M9", 285.880, 232.680], ["M9", 285.880, 238.680], ["M9", 285.880, 244.680], ["M9", 285.880, 275.880], ["M9", 285.880, 281.880], ["M9", 285.880, 287.880], ["M9", 285.880, 319.080], ["M9", 285.880, 325.080], ["M9", 285.880, 331.080],
  ["M9", 329.080, 16.680], ["M9", 329.080, 22.680], ["M9", 329.080, 28.680], ["M9", 329.080, 59.880], ["M9", 329.080, 65.880], ["M9", 329.080, 71.880], ["M9", 329.080, 103.080], ["M9", 329.080, 109.080], ["M9", 329.080, 115.080], ["M9", 329.080, 146.280], ["M9", 329.080, 152.280], ["M9", 329.080, 158.280], ["M9", 329.080, 189.480], ["M9", 329.080, 195.480], ["M9", 329.080, 201.480], ["M9", 329.080, 232.680], ["M9", 329.080, 238.680], ["M9", 329.080, 244.680], ["M9", 329.080, 275.880], ["M9", 329.080, 281.880], ["M9", 329.080, 287.880], ["M9", 329.080, 319.080], ["M9", 329.080, 325.080], ["M9", 329.080, 331.080],
  ["M9", 372.280, 16.680], ["M9", 372.280, 22.680], ["M9", 372.280, 28.680], ["M9", 372.280, 59.880], ["M9", 372.280, 65.880], ["M9", 372.280, 71.880], ["M9", 372.280, 103.080], ["M9", 372.280, 109.080], ["M9", 372.280, 115.080], ["M9", 372.280, 146.280], ["M9", 372.280, 152.280], ["M9", 372.280, 158.280], ["M9", 372.280, 189.480], ["M9", 372.280, 195.480], ["M9", 372.280, 201.480], ["M9", 372.280, 232.680], ["M9", 372.280, 238.680], ["M9", 372.280, 244.680], ["M9", 372.280, 275.880], ["M9", 372.280, 281.880], ["M9", 372.280, 287.880], ["M9", 372.280, 319.080], ["M9", 372.280, 325.080], ["M9", 372.280, 331.080],
  ["M9", 415.480, 16.680], ["M9", 415.480, 22.680], ["M9", 415.480, 28.680], ["M9", 415.480, 59.880], ["M9", 415.480, 65.880], ["M9", 415.480, 71.880], ["M9", 415.480, 103.080], ["M9", 415.480, 109.080], ["M9", 415.480, 115.080], ["M9", 415.480, 146.280], ["M9", 415.480, 152.280], ["M9", 415.480, 158.280], ["M9", 415.480, 189.480], ["M9", 415.480, 195.480], ["M9", 415.480, 201.480], ["M9", 415.480, 232.680], ["M9", 415.480, 238.680], ["M9", 415.480, 244.680], ["M9", 415.480, 275.880], ["M9", 415.480, 281.880], ["M9", 415.480, 287.880], ["M9", 415.480, 319.080], ["M9", 415.480, 325.080], ["M9", 415.480, 331.080],
  ["M9", 458.680, 16.680], ["M9", 458.680, 22.680], ["M9", 458.680, 28.680], ["M9", 458.680, 59.880], ["M9", 458.680, 65.880], ["M9", 458.680, 71.880], ["M9", 458.680, 103.080], ["M9", 458.680, 109.080], ["M9", 458.680, 115.080], ["M9", 458.680, 146.280], ["M9", 458.680, 152.280], ["M9", 458.680, 158.280], ["M9", 458.680, 189.480], ["M9", 458.680, 195.480], ["M9", 458.680, 201.480], ["M9", 458.680, 232.680], ["M9", 458.680, 238.680], ["M9", 458.680, 244.680], ["M9", 458.680, 275.880], ["M9", 458.680, 281.880], ["M9", 458.680, 287.880], ["M9", 458.680, 319.080], ["M9", 458.680, 325.080], ["M9", 458.680, 331.080],
  ["M9", 501.880, 16.680], ["M9", 501.880, 22.680], ["M9", 501.880, 28.680], ["M9", 501.880, 59.880], ["M9", 501.880, 65.880], ["M9", 501.880, 71.880], ["M9", 501.880, 103.080], ["M9", 501.880, 109.080], ["M9", 501.880, 115.080], ["M9", 501.880, 146.280], ["M9", 501.880, 152.280], ["M9", 501.880, 158.280], ["M9", 501.880, 189.480], ["M9", 501.880, 195.480], ["M9", 501.880, 201.480], ["M9", 501.880, 232.680], ["M9", 501.880, 238.680], ["M9", 501.880, 244.680], ["M9", 501.880, 275.880], ["M9", 501.880, 281.880], ["M9", 501.880, 287.880], ["M9", 501.880, 319.080], ["M9", 501.880, 325.080], ["M9", 501.880, 331.080],
]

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
from = ["u_reg_port.core_request", "u_csr.done"]
reason = "the register port's request level enters core_clk through the two flops of u_csr.u_request_sync, and the core's done level returns to reg_clk through the two flops of u_reg_port.u_done_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_wdata", "u_reg_port.core_we", "u_reg_port.core_word"]
reason = "address, write flag and data are loaded in reg_clk while no request is pending and held until done returns; the core reads them only in the cycle that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_csr.rdata"]
reason = "read data is held in core_clk registers from the access until the next request; the register port loads csr_rdata only when the synchronized done arrives"

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "registers are 32 bits wide at byte addresses, and the interface specification's register port ignores the low two address bits"

# Ports that the specification's budgets leave out: scan ports in mission mode, clocks and
# resets, and the functional ports while shifting. In mission mode a scan port carries nothing
# (scan_en is low), so its budget is 0.1 ns each way, which keeps its paths timed.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.1]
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
