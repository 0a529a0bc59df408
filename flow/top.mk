# TOP LAYOUT
# The top is laid out with the slice abstract and the top's own netlist. Its layout runs
# always take four threads up to the tree, since placement depends on the thread count, and
# eight threads for routing.
TOP_DIR ?= $(BUILD)/top
TOP_THREADS := 4
TOP_ROUTE_THREADS := 8
TOP_NETLIST ?= $(TOP_SYNTH)/synth.v
SLICE_VIEWS := $(SLICE_DIR)/routed
SLICE_LEF = $(SLICE_VIEWS)/pbc_slice.lef
SLICE_LIB = $(SLICE_VIEWS)/pbc_slice_ss.lib
SLICE_VIEW_FILES = $(SLICE_LEF) $(SLICE_VIEWS)/pbc_slice_ss.lib $(SLICE_VIEWS)/pbc_slice_ff.lib
TOP_FLOW := flow/top
STAGES := flow/stages

TOP_TARGETS := floorplan-top place-top congestion-top ir-top picture-top cts-top shift-top groute-top route-top \
	finish-top eco-top picture-top-routed
$(TOP_TARGETS): private override THREADS := $(TOP_THREADS)
groute-top route-top finish-top eco-top: private override THREADS := $(TOP_ROUTE_THREADS)
groute-top: private export OVERFLOW_LIMIT := 10
$(TOP_TARGETS): private export SLEW_MARGIN := 30
$(TOP_TARGETS): private export HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
$(TOP_TARGETS): private export DESIGN_NAME := pbc
$(TOP_TARGETS): private export PACKAGE_FILE := $(abspath $(PACKAGE))
$(TOP_TARGETS): private export NETLIST := $(abspath $(TOP_NETLIST))
$(TOP_TARGETS): private export SDC_FILE := $(abspath $(TOP_SDC))
$(TOP_TARGETS): private export RESULTS_DIR := $(abspath $(TOP_DIR))
$(TOP_TARGETS): private export SLICE_LEF := $(abspath $(SLICE_LEF))
$(TOP_TARGETS): private export SLICE_LIB := $(abspath $(SLICE_LIB))
$(TOP_TARGETS): private export SLICE_AREA_REPORT := $(abspath $(SLICE_DIR)/3_place.area.rpt)
$(TOP_TARGETS): private export SLICE_VIEW_DIR := $(abspath $(SLICE_VIEWS))
$(TOP_TARGETS): private export SLICE_GDS := $(abspath $(SLICE_DIR)/pbc_slice.gds)

# Floorplan, scan swap, bank regions, power grid and pins
floorplan-top: synth-top views-slice
	@$(STAMP) $(TOP_DIR)/1_floorplan.sha -k threads=$(THREADS) -o $(TOP_DIR)/1_floorplan.odb \
		-l $(TOP_DIR)/1_floorplan.log \
		$(PLATFORM_STAMP) $(TOP_NETLIST) $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB) $(FLOW_COMMON) \
		flow/slice/scan.tcl $(TOP_FLOW)/scan.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pin_order.txt \
		$(TOP_FLOW)/pdn.tcl -- \
		$(call layout,$(TOP_FLOW)/floorplan.tcl)

# Placement, scan stitching and repair
place-top: floorplan-top
	@$(STAMP) $(TOP_DIR)/2_place.sha -k threads=$(THREADS) -o $(TOP_DIR)/2_place.odb \
		-o $(TOP_DIR)/2_place.def -l $(TOP_DIR)/2_place.log \
		$(TOP_DIR)/1_floorplan.odb $(TOP_SDC) $(PACKAGE) $(FLOW_COMMON) flow/slice/scan.tcl \
		$(TOP_FLOW)/scan.tcl flow/checks.tcl $(TOP_FLOW)/place.tcl -- \
		$(call layout,$(TOP_FLOW)/place.tcl)

# A trial global route of the placed top, with its overflow and congestion
congestion-top: place-top
	@$(STAMP) $(TOP_DIR)/3_groute.sha -k threads=$(THREADS) -o $(TOP_DIR)/3_groute.odb \
		-l $(TOP_DIR)/3_groute.log \
		$(TOP_DIR)/2_place.odb $(TOP_SDC) $(FLOW_COMMON) $(TOP_FLOW)/groute.tcl -- \
		$(call layout,$(TOP_FLOW)/groute.tcl)

