# TOOLS
SYNTH_TOOL  ?= gatesyn
PNR_TOOL    ?= laypnr
SIM_TOOL    ?= poppy
EQUIV_TOOL  ?= eqcheck
VIEW_TOOL   ?= openroad
TIMER_TOOL  ?= sta

# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,SDC,RTL_FILES[,BLACKBOX])
synthesize = $(SYNTH_TOOL) tools/synth.tcl -top $(1) -out $(2) -sdc $(3) \
	-platform $(PLATFORM_DIR) -threads $(THREADS) $(if $(5),-blackbox $(5)) -- $(4)
SYNTH_INPUTS = tools/synth.tcl

# LAYOUT
# $(call layout,SCRIPT): one session that runs an OpenROAD-command script and exits.
layout = $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit $(1)

# LAYOUT HOOKS
# The layout scripts reach the place-and-route tool's own commands through these procs.
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

# PICTURES
# $(call picture,SCRIPT): the open viewer without a screen; the script opens the view itself.
picture = env QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -threads $(THREADS) -no_init -no_splash -exit $(1)

# FLAT TIMING
# $(call timer,SCRIPT): OpenSTA on both levels' netlists. The place-and-route tool's
# read_spef -path found no slice instance once the design was linked by hierarchy
# (STA-0276), and without the hierarchy it refused the slice's ports (STA-1644).
timer = $(TIMER_TOOL) -threads $(THREADS) -no_init -no_splash -exit $(1)

# VERSIONS
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) --version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version
	@$(VIEW_TOOL) -version
	@$(TIMER_TOOL) -version
.PHONY: tool-versions
