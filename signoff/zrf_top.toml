include = "signoff/zrf_top.limits.toml"
design = "design.json"

[files]
synth = "build/zrf_top/01_synth.v"
def = "build/zrf_top/08_finish.def"
gds = "build/zrf_top/08_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/zrf_top_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/zrf_top_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zrf_top_shift.sdc"]

# The flow reads the SRAM abstracts with antenna gate areas on their inputs.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/zrf_top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/zrf_sram_fault_pkg.sv", "tb/models/zrf_sram_model.sv",
  "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/zrf_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/zrf_sram_fault_pkg.sv", "tb/models/zrf_sram_model.sv",
  "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "zrf_quad"
lef = "build/zrf_quad/zrf_quad.lef"
gds = "build/zrf_quad/08_finish.gds"
lib = { slow = "build/zrf_quad/zrf_quad_slow.lib", typical = "build/zrf_quad/zrf_quad_typical.lib", fast = "build/zrf_quad/zrf_quad_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan, stitches the top's chains after placement and gates every chain end with scan_en"

# The core reset clears the bridge's request flop at once. That flop is no
# synchronizer, and its data input is low for the two fabric cycles in which
# the reset flag passes its synchronizer.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_ahb.bridge_req"]
modes = ["func", "bist"]
reason = "the raw core reset clears the request flop, whose data input stays low until the synchronized reset flag has fallen"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "the core reset is asserted at any time and released through the core reset synchronizer and the fabric's reset flag synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bridge_req"]
to = ["u_regs.u_request_sync.stage1_q"]
reason = "bridge request into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.bridge_ack"]
to = ["u_ahb.u_ack_sync.stage1_q"]
reason = "bridge acknowledge into the fabric"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bridge_addr", "u_ahb.bridge_write", "u_ahb.bridge_size", "u_ahb.bridge_wdata"]
reason = "the payload loads with the request and holds until the acknowledge, and the core reads it behind its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bridge_rdata", "u_regs.bridge_error"]
reason = "read data and error load with the acknowledge and hold while it is high, and the fabric takes them behind its synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats sequential and non-sequential transfers alike"

# the board side of every port, as in the constraints
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# HRESETn is released by the fabric and timed like the other AHB inputs.
[[timing.port]]
name = "fab_rst_n"
modes = ["func", "bist"]
input_ns = [0.0, 8.0]

# Scan ports carry data only in shift mode and keep a light budget in the others.
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 2.0]

# The tester drives the inputs within a quarter shift period after the edge
# and strobes the outputs a quarter period before the next one.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [10.0, 10.0]

# The SRAM views limit these inputs to 0.04 ns, which no cell meets, and the
# constraints hold them to the design's 0.5 ns instead.
[[timing.macro_pin]]
name = ["u_mask_q*.u_macro/addr0*", "u_mask_q*.u_macro/addr1*", "u_mask_q*.u_macro/wmask0*",
  "u_offset_table.u_macro/addr0*", "u_offset_table.u_macro/addr1*", "u_offset_table.u_macro/wmask0*"]
reason = "the SRAM characterization ends at 0.04 ns of input slew"

# met5 strap ends on the west and east edges
[power]
sources.VDD = [
  ["met5", 1.0, 67.48], ["met5", 3489.0, 67.48],
  ["met5", 1.0, 167.48], ["met5", 3489.0, 167.48],
  ["met5", 1.0, 267.48], ["met5", 3489.0, 267.48],
  ["met5", 1.0, 367.48], ["met5", 3489.0, 367.48],
  ["met5", 1.0, 461.83], ["met5", 3489.0, 461.83],
  ["met5", 1.0, 467.48], ["met5", 3489.0, 467.48],
  ["met5", 1.0, 567.48], ["met5", 3489.0, 567.48],
  ["met5", 1.0, 667.48], ["met5", 3489.0, 667.48],
  ["met5", 1.0, 767.48], ["met5", 3489.0, 767.48],
  ["met5", 1.0, 867.48], ["met5", 3489.0, 867.48],
  ["met5", 1.0, 967.48], ["met5", 3489.0, 967.48],
  ["met5", 1.0, 1067.48], ["met5", 3489.0, 1067.48],
  ["met5", 1.0, 1133.67], ["met5", 3489.0, 1133.67],
  ["met5", 1.0, 1167.48], ["met5", 3489.0, 1167.48],
  ["met5", 1.0, 1267.48], ["met5", 3489.0, 1267.48],
  ["met5", 1.0, 1367.48], ["met5", 3489.0, 1367.48],
  ["met5", 1.0, 1467.48], ["met5", 3489.0, 1467.48],
  ["met5", 1.0, 1567.48], ["met5", 3489.0, 1567.48],
  ["met5", 1.0, 1667.48], ["met5", 3489.0, 1667.48],
]
sources.VSS = [
  ["met5", 1.0, 17.48], ["met5", 3489.0, 17.48],
  ["met5", 1.0, 117.48], ["met5", 3489.0, 117.48],
  ["met5", 1.0, 217.48], ["met5", 3489.0, 217.48],
  ["met5", 1.0, 317.48], ["met5", 3489.0, 317.48],
  ["met5", 1.0, 417.48], ["met5", 3489.0, 417.48],
  ["met5", 1.0, 458.43], ["met5", 3489.0, 458.43],
  ["met5", 1.0, 517.48], ["met5", 3489.0, 517.48],
  ["met5", 1.0, 617.48], ["met5", 3489.0, 617.48],
  ["met5", 1.0, 717.48], ["met5", 3489.0, 717.48],
  ["met5", 1.0, 817.48], ["met5", 3489.0, 817.48],
  ["met5", 1.0, 917.48], ["met5", 3489.0, 917.48],
  ["met5", 1.0, 1017.48], ["met5", 3489.0, 1017.48],
  ["met5", 1.0, 1117.48], ["met5", 3489.0, 1117.48],
  ["met5", 1.0, 1137.07], ["met5", 3489.0, 1137.07],
  ["met5", 1.0, 1217.48], ["met5", 3489.0, 1217.48],
  ["met5", 1.0, 1317.48], ["met5", 3489.0, 1317.48],
  ["met5", 1.0, 1417.48], ["met5", 3489.0, 1417.48],
  ["met5", 1.0, 1517.48], ["met5", 3489.0, 1517.48],
  ["met5", 1.0, 1617.48], ["met5", 3489.0, 1617.48],
  ["met5", 1.0, 1717.48], ["met5", 3489.0, 1717.48],
]
