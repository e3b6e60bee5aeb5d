# ----------------------------------------------------------------------------
# guadiana_ixe.toml
# Sign-off configuration of the exchange engine
# ----------------------------------------------------------------------------

include = ["signoff/guadiana_ixe.limits.toml", "signoff/guadiana_ixe_common.toml"]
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
vars = { IXE_MODE = "func", IXE_GRADE = "850" }

[[mode]]
name = "shift"
sdc  = ["constraints/guadiana_ixe.sdc"]
vars = { IXE_MODE = "shift", IXE_GRADE = "850" }

# ----------------------------------------------------------------------------
# Goals of the specification (section 11.4)
# ----------------------------------------------------------------------------

# The layout is built for 950 MHz, so setup here keeps the +50 ps of
# releases 1.0 to 1.4
[[goal]]
figure = "setup_slack_ns"
min    = 0.050

# Hold at FF in both modes, for the parent's flat timing
[[goal]]
figure = "hold_slack_ns"
min    = 0.005
