SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place-slice

THREADS ?= 6
BUILD := build
PLATFORM_DIR := $(abspath $(BUILD)/platform/asap7)
PLATFORM_STAMP := $(BUILD)/platform/asap7.sha
STAMP := flow/common/stamp.sh

include tools/tools.mk

# SOURCES
# Both levels read every RTL file, the package first; synthesis builds only what lies under
# its top, and the top takes the slice as a black box.
PACKAGE := rtl/pbc_pkg.sv
RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))
SLICE_RTL ?= $(RTL)
TOP_RTL ?= $(RTL)

SLICE_SDC := constraints/pbc_slice.sdc
SLICE_SHIFT_SDC := constraints/pbc_slice_shift.sdc
TOP_SDC := constraints/pbc.sdc
TOP_SHIFT_SDC := constraints/pbc_shift.sdc

# BUILD FOLDERS
SLICE_SYNTH ?= $(BUILD)/synth/pbc_slice
TOP_SYNTH ?= $(BUILD)/synth/pbc
SLICE_DIR ?= $(BUILD)/slice

# Settings that the layout scripts read; the slice's hold only for the slice's targets.
export PLATFORM_DIR THREADS
SLICE_TARGETS := picture-slice-routed floorplan-slice scan-slice place-slice abstract-slice-placed abstract-slice-views \
	check-floorplan-slice cts-slice groute-slice route-slice finish-slice eco-slice views-slice \
	views-slice-corners check-level-slice check-shift-slice
$(SLICE_TARGETS): private export DESIGN_NAME := pbc_slice
$(SLICE_TARGETS): private export PACKAGE_FILE := $(abspath $(PACKAGE))
$(SLICE_TARGETS): private export NETLIST := $(abspath $(SLICE_SYNTH)/synth.v)
$(SLICE_TARGETS): private export SDC_FILE := $(abspath $(SLICE_SDC))
$(SLICE_TARGETS): private export RESULTS_DIR := $(abspath $(SLICE_DIR))

FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl)) $(LAYOUT_HOOKS)

# PLATFORM
platform:
	@$(STAMP) $(PLATFORM_STAMP) -k kit=$(FLOW_HOME) -o $(PLATFORM_DIR)/lef \
		flow/kit/setup.sh -- flow/kit/setup.sh $(PLATFORM_DIR)

# SYNTHESIS
synth-slice: platform
	@$(STAMP) $(SLICE_SYNTH)/synth.sha -o $(SLICE_SYNTH)/synth.v -l $(SLICE_SYNTH)/synth.log \
		$(PLATFORM_STAMP) $(SYNTH_INPUTS) $(SLICE_SDC) $(SLICE_RTL) -- \
		$(call synthesize,pbc_slice,$(SLICE_SYNTH),$(SLICE_SDC),$(SLICE_RTL))

# The top is built with the slice as a black box, whose own netlist is hardened apart.
synth-top: platform
	@$(STAMP) $(TOP_SYNTH)/synth.sha -o $(TOP_SYNTH)/synth.v -l $(TOP_SYNTH)/synth.log \
		$(PLATFORM_STAMP) $(SYNTH_INPUTS) $(TOP_SDC) $(TOP_RTL) -- \
		$(call synthesize,pbc,$(TOP_SYNTH),$(TOP_SDC),$(TOP_RTL),pbc_slice)

# SLICE LAYOUT
floorplan-slice: synth-slice
	@$(STAMP) $(SLICE_DIR)/1_floorplan.sha -k threads=$(THREADS) -o $(SLICE_DIR)/1_floorplan.odb -l $(SLICE_DIR)/1_floorplan.log \
		$(PLATFORM_STAMP) $(SLICE_SYNTH)/synth.v $(SLICE_SDC) $(FLOW_COMMON) \
		flow/slice/floorplan.tcl flow/slice/pins.tcl flow/slice/pin_order.txt flow/slice/pdn.tcl -- \
		$(call layout,flow/slice/floorplan.tcl)

