include = ["signoff/pbc.limits.toml", "signoff/pbc.power.toml"]
design = "designs/pbc.json"
patience = 6
related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/synth/pbc/synth.v"
def = "build/top/pbc_routed.def"
gds = "build/top/pbc.gds"

# The bump plan as power sources, committed from the floorplan stage (make power-sources)
[[rebuilt]]
committed = "signoff/pbc.power.toml"
built = "build/top/pbc.power.toml"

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

# Fixed fields of the AXI4 miss port (Khatanga-PBC ports and registers, section AXI4 miss
# port (north)): every transfer is one 64-byte beat of a whole line with INCR bursts, so
# length, size, burst, strobes, last and the line offset are constants, and write IDs end
# in 2'b00.
[[allow]]
what = "constant_output"
names = ["m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_arlen", "m_axi_arsize",
         "m_axi_arburst", "m_axi_wstrb", "m_axi_wlast",
         "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]",
         "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]",
         "m_axi_awid[0]", "m_axi_awid[1]"]
reason = "one-beat line transfers: length 0, size 6, INCR, all strobes, last high, line offset zero; write IDs are {slice, 2'b00}"

# Inputs that the specification ignores (Khatanga-PBC ports and registers, sections Line
# write request, Line read request, Descriptor request, AXI4 miss port and AXI4-Lite
# register port): the offset inside a line, a word or a register, the low bits of write
# IDs, which the block sets to zero, and rlast, which must be high on every one-beat read.
[[allow]]
what = "unread_input"
names = ["req_wr_addr[0]", "req_wr_addr[1]", "req_wr_addr[2]", "req_wr_addr[3]", "req_wr_addr[4]", "req_wr_addr[5]",
         "req_rd_addr[0]", "req_rd_addr[1]", "req_rd_addr[2]", "req_rd_addr[3]", "req_rd_addr[4]", "req_rd_addr[5]",
         "req_dsc_addr[0]", "req_dsc_addr[1]", "req_dsc_addr[2]",
         "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
         "m_axi_bid[0]", "m_axi_bid[1]", "m_axi_rlast"]
reason = "line, word and register offsets are ignored; write IDs end in 2'b00 so bid[1:0] carries nothing; rlast is high on every one-beat read"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# In shift mode test_mode bypasses both synchronizers (Khatanga-PBC ports and registers,
# section Clocks, resets and test),
# so each reset pin drives the reset pipeline registers, and through them the slices' rst_n
# pins, directly. The tester holds both pins still through shift and capture, so nothing
# crosses there; that entry comes first in shift mode and is taken on its reason.
[[crossing]]
scheme = "other"
from = ["rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift mode; the tester holds rst_n and lite_rst_n static through shift and capture"

# In functional mode rst_n reaches the reset pipeline registers of the slices and the
# top's units only through the synchronizers' test bypass, an AND-OR gate that test_mode,
# held low, closes. The check does not close it and takes each such register for the first
# stage of a synchronizer that feeds a slice pin or many registers.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset_tree.slice_rst_n", "u_reset_tree.unit_rst"]
modes = ["func"]
reason = "reached only through the test bypass of the core synchronizer, which test_mode held low closes in this mode; the synchronized reset reaches these registers through u_core_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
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
needs = ["build/synth/pbc_slice/synth.v", "build/handoff/*/*"]

# Data macro turned away from its pair
[[fault]]
name = "flipped_macro"
build = "make --no-print-directory THREADS=1 --eval 'fault: ; $(call layout,tests/faults/flipped_macro.tcl)' fault && mv build/faults-floorplan/3_place.odb build/slice/3_place.odb"
command = "make --no-print-directory check-floorplan-slice THREADS=1"
says = "FAIL macro_orientation"
needs = ["build/slice/3_place.odb", "build/slice/9_eco.odb", "build/synth/pbc_slice/synth.v"]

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

# Top's negative slack no longer listed in the pending file. The routed top meets timing in
# the flow's extraction, so the fault also plants a negative reading at the end of its ECO log.
[[fault]]
name = "unlisted_slack"
build = "sed -i '/^pbc:slack /d' signoff/pending && echo 'worst slack max -12.50' >> build/top/9_eco.log"
command = "make --no-print-directory check-slack"
says = "slack_check: FAIL (pbc, func)"
needs = ["build/top/9_eco.log", "build/slice/9_eco.log", "build/shift/*.summary"]

# Negative shift-mode hold of the routed top at FF, not listed in the pending file
[[fault]]
name = "unlisted_shift_hold"
build = "sed -i '/^pbc:slack /d' signoff/pending && sed -i 's/ hold [0-9.]* ps;/ hold -4.00 ps;/' build/shift/pbc.ff.summary"
command = "make --no-print-directory check-slack"
says = "slack_check: FAIL (pbc, shift FF)"
needs = ["build/top/9_eco.log", "build/slice/9_eco.log", "build/shift/*.summary"]

# Long M3 wire planted up the central north channel of the routed top
[[fault]]
name = "channel_wire"
build = "sed -i '/^END NETS/i\\    - planted_wire\\n      + ROUTED M3 ( 465000 300000 ) ( * 450000 ) ;' build/top/pbc_routed.def"
command = "make --no-print-directory check-channels"
says = "channel_check: FAIL"
needs = ["build/top/pbc_routed.def", "build/slice/routed/pbc_slice.lef"]

# Every LVT cell of the routed slice turned SLVT
[[fault]]
name = "slvt_slice"
build = "make --no-print-directory THREADS=1 --eval 'fault: ; $(call layout,tests/faults/slvt_slice.tcl)' fault && mv build/faults-level/9_eco.odb build/slice/9_eco.odb"
command = "make --no-print-directory check-level-slice THREADS=1"
says = "FAIL slvt_share"
needs = ["build/slice/9_eco.odb", "build/slice/9_eco.spef", "build/platform/asap7/lef/*.lef",
         "build/platform/asap7/lib/*.lib"]

# Slices drawing ten times their signed-off power in the own drop check
[[fault]]
name = "hungry_slices"
build = "sed -i 's/\"power_mw\": [0-9.]*/\"power_mw\": 1516.6/' build/signoff/pbc_slice/report.json"
command = "make --no-print-directory check-ir THREADS=1"
says = "ir_check: FAIL"
needs = ["build/top/9_eco.odb", "build/top/9_eco.spef", "build/top/bumps_*.vsrc", "build/signoff/pbc_slice/report.json",
         "build/slice/routed/*", "build/slice/3_place.area.rpt", "build/platform/asap7/lef/*.lef",
         "build/platform/asap7/lib/*.lib", "build/platform/asap7/setRC.tcl", "build/platform/asap7/dont_use.txt"]
