# ----------------------------------------------------------------------------
# guadiana_ixe_eco_950.toml
# Sign-off configuration of release 2.1 at 950 MHz, the ECO on the release
# 2.0 base
# ----------------------------------------------------------------------------

include = ["signoff/guadiana_ixe_950.limits.toml", "signoff/guadiana_ixe_eco_common.toml"]
design  = "eco/design.json"
patience = 4

# Equivalence compares the layout with the release 2.0 layout's netlist with
# the patch added. make eco-compare proves that netlist equal to the patched
# RTL's synthesis, and make eco-synth-equiv the synthesis equal to the patched
# RTL.
[files]
synth = "build/guadiana_ixe_eco/compare/in/hybrid.v"
def   = "build/guadiana_ixe_eco/layout/final.def"
gds   = "build/guadiana_ixe_eco/layout/final.gds"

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
