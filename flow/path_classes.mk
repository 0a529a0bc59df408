# PATH CLASSES
# Setup endpoints of a routed top at one corner in functional mode, split by class, with the
# share of the derates. Each of the inputs below can name another layout or constraint file.
CLASSES_DIR ?= $(BUILD)/paths
CLASSES_DB ?= $(TOP_DIR)/9_eco.odb
CLASSES_SPEF ?= $(TOP_DIR)/9_eco.spef
CLASSES_SDC ?= $(TOP_SDC)
CLASSES_CORNER ?= SS

path-classes: private override THREADS := 2
path-classes: private export CLASSES_DIR := $(abspath $(CLASSES_DIR))
path-classes: private export CLASSES_DB := $(abspath $(CLASSES_DB))
path-classes: private export CLASSES_SPEF := $(abspath $(CLASSES_SPEF))
path-classes: private export CLASSES_SDC := $(abspath $(CLASSES_SDC))
path-classes: private export CLASSES_CORNER := $(CLASSES_CORNER)
path-classes: private export SLICE_VIEW_DIR := $(abspath $(SLICE_DIR)/routed)
path-classes:
	mkdir -p $(CLASSES_DIR)
	$(call layout,flow/path_classes.tcl) 2>&1 | tee $(CLASSES_DIR)/path_classes.log

.PHONY: path-classes
