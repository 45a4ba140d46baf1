# Plane partition settings of the 1.2 GHz speed grade
# The grade keeps the released plane's footprint: outline, signal pins, macro places and routing layers. Its
# settings are the released ones, read first, and only what the grade changes stands below.

source [file join $::flow_dir kanoite_plane settings.tcl]

# Power grid
# At 833.3 ps the register files draw 1.6 mW in place of 1.5 and the cells' switching current grows with the
# clock, about 7% more current in all. The released grid read 0.997% of the plane's 1.0% share, its worst node
# on the M1 rail under a file clock buffer, halfway between two M5 straps 5.4 um apart. The grade puts an M5
# pair at every 2.7 um, on the same origin, which halves the rail between straps. The M6 straps are the plane's
# supply pins and the signal pins keep their places between them, so they stay as released.
set strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}

# Register file clock
# On the grade's tree the twelve nearest tree nets left the count macros 9.5 to 15.7 ps from their tap target,
# and after the last repair one of them stood 5.1 ps off the planned offset, past the 5 ps tolerance. Each file
# buffer tries the 24 nearest nets that arrive in the window.
set file_tap_tries 24

# The trunk's net is made a clock net, so that its wire is estimated on the clock layers like the tree's own.
# As a signal net its wire to the farthest bank read 20.7 ps and a 69 ps slew against 11.3 ps and 39 ps, so the
# far files took the root's net instead, slowed each other behind its BUFx6f, and one ended 5.4 ps late.
set file_trunk_clock_net 1

# BUFx4f is left out of the file buffers. On the root's net it gave branches 4 to 7 ps longer, which raise the
# offset, and 120 ps slews at the files' clock pins, and the taps did not settle (one file 6.2 ps off the plan).
set file_clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
