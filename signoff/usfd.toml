# ---------------------------------------------------------------
# usfd.toml : sign-off configuration of the usfd macro
# ---------------------------------------------------------------

include = ["signoff/usfd.limits.toml", "signoff/usfd_power.toml"]
design  = "design.json"

[files]
synth = "build/usfd/synth.v"
odb   = "build/usfd/final.odb"
gds   = "build/usfd/final.gds"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/usfd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/usfd_shift.sdc"]

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# ---------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.meta"]
reason = "compute reset, asserted and released through its two-flop synchronizer, two clk edges after the pin"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_hrst_sync.meta", "u_hrst_sync.rst"]
reason = "fabric reset, asserted at once on the set pins of both stages of its two-flop synchronizer and released two hclk edges after the pin"

[[crossing]]
scheme = "reset"
from   = ["u_rst_sync.rst"]
reason = "the fabric side learns of the compute reset through a synchronizer of its own"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.req", "u_bridge.ack", "u_regs.irq_level"]
reason = "bridge request and acknowledge toggles and the interrupt level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.req_write", "u_ahb.req_addr", "u_ahb.req_wdata"]
to     = ["u_bridge.reg_write", "u_bridge.reg_addr", "u_bridge.reg_wdata"]
reason = "held while the request toggle is in flight; loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.rsp_rdata", "u_bridge.rsp_error"]
to     = ["u_ahb.hrdata", "u_ahb.error_first_q"]
reason = "held while the acknowledge toggle is in flight; loaded on the synchronized acknowledge"

# ---------------------------------------------------------------
# Structure
# ---------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "IDLE and BUSY both leave the slave idle, so only htrans[1] is read"

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched into eight chains after synthesis"
# ---------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------

[[coverage.exclude]]
module = "usfd_ctrl"
text   = ["default: state_next = IDLE;"]
reason = "state code 7 is never loaded: the state register resets to IDLE and every named arm of the next-state logic yields a code from 0 to 6"
