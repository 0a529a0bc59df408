# CHECKS
CHECKS_DIR := $(BUILD)/checks
EQUIV_THREADS := 4
SIM_THREADS := 2
TOP_DIR ?= $(BUILD)/top

# Layouts that sign-off reads
SLICE_LAYOUT ?= $(SLICE_DIR)/9_eco.odb
TOP_LAYOUT ?= $(TOP_DIR)/9_eco.odb

# NETLISTS FROM THE LAYOUT
# Written afresh on every call, since a layout given on the command line may be older than
# the netlist of the last call.
PLACED_SLICE_NETLIST := $(CHECKS_DIR)/netlist/pbc_slice.v
PLACED_TOP_NETLIST := $(CHECKS_DIR)/netlist/pbc.v

netlist-slice netlist-top: private override THREADS := $(SIM_THREADS)
netlist-slice:
	@test -f $(SLICE_LAYOUT) || { echo "netlist: no slice layout $(SLICE_LAYOUT)"; exit 1; }
	mkdir -p $(dir $(PLACED_SLICE_NETLIST))
	LAYOUT_DB=$(abspath $(SLICE_LAYOUT)) NETLIST_OUT=$(abspath $(PLACED_SLICE_NETLIST)) $(call layout,tests/write_netlist.tcl)

netlist-top:
	@test -f $(TOP_LAYOUT) || { echo "netlist: no top layout $(TOP_LAYOUT)"; exit 1; }
	mkdir -p $(dir $(PLACED_TOP_NETLIST))
	LAYOUT_DB=$(abspath $(TOP_LAYOUT)) NETLIST_OUT=$(abspath $(PLACED_TOP_NETLIST)) $(call layout,tests/write_netlist.tcl)

