include = ["signoff/mce_top.limits.toml", "signoff/mce_top.power.toml"]
design = "designs/mce_top.json"
# The shift mode's two clocks come from one tester waveform (the shift
# constraints); the functional clk_core and hclk stay unrelated.
related_clocks = [["shift_core", "shift_hclk"]]

[vars]
slice = "build/flow/mce_slice"

[files]
synth = "build/flow/mce_top/results/asap7/mce_top/base/1_2_yosys.v"
odb = "build/flow/mce_top/results/asap7/mce_top/eco_grid/6_final.odb"
gds = "build/flow/mce_top/results/asap7/mce_top/eco_grid/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/mce_top/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mce_top/constraints/shift.sdc"]

# Functional mode: the scan ports keep the shift budget's share of the cycle
# (20%). Clocks and rst_core_n have drivers only, rst_core_n a bound in the
# SDC; hresetn's release is an hclk input like the bus's.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# hresetn's release is an hclk input with the bus's budget.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "mce_slice"
lef = "$slice/views/mce_slice.lef"
gds = "$slice/results/asap7/mce_slice/eco_skew/6_final.gds"
lib = { slow = "$slice/views/mce_slice_slow.lib", typical = "$slice/views/mce_slice_typical.lib", fast = "$slice/views/mce_slice_fast.lib" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan, and the chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_request", "u_regs.snapshot_request", "u_core_regs.config_ack", "u_core_regs.loaded", "u_core_regs.snapshot_ack"]
reason = "four-phase handshakes between hclk and clk_core, each signal through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_transfer", "u_core_regs.snapshot"]
reason = "the handshake holds them still, and the other side takes them on its synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous assertion, released through the reset synchronizer"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave treats every transfer as a single word access without protection checks, and NONSEQ and SEQ differ only in htrans[0], which it need not tell apart"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 15, and unlisted bits ignore writes"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[25]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "above bit 15 only the ID register has content, a constant whose bits 18 to 21, 23, 25, 28, 29 and 31 are 0, and unlisted bits read 0"