scan-slice: floorplan-slice
	@$(STAMP) $(SLICE_DIR)/2_scan.sha -k threads=$(THREADS) -o $(SLICE_DIR)/2_scan.odb -l $(SLICE_DIR)/2_scan.log \
		$(SLICE_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/slice/scan.tcl flow/slice/scan_swap.tcl -- \
		$(call layout,flow/slice/scan_swap.tcl)

place-slice: scan-slice
	@$(STAMP) $(SLICE_DIR)/3_place.sha -k threads=$(THREADS) -o $(SLICE_DIR)/3_place.odb -l $(SLICE_DIR)/3_place.log \
		$(SLICE_DIR)/2_scan.odb $(SLICE_SDC) $(FLOW_COMMON) flow/slice/scan.tcl flow/slice/place.tcl -- \
		$(call layout,flow/slice/place.tcl)

# Timing views come from a copy of the SDC without driving cells, one corner per session,
# because the driver's delay would otherwise be counted into every arc of the view.
abstract-slice-placed: place-slice
	@$(STAMP) $(SLICE_DIR)/4_abstract.sha -o $(SLICE_DIR)/pbc_slice.lef -l $(SLICE_DIR)/4_abstract.log \
		$(SLICE_DIR)/3_place.odb $(SLICE_SDC) $(FLOW_COMMON) flow/slice/abstract.tcl flow/slice/picture.tcl -- \
		$(MAKE) --no-print-directory abstract-slice-views

abstract-slice-views:
	grep -v '^set_driving_cell' $(SLICE_SDC) > $(SLICE_DIR)/pbc_slice_views.sdc
	VIEW_CORNER=none $(call layout,flow/slice/abstract.tcl)
	for corner in SS TT FF; do VIEW_CORNER=$$corner $(call layout,flow/slice/abstract.tcl); done
	$(call picture,flow/slice/picture.tcl)

# Clock tree, scan order and repair at both corners
cts-slice: place-slice
	@$(STAMP) $(SLICE_DIR)/5_cts.sha -k threads=$(THREADS) -o $(SLICE_DIR)/5_cts.odb -l $(SLICE_DIR)/5_cts.log \
		$(SLICE_DIR)/3_place.odb $(SLICE_SDC) $(FLOW_COMMON) flow/slice/cts.tcl -- \
		$(call layout,flow/slice/cts.tcl)

# Global route and repair on its wires; the stage stops on overflow.
groute-slice: cts-slice
	@$(STAMP) $(SLICE_DIR)/6_groute.sha -k threads=$(THREADS) -o $(SLICE_DIR)/6_groute.odb -l $(SLICE_DIR)/6_groute.log \
		$(SLICE_DIR)/5_cts.odb $(SLICE_SDC) $(FLOW_COMMON) flow/stages/groute.tcl -- \
		$(call layout,flow/stages/groute.tcl)

route-slice: groute-slice
	@$(STAMP) $(SLICE_DIR)/7_route.sha -k threads=$(THREADS) -o $(SLICE_DIR)/7_route.odb -l $(SLICE_DIR)/7_route.log \
		$(SLICE_DIR)/6_groute.odb $(SLICE_SDC) $(FLOW_COMMON) flow/stages/droute.tcl -- \
		$(call layout,flow/stages/droute.tcl)

# Fill, final checks, DEF, parasitics and the GDS with the cells' layouts
finish-slice: route-slice
	@$(STAMP) $(SLICE_DIR)/8_final.sha -k threads=$(THREADS) -o $(SLICE_DIR)/8_final.odb -o $(SLICE_DIR)/8_final.def \
		-o $(SLICE_DIR)/8_final.gds -l $(SLICE_DIR)/8_final.log \
		$(PLATFORM_STAMP) $(SLICE_DIR)/7_route.odb $(SLICE_SDC) $(FLOW_COMMON) flow/stages/finish.tcl -- \
		$(call layout,flow/stages/finish.tcl)

# Last repairs on the routed slice; with nothing to mend the finished layout is kept as it is.
# Its DEF, GDS and parasitics are the slice's hand-off.
eco-slice: finish-slice
	@$(STAMP) $(SLICE_DIR)/9_eco.sha -k threads=$(THREADS) -o $(SLICE_DIR)/9_eco.odb -o $(SLICE_DIR)/pbc_slice_routed.def \
		-o $(SLICE_DIR)/pbc_slice.gds -l $(SLICE_DIR)/9_eco.log \
		$(PLATFORM_STAMP) $(SLICE_DIR)/8_final.odb $(SLICE_SDC) $(FLOW_COMMON) flow/stages/eco.tcl -- \
		$(call layout,flow/stages/eco.tcl)

# Views of the routed slice, one corner per session, as for the placed ones
SLICE_ROUTED_VIEWS := $(SLICE_DIR)/routed
views-slice: eco-slice
	@$(STAMP) $(SLICE_DIR)/10_views.sha -o $(SLICE_ROUTED_VIEWS)/pbc_slice.lef \
		-o $(SLICE_ROUTED_VIEWS)/pbc_slice_ss.lib -l $(SLICE_DIR)/10_views.log \
		$(SLICE_DIR)/9_eco.odb $(SLICE_SDC) $(FLOW_COMMON) flow/slice/views.tcl -- \
		$(MAKE) --no-print-directory views-slice-corners

views-slice-corners:
	mkdir -p $(SLICE_ROUTED_VIEWS)
	grep -v '^set_driving_cell' $(SLICE_SDC) > $(SLICE_ROUTED_VIEWS)/pbc_slice_views.sdc
	VIEW_CORNER=none VIEW_DIR=$(abspath $(SLICE_ROUTED_VIEWS)) $(call layout,flow/slice/views.tcl)
	for corner in SS TT FF; do \
		VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(SLICE_ROUTED_VIEWS)) $(call layout,flow/slice/views.tcl); \
	done

