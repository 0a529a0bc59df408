# HAND-OFF VIEWS
# Built from the last routed database of each level, the ECO stage's. The slice's abstract,
# timing views and GDS are the ones that the top was laid out with and that its sign-off reads.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_THREADS := 4
HANDOFF_SCRIPTS := flow/handoff/layout.tcl flow/handoff/timing.tcl flow/handoff/check.tcl flow/handoff/gds_check.py
HANDOFF_INPUTS = $(PLATFORM_STAMP) $(SLICE_DIR)/9_eco.odb $(SLICE_DIR)/9_eco.spef $(SLICE_DIR)/pbc_slice.gds \
	$(SLICE_VIEWS) $(TOP_DIR)/9_eco.odb $(TOP_DIR)/9_eco.spef $(TOP_DIR)/pbc.gds \
	$(SLICE_SDC) $(SLICE_SHIFT_SDC) $(TOP_SDC) $(TOP_SHIFT_SDC) flow/slice/pin_order.txt flow/top/pin_order.txt \
	flow/common/libraries.tcl flow/common/settings.tcl $(LAYOUT_HOOKS) $(HANDOFF_SCRIPTS)

handoff handoff-views: private override THREADS := $(HANDOFF_THREADS)
handoff: views-slice eco-top
	@$(STAMP) $(HANDOFF_DIR)/handoff.sha -o $(HANDOFF_DIR)/slice -o $(HANDOFF_DIR)/top -l $(HANDOFF_LOGS)/handoff.log \
		$(HANDOFF_INPUTS) -- $(MAKE) --no-print-directory handoff-views

# $(call handoff_timing,DESIGN,MODE,SDC): the mode's SDC as the project reads it, checked by
# timing the layout again with the written copy, then the mode's Liberty at each corner from
# the SDC without driving cells. The slice's functional Liberty is copied, not written.
handoff_timing = \
	VIEW_MODE=$(2) VIEW_CORNER=SS VIEW_KIND=sdc VIEW_SDC=$(abspath $(3)) $(call layout,flow/handoff/timing.tcl) && \
	VIEW_MODE=$(2) VIEW_CORNER=SS VIEW_KIND=sdc_check VIEW_SDC=$$HANDOFF_DIR/$(1)_$(2).sdc \
		$(call layout,flow/handoff/timing.tcl) && \
	grep -v '^set_driving_cell' $(3) > $(HANDOFF_LOGS)/$(1)_$(2)_views.sdc && \
	for corner in $(if $(filter pbc_slice.func,$(1).$(2)),,SS TT FF); do \
		VIEW_MODE=$(2) VIEW_CORNER=$$corner VIEW_KIND=liberty VIEW_SDC=$(abspath $(HANDOFF_LOGS))/$(1)_$(2)_views.sdc \
			$(call layout,flow/handoff/timing.tcl) || exit 1; \
	done

handoff-views: private export HANDOFF_LOGS := $(abspath $(HANDOFF_LOGS))
handoff-views:
	rm -rf $(HANDOFF_DIR)/slice $(HANDOFF_DIR)/top
	mkdir -p $(HANDOFF_DIR)/slice $(HANDOFF_DIR)/top $(HANDOFF_LOGS)

# Slice
	cp $(SLICE_DIR)/pbc_slice.gds $(SLICE_LEF) $(SLICE_VIEWS)/pbc_slice_ss.lib $(SLICE_VIEWS)/pbc_slice_tt.lib \
		$(SLICE_VIEWS)/pbc_slice_ff.lib $(HANDOFF_DIR)/slice/
	cp $(SLICE_DIR)/9_eco.spef $(HANDOFF_DIR)/slice/pbc_slice.spef
	cp flow/slice/pin_order.txt $(HANDOFF_DIR)/slice/pbc_slice_pin_order.txt
	export DESIGN_NAME=pbc_slice RESULTS_DIR=$(abspath $(SLICE_DIR)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)/slice); \
		$(call layout,flow/handoff/layout.tcl) && \
		$(call handoff_timing,pbc_slice,func,$(SLICE_SDC)) && \
		$(call handoff_timing,pbc_slice,shift,$(SLICE_SHIFT_SDC))

# Top, with the slices merged into its GDS
	cp $(TOP_DIR)/pbc.gds $(HANDOFF_DIR)/top/
	cp $(TOP_DIR)/9_eco.spef $(HANDOFF_DIR)/top/pbc.spef
	cp flow/top/pin_order.txt $(HANDOFF_DIR)/top/pbc_pin_order.txt
	export DESIGN_NAME=pbc RESULTS_DIR=$(abspath $(TOP_DIR)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)/top) \
		SLICE_VIEW_DIR=$(abspath $(SLICE_VIEWS)); \
		$(call layout,flow/handoff/layout.tcl) && \
		$(call handoff_timing,pbc,func,$(TOP_SDC)) && \
		$(call handoff_timing,pbc,shift,$(TOP_SHIFT_SDC))

# Checks across the views
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) $(call layout,flow/handoff/check.tcl)
	python3 flow/handoff/gds_check.py $(HANDOFF_DIR)/slice/pbc_slice.gds pbc_slice $(HANDOFF_DIR)/slice/pbc_slice.lef
	python3 flow/handoff/gds_check.py $(HANDOFF_DIR)/top/pbc.gds pbc $(HANDOFF_DIR)/top/pbc.lef \
		pbc_slice:$(HANDOFF_DIR)/slice/pbc_slice.lef:8
	ls -l $(HANDOFF_DIR)/slice $(HANDOFF_DIR)/top

.PHONY: handoff handoff-views
