# Bangkok-DFR sign-off settings shared by release 4.0 and the eight-macro derivative

# The chip's floorplan places sixteen of these blocks, so outline, pins and pin
# order are held to release 1.0's layout, built from its commit.
[frozen]
start = "build/release-1.0/dfr_top.def"
keep = ["outline", "pins", "pin_order"]
reason = "the chip floorplan places sixteen blocks of the release 1.0 outline and pins"

# port drivers and loads from the plan
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# scan data ports in the functional mode: chain 15's on pclk like the APB
# ports, since its flops are all on pclk, the others like the west edge ports
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.355]

# every port in shift and capture mode is timed on scan_clk at the scan budget
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized by reset_sync in both domains"

# In capture both reset_sync chains run on scan_clk, and their outputs are
# held inactive by scan_mode; the raw resets still reach the first stages.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["capture"]
reason = "asynchronous reset inputs into the first stage of reset_sync in both trees, whose outputs scan_mode holds inactive in capture; the tester holds both resets at 1 through the capture cycle"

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

# inputs that the specification ignores
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "accesses are word aligned and every access is allowed, so the byte address bits 1:0 and the protection bits are not read"

# scan is stitched in layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"


# Deliberate faults of the force_bdi logic (revision 3), each caught by the bench
[[fault]]
patch = "tests/faults/force_bdi_no_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/force_bdi_no_strobe.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/force_bdi_read_bit0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/force_bdi_path_unforced.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/force_bdi_tcm_level0_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/force_bdi_outside_strobe.patch"
fails = "bench"

# Deliberate faults of the monitor rules, each caught by the monitor rules
# bench in the simulator at two, one and no TCM levels. The target's echoed
# recipe holds the word FAILED, so each names the bench's own error line.
[[fault]]
patch = "tests/faults/dm_stop_on_level.patch"
command = "make monitor-rules"
says = "error: DM_PATH of slice 0 after the strobe"

[[fault]]
patch = "tests/faults/tcm_check_on_results_strobe.patch"
command = "make monitor-rules"
says = "error: INT_STATUS after a rehunt at P-3"

[[fault]]
patch = "tests/faults/filter_clear_wins.patch"
command = "make monitor-rules"
says = "error: INT_STATUS after a rehunt at P-3"

# Deliberate fault of the counter clock gate, caught by the bench
[[fault]]
patch = "tests/faults/counter_gate_no_follow.patch"
fails = "bench"

# A history readout between the row 2 and row 3 overhead words, with row 3
# overhead that changes from one MFAS to the next: with the macros' clocks
# gated, a read at the wrong overhead word shows only there
[[extra_bench]]
top = "history_window_tb"
files = ["tests/benches/history_window_tb.sv"]
plusargs = []

# Delay measurement against a restart, a far end that already sends the new
# bit, and echoes that come after a measurement has completed or was aborted,
# a rehunt whose loss of frame meets the row 2 check, and a core reset in the
# middle of a defect's persistence count: a count that stops on the level of
# the received bit or goes on after it ended, a last locked word that loses its
# TCM counts and defect samples, or a persistence count that outlives the
# reset, shows only there
[[extra_bench]]
top = "monitor_rules_tb"
files = ["tests/benches/monitor_rules_tb.sv"]
plusargs = ["+test=restart", "+test=constant", "+test=rehunt", "+test=after_done", "+test=core_reset"]
