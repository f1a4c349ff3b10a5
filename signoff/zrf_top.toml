include = "signoff/zrf_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/zrf_top/01_synth.v"
def = "build/zrf_top/08_finish.def"
gds = "build/zrf_top/08_finish.gds"

# clock insertion, and power no higher than release 1.1 on the locked workloads
[[goal]]
figure = "clock_latency_ns"
max = 5.5

[[goal]]
figure = "power_mw"
max = 219.55

[[goal]]
figure = "clock_power_mw"
max = 16.14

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
reason = "the core reset is asserted at any time and released through the core reset synchronizer and the fabric's reset flag synchronizer; its assertion sets that flag at once, asynchronously to fab_clk, and each state that a late flag can leave in the fabric state machine (RESPOND, ERROR, PENDING or WAIT_ACK, from WAIT_ACK with the acknowledge seen) ends the transfer with ERROR or with the response that the core had returned"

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
  ["met5", 1.0, 60.88], ["met5", 3289.0, 60.88],
  ["met5", 1.0, 160.88], ["met5", 3289.0, 160.88],
  ["met5", 1.0, 260.88], ["met5", 3289.0, 260.88],
  ["met5", 1.0, 360.88], ["met5", 3289.0, 360.88],
  ["met5", 1.0, 454.93], ["met5", 3289.0, 454.93],
  ["met5", 1.0, 460.88], ["met5", 3289.0, 460.88],
  ["met5", 1.0, 560.88], ["met5", 3289.0, 560.88],
  ["met5", 1.0, 660.88], ["met5", 3289.0, 660.88],
  ["met5", 1.0, 760.88], ["met5", 3289.0, 760.88],
  ["met5", 1.0, 860.88], ["met5", 3289.0, 860.88],
  ["met5", 1.0, 960.88], ["met5", 3289.0, 960.88],
  ["met5", 1.0, 1060.88], ["met5", 3289.0, 1060.88],
  ["met5", 1.0, 1126.77], ["met5", 3289.0, 1126.77],
  ["met5", 1.0, 1160.88], ["met5", 3289.0, 1160.88],
  ["met5", 1.0, 1260.88], ["met5", 3289.0, 1260.88],
  ["met5", 1.0, 1360.88], ["met5", 3289.0, 1360.88],
  ["met5", 1.0, 1460.88], ["met5", 3289.0, 1460.88],
  ["met5", 1.0, 1560.88], ["met5", 3289.0, 1560.88],
]
sources.VSS = [
  ["met5", 1.0, 10.88], ["met5", 3289.0, 10.88],
  ["met5", 1.0, 110.88], ["met5", 3289.0, 110.88],
  ["met5", 1.0, 210.88], ["met5", 3289.0, 210.88],
  ["met5", 1.0, 310.88], ["met5", 3289.0, 310.88],
  ["met5", 1.0, 410.88], ["met5", 3289.0, 410.88],
  ["met5", 1.0, 451.53], ["met5", 3289.0, 451.53],
  ["met5", 1.0, 510.88], ["met5", 3289.0, 510.88],
  ["met5", 1.0, 610.88], ["met5", 3289.0, 610.88],
  ["met5", 1.0, 710.88], ["met5", 3289.0, 710.88],
  ["met5", 1.0, 810.88], ["met5", 3289.0, 810.88],
  ["met5", 1.0, 910.88], ["met5", 3289.0, 910.88],
  ["met5", 1.0, 1010.88], ["met5", 3289.0, 1010.88],
  ["met5", 1.0, 1110.88], ["met5", 3289.0, 1110.88],
  ["met5", 1.0, 1130.17], ["met5", 3289.0, 1130.17],
  ["met5", 1.0, 1210.88], ["met5", 3289.0, 1210.88],
  ["met5", 1.0, 1310.88], ["met5", 3289.0, 1310.88],
  ["met5", 1.0, 1410.88], ["met5", 3289.0, 1410.88],
  ["met5", 1.0, 1510.88], ["met5", 3289.0, 1510.88],
  ["met5", 1.0, 1610.88], ["met5", 3289.0, 1610.88],
]
