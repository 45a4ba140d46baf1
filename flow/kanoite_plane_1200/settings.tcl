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
