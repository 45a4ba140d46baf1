# Kanoite-SPR top-level sign-off, link-weight ECO
include = "signoff/kanoite_spr.limits.toml"
design = "designs/kanoite_spr_eco.json"
patience = 3

# The ECO plane's views
[vars]
plane_views = "build/eco/kanoite_plane/views_route"

[files]
synth = "build/eco/kanoite_spr/synth/kanoite_spr.v"
def = "build/eco/kanoite_spr/final/kanoite_spr.def"
gds = "build/eco/kanoite_spr/final/kanoite_spr.gds"

# One constraint file serves both modes; SIGNOFF_MODE selects the clock and case analysis
[[mode]]
name = "func"
sdc = ["constraints/kanoite_spr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kanoite_spr.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/tree/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/tree/models/fakeregfile_64x64.sv"]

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

# The frozen routed top, against which the ECO is judged
# The start is the frozen top as routed, before its fill. Where the top needs no change its final DEF equals the
# frozen final DEF byte for byte, and sign-off does not compare a layout with itself. Fill is the only
# difference between the two frozen DEFs, so the cells and the wires of every layer are held, and the base
# layers, which count the fillers, are not.
[frozen]
start = "build/kanoite_spr/routefix/kanoite_spr.def"
keep = ["ports", "netlist", "clock_tree", "outline", "pins", "pin_order", "placement"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]

# Cost of the change
# The plane keeps its outline, pins and abstract, so the top needs no change of its own. A repair for the new
# plane views would show here, and is to be judged before these bounds are raised.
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
max = 0
