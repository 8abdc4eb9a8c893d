include = "signoff/l0tp_part.limits.toml"
design = "designs/l0tp_part.json"

[files]
synth = "build/flow/l0tp_part/synth.v"
def = "build/flow/l0tp_part/final.def"
gds = "build/flow/l0tp_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l0tp_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l0tp_part.shift.sdc"]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "link_*"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ref_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "front_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "srch_*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "res_*"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "burst_*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "stat_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 15.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 15.0]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload,seed=1"
