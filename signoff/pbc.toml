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

# Each build runs in one layout session, or edits a file, and then replaces the built file that
# the check reads by default. The commands keep to one thread, because the sign-off command
# gives each fault a single core.

# Withdrawn shape in the slice netlist
[[fault]]
name = "withdrawn_shape"
build = "cat tests/cases/withdrawn_shape.v >> build/synth/pbc_slice/synth.v"
command = "make --no-print-directory check-shapes"
says = "shapes_check: FAIL"
needs = ["build/synth/pbc_slice/synth.v"]

# Data macro turned away from its pair
[[fault]]
name = "flipped_macro"
build = "make --no-print-directory THREADS=1 --eval 'fault: ; $(call layout,tests/faults/flipped_macro.tcl)' fault && mv build/faults-floorplan/3_place.odb build/slice/3_place.odb"
command = "make --no-print-directory check-floorplan-slice THREADS=1"
says = "FAIL macro_orientation"
needs = ["build/slice/3_place.odb", "build/synth/pbc_slice/synth.v"]

# Slice ready without reset
[[fault]]
name = "sweep_ready_reset"
patch = "tests/faults/sweep_ready_reset.patch"
command = "make --no-print-directory reset-sim SIM_THREADS=1"
says = "reset: req_wr_ready is x"

# Scan enable of one routed flop tied low
[[fault]]
name = "tied_scan_enable"
build = "make --no-print-directory THREADS=1 --eval 'fault: ; $(call layout,tests/faults/tied_scan_enable.tcl)' fault && mv build/faults-scan/9_eco.odb build/slice/9_eco.odb"
command = "make --no-print-directory scan-slice-sim SIM_THREADS=1"
says = "scan: chain 0 FAIL"
needs = ["build/slice/9_eco.odb"]

# Routed AND2 turned into an OR2
[[fault]]
name = "swapped_gate"
build = "make --no-print-directory THREADS=1 --eval 'fault: ; $(call layout,tests/faults/swapped_gate.tcl)' fault && mv build/faults-equiv/9_eco.odb build/slice/9_eco.odb"
command = "make --no-print-directory equiv-slice EQUIV_THREADS=1"
says = "equiv: FAIL (pbc_slice)"
needs = ["build/slice/9_eco.odb", "build/platform/asap7/lib/asap7sc7p5t_*_SS_nldm_*.lib"]
