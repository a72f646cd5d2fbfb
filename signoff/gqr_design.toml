# modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/gqr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gqr_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/gqr_capture.sdc"]

# memories: the platform's LEF, the run-time Liberty copies without clock-pin energy, the project's models
[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "build/views/fakeram7_64x28.lib" }
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "build/views/fakeram_256x128.lib" }
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "build/views/fakeram7_128x64.lib" }
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_32x46.lef"
lib = { typical = "build/views/fakeram_32x46.lib" }
model = ["rtl/macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/views/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in by the layout flow; the RTL ties scan_out low"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset port enters its domain through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "test mode hands each reset straight from its port to the registers, and the tester drives it in step with the clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.reg_request_q*", "u_reg_port.core_ack_q*", "u_reg_port.core_busy_q*"]
reason = "request, acknowledge and busy of the four-phase handshake between reg_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write_q*", "u_reg_port.request_addr_q*", "u_reg_port.request_wdata_q*",
        "u_reg_port.response_rdata_q*", "u_reg_port.response_err_q*"]
reason = "held access and response words, taken only after the synchronized request or acknowledge"

# lockup latches and unread inputs
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between shift groups and into the reg_clk registers, open while the launching clock is low"

[[allow]]
what = "unread_input"
names = ["fill_rsp_data[1]", "fill_rsp_data[2]", "fill_rsp_data[3]", "fill_rsp_data[4]", "fill_rsp_data[5]",
         "fill_rsp_data[6]", "fill_rsp_data[7]"]
reason = "bits 7:1 of a fetched line can only be bits 7:1 of a descriptor, which are reserved in an ST entry, a stage-2 entry and a CD alike"
