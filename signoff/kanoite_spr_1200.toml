# Kanoite-SPR top-level sign-off, 1.2 GHz speed grade of the link-weight design
# A full implementation of the ECO build's patched sources with the plane address error fix, from no frozen start
include = "signoff/kanoite_spr_1200.limits.toml"
design = "designs/kanoite_spr_1200.json"
patience = 3

# The grade plane's routed views
[vars]
plane_views = "build/grade_1200/kanoite_plane/views_route"

[files]
synth = "build/grade_1200/kanoite_spr/synth/kanoite_spr.v"
def = "build/grade_1200/kanoite_spr/final/kanoite_spr.def"
gds = "build/grade_1200/kanoite_spr/final/kanoite_spr.gds"

# One constraint file serves both modes; SIGNOFF_MODE selects the clock and case analysis, KANOITE_PERIOD the grade
[[mode]]
name = "func"
sdc = ["constraints/kanoite_spr.sdc"]
vars = { KANOITE_PERIOD = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/kanoite_spr.sdc"]
vars = { KANOITE_PERIOD = "833.3" }

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/fix_tree/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/fix_tree/models/fakeregfile_64x64.sv"]

[[macro]]
name = "kanoite_plane"
lef = "$plane_views/kanoite_plane.lef"
gds = "build/grade_1200/kanoite_plane/final/kanoite_plane.gds"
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

# The spine answers a spare plane address without the error bit again, in the built fix tree
[[fault]]
name = "drop_plane_error"
build = "patch --forward --batch --fuzz=0 build/eco/fix_tree/rtl/kanoite_config.sv tests/faults/drop_plane_error.patch"
fails = "bench"
