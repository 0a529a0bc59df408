# VERIFICATION AND SIGN-OFF
# The sign-off command judges; these targets only build what it reads and call it.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=

# The whole runs take twelve cores. The top's DRC deck runs one window a core, 66 to 372 s
# each on the tenth pass's layout, so that its 875 windows would take about eight hours at
# four cores; at twelve they took about 1 h 35 min. At twelve the machine's memory in use
# stayed at or under 31.5 GB of 48 through the DRC and the timing checks (2026-12-27); at
# four, earlier runs peaked near 39 GB.
WHOLE_RUN_JOBS ?= 12
CHECK_DIR := $(BUILD)/ci

bench:
	tb/run_bench.sh

model:
	$(MAKE) -C models/protocol

# Lock, design description, bench, coverage and mutants on the RTL of both levels.
function-ci:
	signoff run signoff/pbc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/pbc-function
	signoff run signoff/pbc_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/pbc_slice-function

# The flow at full size through detailed routing and the last repairs at each level, the
# hand-off views, then the floorplan, pin, shape, channel, shift-mode timing, slack and
# level checks. A router marker, wiring fault or antenna violation stops the finish stage
# of either level.
flow-ci:
	$(MAKE) --no-print-directory eco-slice
	$(MAKE) --no-print-directory views-slice
	$(MAKE) --no-print-directory check-floorplan-slice
	$(MAKE) --no-print-directory eco-top
	$(MAKE) --no-print-directory power-sources
	$(MAKE) --no-print-directory check-floorplan-top
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory check-shapes
	$(MAKE) --no-print-directory check-channels
	$(MAKE) --no-print-directory check-shift
	$(MAKE) --no-print-directory check-slack
	$(MAKE) --no-print-directory check-level

# Constraints and taps of each level on its placed layout.
early-ci: flow-ci
	signoff run signoff/pbc_slice.toml --early $(SLICE_DIR)/pbc_slice_routed.def -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/pbc_slice-early
	signoff run signoff/pbc.toml --early $(BUILD)/top/2_place.def -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/pbc-early

# The last netlist of each level against the RTL, then scan shift and the four-state reset.
checks-ci: flow-ci
	$(MAKE) --no-print-directory equiv-ci
	$(MAKE) --no-print-directory scan-slice-sim scan-top-sim reset-sim

ci: function-ci flow-ci early-ci checks-ci

# Every level from a clean checkout, slice first, then the top that reads its views. A release
# passes SIGNOFF_FLAGS=--release, which adds the release bars to the same whole runs.
signoff: flow-ci
	$(MAKE) --no-print-directory equiv-ci scan-slice-sim scan-top-sim reset-sim reset-slice-sim
	signoff run signoff/pbc_slice.toml -j $(WHOLE_RUN_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory check-ir
	signoff run signoff/pbc.toml -j $(WHOLE_RUN_JOBS) $(SIGNOFF_FLAGS)

.PHONY: bench model function-ci flow-ci early-ci checks-ci ci signoff

# Small copies of the layout pictures for runs/ and the README.
pictures: picture-slice-routed picture-top picture-top-routed
	convert $(SLICE_DIR)/pbc_slice_routed.png -resize 640x -colors 64 runs/pictures/pbc_slice_routed.png
	convert $(TOP_DIR)/pbc_placed.png -resize 960x -colors 64 runs/pictures/pbc_placed.png
	convert $(TOP_DIR)/pbc_routed.png -resize 960x -colors 64 runs/pictures/pbc_routed.png
.PHONY: pictures
