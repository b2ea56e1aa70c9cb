# ---------------------------------------------------------------
# usfd.toml : sign-off configuration of the usfd macro
# ---------------------------------------------------------------

include = "signoff/usfd.limits.toml"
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
# Coverage
# ---------------------------------------------------------------

[[coverage.exclude]]
module = "usfd_ctrl"
text   = ["default: state_next = IDLE;"]
reason = "state code 7 is never loaded: the state register resets to IDLE and every named arm of the next-state logic yields a code from 0 to 6"
