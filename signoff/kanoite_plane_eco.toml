# Kanoite-SPR plane partition sign-off, link-weight ECO
include = "signoff/kanoite_plane.limits.toml"
design = "designs/kanoite_plane_eco.json"

[files]
synth = "build/eco/kanoite_plane/synth/kanoite_plane.v"
def = "build/eco/kanoite_plane/final/kanoite_plane.def"
gds = "build/eco/kanoite_plane/final/kanoite_plane.gds"

# One constraint file serves both modes; SIGNOFF_MODE selects the clock and case analysis
[[mode]]
name = "func"
sdc = ["constraints/kanoite_plane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kanoite_plane.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/tree/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by place after synthesis"

# Spine interface: the spine registers both ends and keeps 55% of the cycle. The inputs from spine registers
# arrive 1.0 ps after the mean at the least: the least clock-to-output of their SDFHx1 flops at FF by the
# Liberty bound, 31.2 ps after the early derate, less the 30 ps of skew that the top allows between the spine's
# registers and a plane's (Budgets, Spine-plane ports). The test inputs, the credits and the outputs keep 0.
[[timing.port]]
name = ["rst_n", "lkp_valid", "lkp_dest*", "gnt_valid", "gnt_hit", "gnt_link*", "gnt_halve", "cel_data*",
        "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.001, 0.4888]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rst_n", "lkp_valid", "lkp_dest*", "gnt_valid", "gnt_hit", "gnt_link*", "gnt_halve", "cel_data*",
        "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["shift"]
input_ns = [0.001, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4888]
output_ns = [0.0, 0.4888]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The spine's sequence table, simulated only: the top's bench tests the plane where it stands
[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/tree/models/fakeregfile_64x64.sv"]

# The frozen routed plane, against which the ECO is judged
# The exceptions are the cells that the ECO stage lists in eco/reports/frozen_cells.rpt (the gates of the
# replaced cones, which the netlist change removes, and the gates that keep their names under another function
# and are placed again, and the repair's cells that the change replaces) and the 24 new registers, which join the
# clock tree's leaves. The list must be renewed whenever the patch or the frozen plane changes.
[frozen]
start = "build/kanoite_plane/final/kanoite_plane.def"
keep = ["ports", "outline", "pins", "pin_order", "placement", "clock_tree"]
except = [
    "_10114_", "_10115_", "_10116_", "_10122_", "_10123_", "_10129_", "_10130_", "_10131_", "_10137_",
    "_10138_", "_10144_", "_10145_", "_10200_", "_10209_", "_10210_", "_10211_", "_10216_", "_10217_",
    "_10218_", "_10223_", "_10224_", "_10239_", "_10240_", "_10241_", "_10310_", "_10311_", "_10312_",
    "_10316_", "_10317_", "_10325_", "_10326_", "_10339_", "_10340_", "_10391_", "_10401_", "_10402_",
    "_10407_", "_10408_", "_10409_", "_10415_", "_10416_", "_10434_", "_13405_", "_13406_", "_13412_",
    "_13419_", "_13423_", "_13427_", "_13428_", "_13429_", "_13600_", "_13604_", "_13606_", "_13607_",
    "_13608_", "_13609_", "remap2510", "remap2512", "remap2525", "remap2708", "remap2709", "remap2729",
    "remap2731", "remap2732", "remap2733", "remap2736", "remap2746", "grant_step*", "u_config.weights*"
]
reason = "the netlist change removes the gates of the replaced cones, places again those that keep their names under another function and hangs the new registers on the clock tree; every other cell stayed locked"

# Cost of the change, against the frozen plane's 13,500 cells and 14,700 nets or so
# The change adds 24 registers, the weight decode and read select, and the step inputs of the four lane adders,
# which synthesis makes 75 cells larger. Swapping the changed cones in also replaces their old gates, so the
# bounds allow for that: 2% of the cells added, 1% removed, 0.5% resized, 0.1% moved and 5% of the nets routed
# again, which a change of one unit's datapath should stay within.
[[goal]]
figure = "cells_added"
max = 270

[[goal]]
figure = "cells_removed"
max = 135

[[goal]]
figure = "cells_resized"
max = 70

[[goal]]
figure = "cells_moved"
max = 13

[[goal]]
figure = "nets_rerouted"
max = 735
