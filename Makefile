# =============================================================================
# Makefile    Build of listowel_tre
# =============================================================================

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS  = -o pipefail -c

BUILD     = build
FLOW_WORK = $(CURDIR)/$(BUILD)/flow
RESULTS   = $(FLOW_WORK)/results/ihp-sg13g2/listowel_tre/base
FLOW_RUN  = $(foreach folder,results logs objects reports,$(FLOW_WORK)/$(folder))

# The RTL in design.json's order, package and wrappers first
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES  = $(wildcard constraints/*.sdc)

# Kit views at the slow corner, standard cells first
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS  = RM_IHPSG13_1P_512x32_c2_bm_bist \
               RM_IHPSG13_1P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_64x64_c2_bm_bist
SLOW_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
TECH_LEFS    = $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
               $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

.PHONY: ci function synth synth-units floorplan place checks check-constraints check-floorplan eqcheck early picture clean

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Every step runs even after one fails, and the last line counts them.
CI_STEPS = function checks early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# -----------------------------------------------------------------------------
# Sign-off checks of the sources
# -----------------------------------------------------------------------------
# The lock, the design description, the bench runs, coverage and mutants need
# no layout, so every landing runs them.
SIGNOFF_CONFIG = signoff/listowel_tre.toml

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j 6

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
NETLIST = $(BUILD)/synth/listowel_tre.v

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	mkdir -p $(BUILD)/synth
	$(call SYNTHESIZE,$(BUILD)/synth) $(RTL_FILES) 2>&1 | tee $(BUILD)/synth/synth.log

# Cell count of each unit, from a run that keeps the hierarchy
synth-units:
	mkdir -p $(BUILD)/synth_units
	SYNTH_BY_UNIT=1 $(call SYNTHESIZE,$(BUILD)/synth_units) $(RTL_FILES) > $(BUILD)/synth_units/synth.log 2>&1
	cat $(BUILD)/synth_units/cells_by_unit.txt

# -----------------------------------------------------------------------------
# Floorplan and placement
# -----------------------------------------------------------------------------
# The flow starts from the synthesized netlist, copied in as the flow's own
# synthesis result, which make is told to take as up to date. A new netlist,
# new constraints or new flow scripts start the flow afresh, since the flow
# then sees no change in its own first result.
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) \
       OPENROAD_EXE=$(LAYOUT_EXE) \
       SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) \
       -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/1_2_yosys.v: $(NETLIST) $(SDC_FILES) $(wildcard flow/*)
	rm -rf $(FLOW_RUN)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/listowel_tre.sdc $(RESULTS)/1_2_yosys.sdc

# A DEF beside each saved stage, for the early sign-off and the picture
floorplan: $(RESULTS)/1_2_yosys.v
	$(FLOW) floorplan
	LAYOUT_DB=$(RESULTS)/2_floorplan.odb LAYOUT_DEF=$(RESULTS)/2_floorplan.def \
	    $(LAYOUT_SHELL) scripts/write_def.tcl

place: $(RESULTS)/1_2_yosys.v
	$(FLOW) place
	for stage in 2_floorplan 3_3_place_gp 3_place; do \
	    LAYOUT_DB=$(RESULTS)/$$stage.odb LAYOUT_DEF=$(RESULTS)/$$stage.def \
	        $(LAYOUT_SHELL) scripts/write_def.tcl || exit 1; \
	done

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
checks: check-constraints check-floorplan eqcheck

# Each mode reads the constraints in a session of its own. "flow" is the
# layout flow's reading, with the test inputs left free.
MODES = flow func shift capture mbist

check-constraints: place
	mkdir -p $(BUILD)/checks
	for mode in $(MODES); do \
	    if [ $$mode != flow ]; then export SIGNOFF_MODE=$$mode; fi; \
	    LAYOUT_DB=$(RESULTS)/3_place.odb LIBERTY="$(SLOW_LIBERTY)" REPORT=$(BUILD)/checks/timing_$$mode.txt \
	        $(LAYOUT_SHELL) scripts/check_constraints.tcl > $(BUILD)/checks/constraints_$$mode.log 2>&1 \
	        || { cat $(BUILD)/checks/constraints_$$mode.log; exit 1; }; \
	    grep ^TIMING $(BUILD)/checks/constraints_$$mode.log; \
	    unset SIGNOFF_MODE; \
	done

check-floorplan: place
	LAYOUT_DB=$(RESULTS)/3_place.odb FLOW_CONFIG=flow/config.mk \
	    $(LAYOUT_SHELL) scripts/check_floorplan.tcl

# The placed netlist against the RTL, with the synthesis stages as hints
EQUIVALENCE_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/eqcheck

eqcheck: place
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(call REFERENCE,$(EQUIVALENCE_DIR)) $(RTL_FILES)
	LAYOUT_DB=$(RESULTS)/3_place.odb NETLIST=$(EQUIVALENCE_DIR)/in/placed.v \
	    $(LAYOUT_SHELL) scripts/equivalence_netlist.tcl
	cp -r $(BUILD)/synth/stages $(EQUIVALENCE_DIR)/in/stages
	$(call EQUIVALENCE_JOB,$(EQUIVALENCE_DIR))
	$(call EQUIVALENCE,$(EQUIVALENCE_DIR))

# Constraints and taps of the placed design, in every mode and corner
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out $(BUILD)/signoff/early

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
picture: place
	LAYOUT_DEF=$(RESULTS)/3_place.def PICTURE=$(BUILD)/listowel_tre_placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit scripts/picture.tcl

# -----------------------------------------------------------------------------
# Clean
# -----------------------------------------------------------------------------
clean:
	rm -rf $(BUILD)/synth $(BUILD)/synth_units $(FLOW_RUN) $(BUILD)/checks $(BUILD)/eqcheck
