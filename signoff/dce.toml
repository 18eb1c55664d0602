include = "signoff/dce.limits.toml"
design = "design.json"
# Two-port macros over 5.5 mm2 make DRC, LVS and extraction slow.
patience = 3

# ------------------------------------------------------------ implementation views
[files]
synth = "build/flow/base/synth.v"
odb   = "build/flow/orfs/results/ihp-sg13g2/dce/base/6_final.odb"
gds   = "build/flow/orfs/results/ihp-sg13g2/dce/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------ modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ------------------------------------------------------------ scan enable
# The tester drives test_se in step with the scan clock, as it drives the
# other ports in shift.
[[timing.port]]
name = ["test_se"]
modes = ["shift"]
input_ns = [0.0, 10.0]

# ------------------------------------------------------------ crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_apb_bridge.u_apb_reset_sync.stage_last", "u_apb_bridge.ack"]
reason = "APB bridge request and acknowledge levels and the APB half's reset state, through a two-stage dce_sync in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage_last"]
modes = ["func", "bist"]
reason = "the core's reset state clears the APB half's dce_reset_sync asynchronously, which releases it through two pclk stages, so that the APB half sees a core reset at once however short it is"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_write", "u_apb_bridge.req_addr", "u_apb_bridge.req_wdata", "u_apb_bridge.resp_rdata", "u_apb_bridge.resp_error"]
reason = "request held from start until the acknowledge and response held until the request falls, each sampled only after the synchronized level"

[[crossing]]
scheme = "synchroniser"
from = ["bist_mode"]
reason = "asynchronous mode pin, synchronized into the core domain before the engine acts on it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "each reset asserts asynchronously and is released through a dce_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives every flop's reset directly"

# ------------------------------------------------------------ inserted test logic
[[inserted]]
hold = { test_se = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the functional comparison holds shift and test mode off"

# ------------------------------------------------------------ coverage exclusions
[[coverage.exclude]]
module = "dce_reset_sync"
text = ["test_mode ? rst_in_n : stage_last"]
reason = "the reset bypass is selected only in scan test mode, and every bench run holds test_mode at 0 as in function and BIST; scan is checked on the netlist by make check-scan"

[[coverage.exclude]]
module = "dce_sram_*"
text = ["test_mode ? wr_data : dout"]
reason = "the X-bounding path of the macro capture flops is selected only in scan test mode, and every bench run holds test_mode at 0 as in function and BIST"

[[coverage.exclude]]
module = "dce_release"
text = ["head_age != 32'hFFFF_FFFF"]
reason = "the head age counter saturates only after one entry has waited 2^32 - 1 cycles at the head, over 34 s at 125 MHz, far longer than any bench run"

[[coverage.exclude]]
module = "dce_sweep"
text = ["~start & ~window_load"]
reason = "a bitmap read is granted only while CLONE is 1 and returns 4 cycles later, and a start or a window load in that cycle would need CLONE cleared and a second register write within those 4 cycles; the APB crossing puts at least 20 core cycles between two register writes at 50 MHz"

# ------------------------------------------------------------ power basis
# The peak window of the workload run keeps only one stripe bank busy in a
# cycle, so each macro is brought to full activity on top of the simulation:
# a read on port A and a write on port B every cycle for a two-port macro
# (36.0 + 42.3 pJ at typical), a write every cycle for a bitmap macro
# (80.0 pJ), at 125 MHz.
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 9.79
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 10.0

# ------------------------------------------------------------ layout decks
# The kit's extra rule decks are left out, as at a release of a design over
# 10,000 cells. In signoff-02 two of them ran single threaded for over
# 2 h 20 min without ending, and the run had no verdict.
[decks]
extra_rules = false
