# Receive queue sign-off, 48-slot derivative rtxq48
include = "signoff/rtxq48.limits.toml"
design = "design_rtxq48.json"
patience = 4

[vars]
build = "build/rtxq48"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[timing]
max_fanout = 8
max_slew_ns = 0.75

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in before the power grid and stitched by location after global placement, which rewires scan_in and the tied scan_out"

# APB inputs that no register decodes
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "the registers are 32-bit words at word-aligned addresses, so the two byte-address bits are not decoded"

[[allow]]
what = "unread_input"
names = ["apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "no register has a writable field above bit 20, so these write-data bits are ignored as the register map states"

# Level requests and acknowledges of the enable and counter handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.enable_request", "u_apb_regs.counter_request", "u_core_cfg.cfg_active", "u_stat_counters.counter_acknowledge"]
reason = "request and acknowledge levels, each through a two-stage synchronizer into the other clock"

# Configuration copy, held while the enable request is high
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_link_n", "u_apb_regs.core_link_r", "u_apb_regs.core_link_q", "u_apb_regs.bound_config", "u_apb_regs.tick_config"]
reason = "held data without a reset, loaded only in the pclk edge in which the enable request rises and taken once the synchronized enable request is seen"

# Counter index, held until the acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.counter_index"]
reason = "held data without a reset, loaded only in the pclk edge in which the counter request rises, stable while it is high and taken when the synchronized request is seen"

# Counter snapshot, held while the acknowledge is high
[[crossing]]
scheme = "qualified"
from = ["u_stat_counters.counter_snapshot"]
reason = "held data without a reset, stable while the counter acknowledge is high and through a core reset, and read once the synchronized acknowledge is seen"

# Reset pins into their synchronizers, rst_n also into the first stage of the
# APB domain's core reset view, whose second stage has no reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_core_reset_apb.stage1"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-stage synchronizer on clk; on pclk the first stage alone is cleared, and only the second stage, which has no reset, is read as data"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-stage synchronizer on pclk"

# Coverage point that no legal APB access reaches
[[coverage.exclude]]
module = "apb_regs"
text = ["end else if (!response_ready) begin"]
reason = "the implied else needs apb_sel at 1 and apb_enable at 0 while apb_ready is 1, which is a setup phase of two pclk cycles, and AMBA APB3 holds the setup phase for exactly one"

[power]
workload = "test=workload"

# Own check: the four-state simulation finds an unknown control output
[[fault]]
name = "xcheck_slverr_unknown"
patch = "tests/faults/xcheck_slverr_unknown.patch"
command = "tests/xcheck/run.sh design_rtxq48.json"
says = "xcheck: FAIL"
