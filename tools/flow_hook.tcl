# Layout hooks

# Repair hold only at the endpoints under the margin
# By default the repair also pads endpoints that already meet the margin. On the top's delay line that put a
# delay cell on 433 stage-to-stage hops whose hold met the margin by 2 ps or more.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Turn the router's crosstalk repairs on nets into and over hardened blocks on (1) or off (0)
# They buffer for slews that switching neighbours could cause, which no sign-off limit asks for. The setting is
# kept in the database.
proc set_noise_cures {on} {
    set_signoff_parts -noise_cures $on
}
