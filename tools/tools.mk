# =============================================================================
# tools.mk    Commands of the team's tools
# =============================================================================
# gatesyn synthesizes, laypnr places and routes, poppy simulates and eqcheck
# proves equivalence. The Makefile calls only the variables below.

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The Makefile's SLOW_LIBERTY has the standard cells first, as gatesyn takes
# its units from the first library.
SYNTHESIZE = SYNTH_LIBERTY="$(SLOW_LIBERTY)" SYNTH_LEF="$(TECH_LEFS)" \
             gatesyn --run-record $(1)/run.json tools/synth.tcl $(1)

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------
# The layout flow runs on laypnr in place of openroad. Project scripts that
# read its databases run in it too, since openroad can't read them.
LAYOUT_EXE   = /usr/local/bin/laypnr
LAYOUT_SHELL = $(LAYOUT_EXE) -no_init -no_splash -threads 8 -exit

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
SIMULATE = poppy sim

# A testbench on the kit's cell and SRAM models, $(1) its top. The models run
# without their timing, which the SRAM models take only with FUNCTIONAL.
SIMULATE_TOP = $(SIMULATE) --top $(1) -nospecify +define+FUNCTIONAL

# The same run on $(3) threads, dumping every net to the VCD file $(2)
SIMULATE_DUMP = $(call SIMULATE_TOP,$(1)) --threads $(3) --build-threads $(3) -vcd $(2)

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# The reference is the RTL of the block TOP as read, without the scan
# outputs. eqcheck refuses paths through links and inputs in its own folder,
# so it runs in the real build folder with its inputs one level down. Only
# exit 0 passes.
comma := ,
empty :=
space := $(empty) $(empty)

REFERENCE       = gatesyn ref --top $(TOP) --threads 8 --remove-port scan_out \
                  $(foreach lib,$(SLOW_LIBERTY),--lib $(lib)) -o $(1)/in/reference.v
EQUIVALENCE_JOB = sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBERTY)))|' -e 's|@TOP@|$(TOP)|' \
                      tools/eqcheck.yaml > $(1)/job.yaml
EQUIVALENCE     = cd $(1) && eqcheck --config job.yaml