# Static drop at the bumps, with the slices' power estimated
ir-top: place-top
	@$(STAMP) $(TOP_DIR)/4_ir.sha -k threads=$(THREADS) -o $(TOP_DIR)/4_ir.rpt -l $(TOP_DIR)/4_ir.log \
		$(TOP_DIR)/2_place.odb $(TOP_DIR)/bumps_VDD.vsrc $(TOP_DIR)/bumps_VSS.vsrc $(TOP_SDC) \
		$(SLICE_DIR)/3_place.area.rpt $(FLOW_COMMON) $(TOP_FLOW)/ir.tcl -- \
		$(call layout,$(TOP_FLOW)/ir.tcl)

# Pictures of the placement and of the congestion around the spine
picture-top: congestion-top
	@$(STAMP) $(TOP_DIR)/pictures.sha -o $(TOP_DIR)/pbc_placed.png -o $(TOP_DIR)/pbc_congestion.png \
		-l $(TOP_DIR)/pictures.log \
		$(TOP_DIR)/2_place.def $(TOP_DIR)/3_groute.crowded.rpt $(SLICE_LEF) $(TOP_FLOW)/picture.tcl -- \
		$(call picture,$(TOP_FLOW)/picture.tcl)

# Clock trees balanced to the slices' insertion delay, scan order and repair at both corners
cts-top: place-top
	@$(STAMP) $(TOP_DIR)/5_cts.sha -k threads=$(THREADS) -o $(TOP_DIR)/5_cts.odb -l $(TOP_DIR)/5_cts.log \
		$(TOP_DIR)/2_place.odb $(TOP_SDC) $(SLICE_VIEW_FILES) $(FLOW_COMMON) $(TOP_FLOW)/cts.tcl -- \
		$(call layout,$(TOP_FLOW)/cts.tcl)

# Hold and removal pads for the shift-mode paths from the reset pins, which the functional
# constraints of the other stages cut
shift-top: private export SHIFT_SDC_FILE := $(abspath $(TOP_SHIFT_SDC))
shift-top: cts-top
	@$(STAMP) $(TOP_DIR)/5_shift.sha -k threads=$(THREADS) -o $(TOP_DIR)/5_shift.odb -l $(TOP_DIR)/5_shift.log \
		$(TOP_DIR)/5_cts.odb $(TOP_SHIFT_SDC) $(SLICE_VIEW_FILES) $(FLOW_COMMON) $(TOP_FLOW)/scan_enable_branch.tcl \
		$(TOP_FLOW)/shift_hold.tcl -- \
		$(call layout,$(TOP_FLOW)/shift_hold.tcl)

# Global route and repair on its wires, detailed route, fill and GDS, last repairs: the
# slice's stages, on the top's layers and with the slice as a macro.
groute-top: private export GROUTE_INPUT := 5_shift
groute-top: shift-top
	@$(STAMP) $(TOP_DIR)/6_groute.sha -k threads=$(THREADS) -o $(TOP_DIR)/6_groute.odb -l $(TOP_DIR)/6_groute.log \
		$(TOP_DIR)/5_shift.odb $(TOP_SDC) $(SLICE_VIEW_FILES) $(FLOW_COMMON) $(STAGES)/groute.tcl -- \
		$(call layout,$(STAGES)/groute.tcl)

route-top: groute-top
	@$(STAMP) $(TOP_DIR)/7_route.sha -k threads=$(THREADS) -o $(TOP_DIR)/7_route.odb -l $(TOP_DIR)/7_route.log \
		$(TOP_DIR)/6_groute.odb $(TOP_SDC) $(SLICE_VIEW_FILES) $(FLOW_COMMON) $(STAGES)/droute.tcl -- \
		$(call layout,$(STAGES)/droute.tcl)

finish-top: route-top
	@$(STAMP) $(TOP_DIR)/8_final.sha -k threads=$(THREADS) -o $(TOP_DIR)/8_final.odb -o $(TOP_DIR)/8_final.def \
		-o $(TOP_DIR)/8_final.gds -l $(TOP_DIR)/8_final.log \
		$(PLATFORM_STAMP) $(TOP_DIR)/7_route.odb $(TOP_SDC) $(SLICE_VIEW_FILES) $(SLICE_DIR)/pbc_slice.gds \
		$(FLOW_COMMON) $(STAGES)/finish.tcl -- \
		$(call layout,$(STAGES)/finish.tcl)

