# Kanoite-SPR plane partition sign-off
include = "signoff/kanoite_plane.limits.toml"
design = "designs/kanoite_plane.json"

[files]
synth = "build/kanoite_plane/synth/kanoite_plane.v"
def = "build/kanoite_plane/final/kanoite_plane.def"
gds = "build/kanoite_plane/final/kanoite_plane.gds"

# One constraint file serves both modes; SIGNOFF_MODE selects the clock and case analysis
[[mode]]
name = "func"
sdc = ["constraints/kanoite_plane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kanoite_plane.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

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
model = ["models/fakeregfile_64x64.sv"]
