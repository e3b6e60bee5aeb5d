# ----------------------------------------------------------------------------
# pnr_hooks.tcl
# laypnr options that the layout stages call by proc
# ----------------------------------------------------------------------------

# Hold repair on the endpoints that miss the margin only. Without
# -hold_missed_only laypnr also pads endpoints that already meet it, which
# cost 1,361 of the 1,520 buffers at global route on the release 1.1 layout.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