# Sign-off's extraction reads clock branches of different depth further apart than the flow's
# does: a scan hop from a column 1 register to one under column 2's deeper tree read hold
# +5.5 ps at FF in the flow and -3.8 ps in sign-off (seventh pass). Sign-off read the R data
# inputs' hold at FF 10.5 ps under the flow's reading on the tenth pass (down to -0.45 ps where
# the flow padded to 10 ps), since its port budgets count from another reference register;
# their setup at SS had 35 ps to spare. The top's ECO pads hold to 14 ps, and repairs once more
# on its own routing.
# Sign-off reads the far end of a wire across a slice row up to 1.7 times the flow's slew
# (settings.tcl), so the ECO holds every net to 188 ps (320 / 1.7) in the flow's extraction,
# and takes no further slew margin.
eco-top: private export ECO_HOLD_MARGIN := 14
eco-top: private export ECO_ROUTED_REPAIR := 1
eco-top: private export ECO_MAX_SLEW := 188
eco-top: private export SLEW_MARGIN := 0
eco-top: finish-top
	@$(STAMP) $(TOP_DIR)/9_eco.sha -k threads=$(THREADS) -k hold_margin=$(ECO_HOLD_MARGIN) \
		-k routed_repair=$(ECO_ROUTED_REPAIR) -k max_slew=$(ECO_MAX_SLEW) \
		-k slew_margin=$(SLEW_MARGIN) -o $(TOP_DIR)/9_eco.odb -o $(TOP_DIR)/pbc_routed.def \
		-o $(TOP_DIR)/pbc.gds -l $(TOP_DIR)/9_eco.log \
		$(PLATFORM_STAMP) $(TOP_DIR)/8_final.odb $(TOP_SDC) $(SLICE_VIEW_FILES) $(SLICE_DIR)/pbc_slice.gds \
		$(FLOW_COMMON) $(STAGES)/eco.tcl -- \
		$(call layout,$(STAGES)/eco.tcl)

picture-top-routed: eco-top
	@$(STAMP) $(TOP_DIR)/pictures_routed.sha -o $(TOP_DIR)/pbc_routed.png -l $(TOP_DIR)/pictures_routed.log \
		$(TOP_DIR)/pbc_routed.def $(SLICE_LEF) flow/routed_picture.tcl -- \
		$(call picture,flow/routed_picture.tcl)

# Sign-off's power sources: the bump plan of the floorplan stage, written as the table that
# signoff/pbc.toml includes. The committed copy must equal this one (sign-off's rebuilt check).
power-sources: floorplan-top
	{ echo '# Generated by make power-sources from the bump plan of the floorplan stage'; \
	  echo '[power]'; cat $(TOP_DIR)/power_sources.toml; } > $(TOP_DIR)/pbc.power.toml

# Static drop of the routed top with each slice drawing the power of its own sign-off, which
# must have run in this build. Sign-off's own drop check hands a slice's whole current to
# the grid at one point of each supply strap; the router's solver spreads it over the vias
# into the slice's pins, and stands in for the slices' pins (signoff/pending, pbc:ir:drop/*).
check-ir: private export DESIGN_NAME := pbc
check-ir: private export SDC_FILE := $(abspath $(TOP_SDC))
check-ir: private export RESULTS_DIR := $(abspath $(TOP_DIR))
check-ir: private export SLICE_LEF := $(abspath $(SLICE_LEF))
check-ir: private export SLICE_LIB := $(abspath $(SLICE_VIEWS)/pbc_slice_tt.lib)
check-ir: private export SLICE_AREA_REPORT := $(abspath $(SLICE_DIR)/3_place.area.rpt)
check-ir: private export SLICE_VIEW_DIR := $(abspath $(SLICE_VIEWS))
check-ir: private export IR_DB := $(abspath $(TOP_DIR)/9_eco.odb)
check-ir: private export IR_SPEF := $(abspath $(TOP_DIR)/9_eco.spef)
check-ir: private export IR_SLICE_REPORT := $(abspath $(BUILD)/signoff/pbc_slice/report.json)
check-ir: private export IR_OUT := $(abspath $(TOP_DIR)/10_ir)
check-ir: private export IR_LIMIT_PCT := 1.5
check-ir:
	$(call layout,$(TOP_FLOW)/ir.tcl)

.PHONY: $(TOP_TARGETS) power-sources check-ir
