include = "signoff/pbc_slice.limits.toml"
design = "designs/pbc_slice.json"
patience = 4

[files]
synth = "build/synth/pbc_slice/synth.v"
def = "build/slice/pbc_slice_routed.def"
gds = "build/slice/pbc_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/pbc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbc_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/sim/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

[[crossing]]
scheme = "static"
from = ["cfg_lock_limit"]
reason = "the locked-way limit is a configuration register of the top, written only while the slices are idle or between accesses of the same clock"

[[allow]]
what = "unread_input"
names = ["wb_error"]
reason = "the top records a write-back error response in its ERROR register, and the slice needs only the completion"

# The slice's port budgets follow the top's spine: each port is one register from a spine
# bank about 100 um away (the derivation stands in the slice's SDC).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
