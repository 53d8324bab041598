# ============================================================================
# l2s.toml : sign-off configuration of the slice
# ============================================================================

include = "signoff/l2s.limits.toml"
design = "design.json"
patience = 2

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/l2s/1_synth.v"
def   = "build/l2s/6_final.def"
gds   = "build/l2s/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros: kit SRAMs with the project's simulation models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

[[macro]]
name  = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ----------------------------------------------------------------------------

# Scan ports are tested at 100 MHz; they get a third of the core period.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name   = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

# The functional budgets hold in shift mode too.
[[timing.port]]
name      = "xbar_*"
modes     = ["shift"]
input_ns  = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "fab_*"
modes     = ["shift"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "notice_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_epoch_ctrl.clear_request_q", "u_epoch_ctrl.core_up_q", "u_epoch_ctrl.freeze_request_q", "u_notice.clear_ack_q", "u_notice.freeze_ack_q", "u_notice.notice_up_q"]
reason = "freeze and clear toggles each way and each domain's up state, one two-flop synchroniser a bit"

[[crossing]]
scheme = "qualified"
from   = ["u_epoch_ctrl.seeds_filter_q", "u_epoch_ctrl.freeze_select_q", "u_epoch_ctrl.clear_select_q"]
reason = "filter select and seeds are written before their toggle is sent and held until it is acknowledged; the notice side uses them only under the synchronised toggle"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.stage1_q"]
modes  = ["func"]
reason = "asynchronous core reset pin into its own reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["rst_notice_n"]
to     = ["u_notice_reset.stage1_q"]
modes  = ["func"]
reason = "asynchronous notice reset pin into its own reset synchroniser"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["xbar_req_addr[0]", "xbar_req_addr[1]", "xbar_req_addr[2]", "xbar_req_addr[3]", "xbar_req_addr[4]", "xbar_req_addr[5]", "notice_addr[0]", "notice_addr[1]", "notice_addr[2]", "notice_addr[3]", "notice_addr[4]"]
reason = "the line offset of a request and the slice select of a notice carry no information inside one slice"
