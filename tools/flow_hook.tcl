# Layout hooks

# Repair hold only at the endpoints under the margin
# By default the repair also pads endpoints that already meet the margin. On the top's delay line that put a
# delay cell on 433 stage-to-stage hops whose hold met the margin by 2 ps or more.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