# The kit's cell models in the four-state simulator, for every flavour the layouts use.
KIT_CELLS := $(CHECKS_DIR)/cells
NETLIST_MODELS = $(KIT_CELLS)/*.v models/sim/fakeram_256x64.v models/sim/fakeram7_64x256.v

kit-cells:
	tests/kit_cells.sh $(PLATFORM_DIR)/verilog $(KIT_CELLS) all

# EQUIVALENCE
# The placed slice, scan stitched, against the slice RTL.
equiv-slice: netlist-slice
	tools/equiv.sh -t pbc_slice -j tools/eqcheck/slice.yaml.in -w $(CHECKS_DIR)/equiv/slice \
		-n $(PLACED_SLICE_NETLIST) -p $(PLATFORM_DIR) -s -c $(EQUIV_THREADS) -- $(SLICE_RTL)

# The top's own logic, with the slice as a black box: the synthesized netlist, and the
# placed one once the top has a layout.
equiv-top-synth:
	tools/equiv.sh -t pbc -j tools/eqcheck/top_synth.yaml.in -w $(CHECKS_DIR)/equiv/top_synth \
		-n $(TOP_SYNTH)/synth.v -p $(PLATFORM_DIR) -b pbc_slice -c $(EQUIV_THREADS) -- $(TOP_RTL)

equiv-top-layout: netlist-top
	tools/equiv.sh -t pbc -j tools/eqcheck/top_layout.yaml.in -w $(CHECKS_DIR)/equiv/top_layout \
		-n $(PLACED_TOP_NETLIST) -p $(PLATFORM_DIR) -b pbc_slice -s -c $(EQUIV_THREADS) -- $(TOP_RTL)

equiv-top:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equiv-top-synth
	$(if $(wildcard $(TOP_LAYOUT)),$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equiv-top-layout,@echo "equiv: no top layout $(TOP_LAYOUT) yet, so only its synthesized netlist is proved")

# The CI step, once the flow has run; one proof at a time, to keep to the thread budget.
equiv-ci:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equiv-slice
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equiv-top

# RESET
# The top RTL in the four-state simulator from a power-up state of unknowns, once for each
# order of the two resets, with known and with unknown data inputs.
RESET_RTL ?= $(TOP_RTL)
RESET_MODELS := models/sim/ICGx1_ASAP7_75t_L.v models/sim/fakeram_256x64.v models/sim/fakeram7_64x256.v
RESET_TESTS := together core_longer lite_longer apart

reset-sim:
	@mkdir -p $(CHECKS_DIR)/reset
	@for test in $(RESET_TESTS); do \
		for data in known x; do \
			log=$(CHECKS_DIR)/reset/$$test.$$data.log; \
			$(SIM_TOOL) sim --top reset_tb --threads $(SIM_THREADS) $(RESET_RTL) $(RESET_MODELS) \
				tests/reset/reset_tb.sv +test=$$test +data=$$data > $$log 2>&1 \
				|| { grep -v "time unit" $$log | tail -20; echo "reset: FAIL ($$test, $$data data)"; exit 1; }; \
			grep -q "^BENCH PASS" $$log || { tail -20 $$log; echo "reset: FAIL ($$test, $$data data)"; exit 1; }; \
			grep "^reset: no control" $$log; \
		done; \
	done

# The placed slice netlist from unknowns, with the kit's four-state cell models.
reset-slice-sim: netlist-slice kit-cells
	rm -rf $(CHECKS_DIR)/reset/slice
	mkdir -p $(CHECKS_DIR)/reset/slice
	$(SIM_TOOL) sim --top slice_reset_tb --threads $(SIM_THREADS) -nospecify $(NETLIST_MODELS) \
		$(PLACED_SLICE_NETLIST) tests/reset/slice_reset_tb.sv > $(CHECKS_DIR)/reset/slice/run.log 2>&1 \
		|| { grep -v "time unit" $(CHECKS_DIR)/reset/slice/run.log | tail -20; echo "reset: FAIL (slice netlist)"; exit 1; }
	grep -q "^BENCH PASS" $(CHECKS_DIR)/reset/slice/run.log || { tail -20 $(CHECKS_DIR)/reset/slice/run.log; echo "reset: FAIL (slice netlist)"; exit 1; }
	grep "^reset: " $(CHECKS_DIR)/reset/slice/run.log

# SCAN SHIFT
# Every chain of a placed netlist is flushed with a known pattern and must come out after
# its length, inverted once a flop. The slice runs in Verilator, with the project's models
# of the sequential cells, and in the four-state simulator with the kit's own models, where
# an unknown in a chain fails too. The top's chains pass through the slices' netlists.
scan-slice-sim: netlist-slice kit-cells
	SIM_THREADS=$(SIM_THREADS) tests/scan/run.sh pbc_slice $(PLACED_SLICE_NETLIST) $(CHECKS_DIR)/scan/slice \
		$(PLATFORM_DIR)/verilog
	@$(call scan_four_state,slice,$(PLACED_SLICE_NETLIST),tests/scan/slice_dut.sv)

scan-top-sim: scan-slice-sim netlist-top
	mkdir -p $(CHECKS_DIR)/scan/top
	@python3 tests/scan/chains.py $(PLACED_TOP_NETLIST) --top pbc --out $(CHECKS_DIR)/scan/top/chains.hex \
		--block $(CHECKS_DIR)/scan/slice/chains.hex > $(CHECKS_DIR)/scan/top/chains.log 2>&1 \
		|| { cat $(CHECKS_DIR)/scan/top/chains.log; echo "scan: FAIL (pbc): the chains do not trace"; exit 1; }
	@tail -1 $(CHECKS_DIR)/scan/top/chains.log
	@$(call scan_four_state,top,$(PLACED_SLICE_NETLIST) $(PLACED_TOP_NETLIST),tests/scan/top_dut.sv)

# The same shift of the top in Verilator takes some eight minutes and 7 GB.
scan-top-sim-verilator: scan-slice-sim netlist-top
	SIM_THREADS=$(SIM_THREADS) tests/scan/run.sh pbc $(PLACED_TOP_NETLIST) $(CHECKS_DIR)/scan/top_verilator \
		$(PLATFORM_DIR)/verilog $(PLACED_SLICE_NETLIST) $(CHECKS_DIR)/scan/slice/chains.hex

# $(call scan_four_state,LEVEL,NETLISTS,WRAPPER)
scan_four_state = \
	chains=$$(wc -l < $(CHECKS_DIR)/scan/$(1)/chains.hex); \
	$(SIM_TOOL) sim --top scan_tb --threads $(SIM_THREADS) -nospecify -GCHAINS=$$chains $(NETLIST_MODELS) $(2) \
		tests/scan/scan_tb.sv $(3) +chains=$(CHECKS_DIR)/scan/$(1)/chains.hex > $(CHECKS_DIR)/scan/$(1)/four_state.log 2>&1 \
		|| { grep "^scan:" $(CHECKS_DIR)/scan/$(1)/four_state.log | grep -v " ok,"; tail -3 $(CHECKS_DIR)/scan/$(1)/four_state.log; \
		     echo "scan: FAIL ($(1), four states)"; exit 1; }; \
	grep -q "^BENCH PASS" $(CHECKS_DIR)/scan/$(1)/four_state.log || { echo "scan: FAIL ($(1), four states)"; exit 1; }; \
	echo "scan: PASS ($(1), four states): $$(grep -c ' ok,' $(CHECKS_DIR)/scan/$(1)/four_state.log) of $$chains chains shift"

.PHONY: netlist-slice netlist-top kit-cells scan-slice-sim scan-top-sim scan-top-sim-verilator \
	equiv-slice equiv-top equiv-top-synth equiv-top-layout equiv-ci reset-sim \
	reset-slice-sim

# FLAT TIMING
# The routed top with the eight routed slices flattened into it, one session for each corner
# and mode; any negative slack fails.
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_TOP_NETLIST ?= $(TOP_DIR)/pbc_routed.v
FLAT_TOP_SPEF ?= $(TOP_DIR)/9_eco.spef
FLAT_SLICE_NETLIST ?= $(SLICE_DIR)/pbc_slice_routed.v
FLAT_SLICE_SPEF ?= $(SLICE_DIR)/9_eco.spef
flat-timing: private override THREADS := $(EQUIV_THREADS)
flat-timing:
	mkdir -p $(FLAT_DIR)
	@for mode in func shift; do \
		for corner in SS FF; do \
			FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_DIR=$(abspath $(FLAT_DIR)) \
			FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_SPEF)) \
			FLAT_SLICE_NETLIST=$(abspath $(FLAT_SLICE_NETLIST)) FLAT_SLICE_SPEF=$(abspath $(FLAT_SLICE_SPEF)) \
			DESIGN_NAME=pbc $(call timer,flow/flat_timing.tcl) > $(FLAT_DIR)/$$mode.$$corner.log 2>&1 \
				|| { tail -5 $(FLAT_DIR)/$$mode.$$corner.log; echo "flat: FAIL ($$mode, $$corner): the session failed"; exit 1; }; \
			cat $(FLAT_DIR)/$$mode.$$(echo $$corner | tr A-Z a-z).summary; \
		done; \
	done
	@! grep -h "setup -\|hold -" $(FLAT_DIR)/*.summary | sed 's/^/flat: FAIL, negative slack: /' | grep .
.PHONY: flat-timing

# SRAM-stage slack of the routed slice at SS for the rebank note. The defaults are the
# flow's netlist and parasitics; SRAM_NETLIST and SRAM_SPEF may name those of a sign-off run.
SRAM_NETLIST ?= $(SLICE_DIR)/pbc_slice_routed.v
SRAM_SPEF ?= $(SLICE_DIR)/9_eco.spef
sram-slack: private override THREADS := 2
sram-slack:
	mkdir -p $(CHECKS_DIR)
	SRAM_NETLIST=$(abspath $(SRAM_NETLIST)) SRAM_SPEF=$(abspath $(SRAM_SPEF)) \
		$(call timer,flow/sram_slack.tcl) > $(CHECKS_DIR)/sram_slack.log 2>&1 \
		|| { tail -5 $(CHECKS_DIR)/sram_slack.log; echo "sram_slack: FAIL: the session failed"; exit 1; }
	grep "^sram_slack: " $(CHECKS_DIR)/sram_slack.log
.PHONY: sram-slack
