include = "signoff/pbc.limits.toml"
design = "designs/pbc.json"
patience = 6
related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/synth/pbc/synth.v"
def = "build/top/pbc_routed.def"
gds = "build/top/pbc.gds"

[[mode]]
name = "func"
sdc = ["constraints/pbc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbc_shift.sdc"]

# Scan pins in functional mode carry nothing and are driven by the tester; clocks, resets
# and test controls get the same driver and load as the other ports.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.01]
output_ns = [0.0, 0.01]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Shift mode runs at 250 MHz; every port gets 800 ps each way.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "pbc_slice"
lef = "build/slice/routed/pbc_slice.lef"
gds = "build/slice/pbc_slice.gds"
lib = { slow = "build/slice/routed/pbc_slice_ss.lib", typical = "build/slice/routed/pbc_slice_tt.lib", fast = "build/slice/routed/pbc_slice_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["models/sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/sim/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
reason = "both reset pins are asserted asynchronously and pass through the reset synchronizer of their own clock"
