include = "signoff/mce_slice.limits.toml"
design = "designs/mce_slice.json"

[files]
synth = "build/flow/mce_slice/results/asap7/mce_slice/base/1_2_yosys.v"
odb = "build/flow/mce_slice/results/asap7/mce_slice/eco_skew/6_final.odb"
gds = "build/flow/mce_slice/results/asap7/mce_slice/eco_skew/6_final.gds"

# Memory power for IR, from the specification
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 2.5

[[mode]]
name = "func"
sdc = ["flow/mce_slice/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mce_slice/constraints/shift.sdc"]

# Partition boundary: every port is registered, and the top takes 60% of the
# cycle. The test controls come straight from the top's pins and leave it 40%
# in the functional SDC, where the flow's hold repair uses that budget;
# sign-off holds scan_en at 0 in function and times it in the shift mode,
# where the general entry gives it 60% of the shift cycle like every input.
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_mode"
modes = ["func"]
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice's reset comes already synchronized from the top, whose synchronizer takes the test-mode bypass, so the slice keeps the port only for a uniform scan interface"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan, and the chains are stitched after global placement"

# The slice is tested where it stands, so its bench also builds the top's
# output buffer memories.
[[macro]]
name = "fakeram_256x64"
