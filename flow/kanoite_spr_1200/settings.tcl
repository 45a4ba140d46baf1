# Top level settings of the 1.2 GHz speed grade
# The grade keeps the released top's footprint: outline, notch, signal pins, the planes' and the sequence
# macro's places and the routing layers. Its settings are the released ones, read first, and only what the
# grade changes stands below.

source [file join $::flow_dir kanoite_spr settings.tcl]

# Power grid
# With each plane pin's load at its worst via, the released top read 1.96% of its 2.0% share, and the grade's
# 7% more current would take it to 2.09%. The busiest pin's drop grows with the gap between two M7 crossings, so
# the pairs over the plane columns stand 78 to the 249.13 um that 70 spanned, 3.194 um apart, from the same
# origin: the outer pin ends keep their straps, and the last pair of each column stands within 0.22 um of the
# plane's spine edge. The grade's plane has M5 straps up to 2.4 um from its spine edge, where the released one
# stopped 4.85 um short of it. At 3.114 um the last pair stood 2.6 um inside the spine edge, so the loads of the
# last M5 strap lay beyond it and left their pin one way only (3.15% at the worst via). The spine keeps its
# pairs at 10.677 um, whose places the notch-floor pins avoid, so that those pins keep theirs.
set strap_m7 {width 0.544 spacing 0.072 pitch 10.677 offset 4.272 plane_pitch 3.194}

# Rank stage clock
# At 833.3 ps the rank unit's first stage, from the counts and the source select into the stage registers, missed
# setup by 34.4 ps after the tree, while the paths out of the stage registers kept 24 ps or more. The stage
# registers are the ones behind the stage clock gate, so the gate is tapped from a later tree net, which clocks
# them 30 ps after the registers' mean at SS. The specification derives the offset. The check after the tree
# holds it within 10 ps, and hold into the stage registers is repaired at FF like any other path.
set gate_offsets {u_spine.u_rank.u_stage_gate.u_cell 30.0}
set gate_offset_tolerance 10.0
set gate_tap_window 80.0
set gate_tap_tries 24

# Scan enable branch
# The planes take scan_en at 55% of the period, 458.3 ps, which leaves 103.3 ps from the die pin's 355 ps budget
# to the four plane pins. Both levels' constraints hold scan_en constant in both modes (0 in func, 1 in shift),
# so sign-off never times it. Only the layout's mode-less view leaves it free, so that the shift paths get hold
# repair, and times it at the functional period, 833.3 ps. There the released branch of RVT buffers missed by
# 38 ps after the tree, by the placement's wire estimate, and the repair after the tree chased that miss across
# the spine. SLVT buffers of the largest size take 10 ps off it, and the routed wires meet it.
set branch_buffer BUFx24_ASAP7_75t_SL

# Crosstalk repairs
# On global routes the router's own repairs against crosstalk on wires into and over the planes, which no
# sign-off limit asks for, put in 7,300 to 24,000 buffers in three runs, filled the spine's rows and overflowed
# west of the sequence macro, where the notch-floor wires leave. The grade turns them off. Slew, capacitance
# and timing repairs stay.
set noise_cures 0

# Repair margins on the routed database
# At 833.3 ps the routed top came out with 2.5 ps of setup on the ingress paths into the configuration
# registers, where the released top kept setup repair to missed paths. The grade repairs the routed top to
# 10 ps of setup.
set routed_setup_margin 10.0

# Notch floor
# In the grade's routed top a via of a delay-line net stood 0.071 um below the notch floor over the sequence
# macro, where no pin stands, and sign-off's routing check measured it against the notch (0.072 um asked). The
# notch obstruction on the pin layers stays at the floor outside 0.1 um of each pin.
set notch_guard_margin 0.1
