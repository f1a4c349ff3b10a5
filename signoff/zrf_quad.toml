include = "signoff/zrf_quad.limits.toml"
design = "designs/zrf_quad.json"

[files]
synth = "build/zrf_quad/01_synth.v"
def = "build/zrf_quad/08_finish.def"
gds = "build/zrf_quad/08_finish.gds"

# clock insertion, and power no higher than release 1.1 on the locked workloads
[[goal]]
figure = "clock_latency_ns"
max = 2.2

[[goal]]
figure = "power_mw"
max = 9.505

[[goal]]
figure = "clock_power_mw"
max = 2.514

[[mode]]
name = "func"
sdc = ["constraints/zrf_quad_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zrf_quad_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches the chains after placement"

# the top's repeaters drive every input and load every output
[[timing.port]]
name = "*"
input_ns = [0.5, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
against = "mean"

[[timing.port]]
name = "ring_*"
input_ns = [0.5, 5.0]

[[timing.port]]
name = "trk_*"
input_ns = [0.5, 5.0]

[[timing.port]]
name = "mask_*"
input_ns = [0.5, 5.0]

[[timing.port]]
name = "rst_n"
input_ns = [0.5, 5.0]

[[timing.port]]
name = "res_*"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.5, 5.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 5.0]
