# Commands and options of laypnr that the routed hold round on sign-off's parasitics
# (flow/lib/signoff_eco.tcl) needs and OpenROAD does not have. Sourced by that stage only, so that a
# change here redoes that stage alone.

# Hold repair of the endpoints under the margin only
# Without -hold_missed_only the repair also pads endpoints that meet the margin narrowly: on release
# 1.2's layout of revision A timed on the kit's library it added 310 buffers for 5 endpoints under
# the margin, and 4 with it (run r14).
proc repair_hold_under_margin {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
