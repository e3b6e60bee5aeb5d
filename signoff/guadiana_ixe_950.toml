# ----------------------------------------------------------------------------
# guadiana_ixe_950.toml
# Sign-off configuration of the 950 MHz grade
# ----------------------------------------------------------------------------

include = ["signoff/guadiana_ixe_950.limits.toml", "signoff/guadiana_ixe_common.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/guadiana_ixe/synth/guadiana_ixe.v"
def   = "build/guadiana_ixe/layout/final.def"
gds   = "build/guadiana_ixe/layout/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/guadiana_ixe.sdc"]
vars = { IXE_MODE = "func", IXE_GRADE = "950" }

[[mode]]
name = "shift"
sdc  = ["constraints/guadiana_ixe.sdc"]
vars = { IXE_MODE = "shift", IXE_GRADE = "950" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload runs at this grade's period. The bench takes the first
# period_ns it is given, so this one stands ahead of the design's 1.176 ns.
[power]
workload = "test=workload +period_ns=1.052"

# ----------------------------------------------------------------------------
# Goals of the specification (section 11.4)
# ----------------------------------------------------------------------------

# Hold at FF in both modes, for the parent's flat timing
[[goal]]
figure = "hold_slack_ns"
min    = 0.005
