# Bangkok-DFR sign-off settings shared by release 1.0 and revision 2

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# port drivers and loads from the plan
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# scan data ports in the functional mode: timed like the other clk_core ports
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.355]

# every port in shift mode is timed on scan_clk at the scan budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized by reset_sync in both domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req"]
reason = "four-phase request from the APB bridge into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_core.ack", "u_csr_core.core_ready", "u_csr_core.irq_level"]
reason = "acknowledge, core-ready level and interrupt level from clk_core into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_write", "u_apb_bridge.req_address", "u_apb_bridge.req_wdata", "u_apb_bridge.req_strobe"]
reason = "access held in pclk registers while the request is high; the core reads it after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr_core.rsp_rdata", "u_csr_core.rsp_error"]
reason = "response held in clk_core registers while the acknowledge is high; the bridge reads it after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_apb_bridge.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the APB domain's scan chain, stitched in layout, ends on an APB register that drives scan_out[15]; in functional mode the scan outputs carry nothing that is sampled, and the tester reads them only in shift mode on scan_clk"

# inputs that the specification ignores
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "accesses are word aligned and every access is allowed, so the byte address bits 1:0 and the protection bits are not read"

# history macros: our model replaces the kit's OR-ing write
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# scan is stitched in layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

[power]
mode = "func"
workload = "test=workload"