# The top takes the routed slice's views; the placed ones serve a quick look ahead of routing.
abstract-slice: views-slice

# Picture of the routed slice
picture-slice-routed: eco-slice
	@$(STAMP) $(SLICE_DIR)/pictures_routed.sha -o $(SLICE_DIR)/pbc_slice_routed.png \
		-l $(SLICE_DIR)/pictures_routed.log $(SLICE_DIR)/pbc_slice_routed.def flow/routed_picture.tcl -- \
		$(call picture,flow/routed_picture.tcl)

# CHECKS
# The slice's floorplan targets on its placed database, then the pins of each routed level
# against its pin-order file.
check-floorplan-slice:
	$(call layout,flow/check_floorplan.tcl)
	CHECK_PINS_ONLY=1 $(call layout,flow/check_floorplan.tcl)
check-floorplan-top: private export DESIGN_NAME := pbc
check-floorplan-top: private export RESULTS_DIR = $(abspath $(TOP_DIR))
check-floorplan-top:
	$(call layout,flow/check_floorplan.tcl)

check-shapes:
	flow/shapes_check.sh $(BUILD)

# No long wire below M7 in a channel of the routed top that has no rows.
check-channels:
	flow/channel_check.py $(TOP_DIR)/pbc_routed.def $(SLICE_DIR)/routed/pbc_slice.lef

# SLVT share, utilization, and clock insertion and skew at every register and at the port
# registers of each routed level, at both corners (CHECK_DB names another database).
check-level: check-level-slice check-level-top
check-level-slice:
	$(call layout,flow/check_level.tcl)
check-level-top: private export DESIGN_NAME := pbc
check-level-top: private export RESULTS_DIR = $(abspath $(TOP_DIR))
check-level-top: private export SDC_FILE := $(abspath $(TOP_SDC))
check-level-top: private export SLICE_VIEW_DIR := $(abspath $(SLICE_DIR)/routed)
check-level-top:
	$(call layout,flow/check_level.tcl)

# SHIFT-MODE TIMING
# Each routed level with its shift constraints, one corner a session, as sign-off times it.
SHIFT_DIR := $(BUILD)/shift
SHIFT_SUMMARIES = $(foreach corner,ss ff,$(SHIFT_DIR)/$(1).$(corner).summary)
# $(call shift_timing,DESIGN)
shift_timing = mkdir -p $(SHIFT_DIR) && for corner in SS FF; do \
	SHIFT_CORNER=$$corner $(call layout,flow/shift_timing.tcl) > $(SHIFT_DIR)/$(1).$$corner.log 2>&1 \
		|| { tail -5 $(SHIFT_DIR)/$(1).$$corner.log; echo "shift: FAIL ($(1), $$corner): the session failed"; exit 1; }; \
	grep "^shift: " $(SHIFT_DIR)/$(1).$$corner.log; \
	done
check-shift: check-shift-slice check-shift-top
check-shift-slice check-shift-top: private export SHIFT_DIR := $(abspath $(SHIFT_DIR))
check-shift-slice: private export SHIFT_SDC_FILE := $(abspath $(SLICE_SHIFT_SDC))
check-shift-slice:
	$(call shift_timing,pbc_slice)
check-shift-top: private export DESIGN_NAME := pbc
check-shift-top: private export RESULTS_DIR = $(abspath $(TOP_DIR))
check-shift-top: private export SHIFT_SDC_FILE := $(abspath $(TOP_SHIFT_SDC))
check-shift-top: private export SLICE_VIEW_DIR := $(abspath $(SLICE_DIR)/routed)
check-shift-top:
	$(call shift_timing,pbc)

# Negative slack of a routed level, functional from its ECO log and shift from the shift
# summaries, fails unless signoff/pending lists it.
check-slack:
	flow/slack_check.sh pbc_slice $(SLICE_DIR)/9_eco.log $(call SHIFT_SUMMARIES,pbc_slice)
	flow/slack_check.sh pbc $(TOP_DIR)/9_eco.log $(call SHIFT_SUMMARIES,pbc)

.PHONY: platform synth-slice synth-top floorplan-slice scan-slice place-slice abstract-slice \
	abstract-slice-placed abstract-slice-views check-floorplan-slice check-floorplan-top check-shapes check-channels check-slack check-shift check-shift-slice check-shift-top check-level check-level-slice check-level-top cts-slice \
	groute-slice route-slice finish-slice eco-slice views-slice views-slice-corners

-include flow/top.mk
include flow/path_classes.mk
include flow/handoff.mk
include ci.mk
include tools/checks.mk
