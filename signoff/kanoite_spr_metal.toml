# Kanoite-SPR top-level sign-off, metal-only fix of the plane address error on the link-weight ECO's top
include = "signoff/kanoite_spr.limits.toml"
design = "designs/kanoite_spr_metal.json"
patience = 3

# The ECO plane's views
[vars]
plane_views = "build/eco/kanoite_plane/views_route"

# The fixed RTL synthesized, and the fixed layout
[files]
synth = "build/metal/kanoite_spr/synth/kanoite_spr.v"
def = "build/metal/kanoite_spr/final/kanoite_spr.def"
gds = "build/metal/kanoite_spr/final/kanoite_spr.gds"

# One constraint file serves both modes; SIGNOFF_MODE selects the clock and case analysis
[[mode]]
name = "func"
sdc = ["constraints/kanoite_spr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kanoite_spr.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/fix_tree/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/fix_tree/models/fakeregfile_64x64.sv"]

[[macro]]
name = "kanoite_plane"
lef = "$plane_views/kanoite_plane.lef"
gds = "build/eco/kanoite_plane/final/kanoite_plane.gds"
lib = { slow = "$plane_views/kanoite_plane_SS.lib", typical = "$plane_views/kanoite_plane_TT.lib", fast = "$plane_views/kanoite_plane_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by place after synthesis"

# The reset pin is asynchronous and enters through the two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, asserted at once and released through the synchronizer"

# The sequence field of the header is written by the design, so the value sent in is never read
[[allow]]
what = "unread_input"
names = ["in_data[16]", "in_data[17]", "in_data[18]", "in_data[19]", "in_data[20]", "in_data[21]", "in_data[22]", "in_data[23]", "in_data[24]", "in_data[25]", "in_data[26]", "in_data[27]", "in_data[28]", "in_data[29]", "in_data[30]", "in_data[31]"]
reason = "beat 0 bits 31 to 16 receive the sequence number; the interface states that the value sent in is lost"

# The ECO build's routed top, against which the fix is judged
# The fix rewires spare cells that the top already holds, on M1 to M4 alone. Cells, places, fill, ports, pins,
# outline and the clock tree stay, and so do M5 to M7 with their vias, which carry the supply grid.
[frozen]
start = "build/eco/kanoite_spr/final/kanoite_spr.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]
reason = "a metal-only fix on spare cells, which keeps every base layer and the upper metal"

# Cost of the change: no cell may be added, removed, resized or moved, and only the nets of the fix, the error
# and address bits that it joins and the tie nets of the clusters that it takes are routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# A fix that drops the new term must fail the fix's bench run
[[fault]]
name = "drop_plane_error"
build = "patch --forward --batch --fuzz=0 build/eco/fix_tree/rtl/kanoite_config.sv tests/faults/drop_plane_error.patch"
fails = "bench"
