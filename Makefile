# =============================================================================
# Makefile    Build of listowel_tre and its six-lane derivative
# =============================================================================

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS  = -o pipefail -c

# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------
# BLOCK picks the hardened block that the build, check and view targets
# serve (make place BLOCK=listowel_tre_6lane). Its settings stand in
# flow/BLOCK.mk, and its build folders carry the block's suffix.
# listowel_tre_6lane_eco is the derivative's metal revision, whose checks
# and views read the ECO's layout.
BLOCKS = listowel_tre listowel_tre_6lane
BLOCK  = listowel_tre
ifeq ($(filter $(BLOCK),$(BLOCKS) listowel_tre_6lane_eco),)
$(error BLOCK must be one of $(BLOCKS) listowel_tre_6lane_eco)
endif
include flow/$(BLOCK).mk

BUILD     = build
FLOW_WORK = $(abspath $(BUILD))/flow$(SUFFIX)
RESULTS   = $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/base
FLOW_RUN  = $(foreach folder,results logs objects reports,$(FLOW_WORK)/$(folder))

# The RTL in the design description's order, package and wrappers first
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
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

.PHONY: ci function signoff clock-eco spares decap check-decap check-decap-planted check-decap-screen-planted decap-capacitance check-decap-capacitance-planted check-timing-figures check-timing-figures-planted current-windows check-current-windows-planted current-windows-planted decap-tiles decap-map decap-tiles-planted views views-readback signoff-own check-skew check-utilization check-feeds check-topmetal2 density ir-map check-current-density check-current-density-planted current-map feed-table spare-map scan-shift four-state scan-enable-report synth synth-units floorplan place cts route finish stage-report checks check-constraints \
        check-floorplan check-grade-design grade-design check-derivative-rtl derivative-rtl check-derivative-pins derivative-pins check-derivative-design derivative-design derivative-checks equivalence early early-block signoff-views picture picture-routed clean

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Every step runs even after one fails, and the last line counts them. The
# derivative's placed design is checked too, and make early places it.
CI_STEPS = function bounds bist-status-race checks release-equivalence derivative-checks eco-checks early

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
# no layout, so every landing runs them. They are the same at both speed
# grades, so the 120 MHz configuration runs them.
#
# The eight-lane layout is signed off at two speed grades, each by its own
# configuration, and the derivative at one. GRADE picks the configuration
# that the targets of one grade read (make check-skew GRADE=listowel_tre_140).
GRADE          = $(firstword $(GRADES))
GRADE_PERIOD   = $(if $(filter listowel_tre_140,$(GRADE)),7.14,8.33)
SIGNOFF_CONFIG = signoff/$(GRADE).toml

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function$(SUFFIX) -j 6

# -----------------------------------------------------------------------------
# Bound range checks
# -----------------------------------------------------------------------------
# The sign-off bench may not reach inside the design, so the range checks of
# tb/listowel_tre_bounds.sv are bound in runs of the project's own: every
# bench run of both blocks, and bad indexes that must fail.
BOUNDS = $(BUILD)/bounds$(SUFFIX)

.PHONY: bounds bound-checks bound-checks-fault

bounds:
	@failed=0; \
	for block in listowel_tre listowel_tre_6lane; do \
	    $(MAKE) --no-print-directory bound-checks BLOCK=$$block || failed=1; \
	done; \
	$(MAKE) --no-print-directory bound-checks-fault || failed=1; \
	[ $$failed -eq 0 ]

bound-checks:
	SIMULATE="$(call SIMULATE_TOP,listowel_tre_tb)" DESIGN=$(DESIGN_FILE) \
	    scripts/bound_checks.sh bench $(BOUNDS)

bound-checks-fault:
	SIMULATE="$(call SIMULATE_TOP,listowel_tre_bounds_fault_tb)" \
	    scripts/bound_checks.sh fault $(BUILD)/bounds_fault

# -----------------------------------------------------------------------------
# BIST_STATUS capture race
# -----------------------------------------------------------------------------
# The bench's bist_status_race run puts a BIST_STATUS capture on every tck
# edge around the one on which done first reads 1, at both lane counts and
# both clk_core periods. It is too long for the sign-off's list of runs, so
# it runs here on the RTL, and must fail on the TAP of commit 5f107d0, whose
# done rose on the edge that loaded the fail flags.
RACE_DESIGNS = design.json design_6lane.json design_140.json

.PHONY: bist-status-race
bist-status-race:
	@failed=0; \
	SIMULATE="$(call SIMULATE_TOP,listowel_tre_tb)" DESIGN="$(RACE_DESIGNS)" \
	    scripts/bist_status_race.sh check $(BUILD)/bist_status_race || failed=1; \
	SIMULATE="$(call SIMULATE_TOP,listowel_tre_tb)" DESIGN="$(RACE_DESIGNS)" \
	    scripts/bist_status_race.sh planted $(BUILD)/bist_status_race_planted || failed=1; \
	[ $$failed -eq 0 ]

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH   = $(BUILD)/synth$(SUFFIX)
NETLIST = $(SYNTH)/$(TOP).v

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	mkdir -p $(SYNTH)
	SYNTH_TOP=$(TOP) $(call SYNTHESIZE,$(SYNTH)) $(RTL_FILES) 2>&1 | tee $(SYNTH)/synth.log

# Cell count of each unit, from a run that keeps the hierarchy
SYNTH_UNITS = $(BUILD)/synth_units$(SUFFIX)

synth-units:
	mkdir -p $(SYNTH_UNITS)
	SYNTH_TOP=$(TOP) SYNTH_BY_UNIT=1 $(call SYNTHESIZE,$(SYNTH_UNITS)) $(RTL_FILES) > $(SYNTH_UNITS)/synth.log 2>&1
	cat $(SYNTH_UNITS)/cells_by_unit.txt

# -----------------------------------------------------------------------------
# Floorplan and placement
# -----------------------------------------------------------------------------
# The flow starts from the synthesized netlist, copied in as the flow's own
# synthesis result, which make is told to take as up to date. A new netlist,
# new constraints, new settings or new placement scripts start the flow
# afresh, since the flow then sees no change in its own first result.
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
       WORK_HOME=$(FLOW_WORK) \
       OPENROAD_EXE=$(LAYOUT_EXE) \
       SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) \
       -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

PLACE_HOOKS = $(BLOCK_HOOKS) flow/tracks.tcl flow/scan.tcl flow/macros.tcl flow/rows.tcl \
              flow/pdn.tcl flow/feeds.tcl flow/pins.tcl flow/read_registers.tcl \
              flow/scan_chains.tcl flow/scan_enable.tcl \
              flow/repair.tcl

$(RESULTS)/1_2_yosys.v: $(NETLIST) $(SDC_FILES) $(PLACE_HOOKS)
	rm -rf $(FLOW_RUN)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/listowel_tre.sdc $(RESULTS)/1_2_yosys.sdc

# A DEF beside each saved stage, for the early sign-off, the pictures and a
# restart elsewhere
$(RESULTS)/%.def: $(RESULTS)/%.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(LAYOUT_SHELL) scripts/write_def.tcl

floorplan: $(RESULTS)/1_2_yosys.v
	$(FLOW) floorplan
	$(MAKE) --no-print-directory $(RESULTS)/2_floorplan.def

place: $(RESULTS)/1_2_yosys.v
	$(FLOW) place
	$(MAKE) --no-print-directory $(foreach stage,2_floorplan 3_3_place_gp 3_place,$(RESULTS)/$(stage).def)

# -----------------------------------------------------------------------------
# Clock tree, routing and finishing
# -----------------------------------------------------------------------------
# These stages run outside CI. Each saves its database and a DEF. A hook
# that is newer than its stage's database removes that database, so the flow
# redoes the stage and every later one.
CLOCK_HOOKS  = flow/clock_tree.tcl flow/clock.tcl
ROUTE_HOOKS  = flow/route.tcl flow/route_repair.tcl
FINAL_DEF    = $(FINAL_RESULTS)/6_final.def

restart = for hook in $(2); do \
              if [ $$hook -nt $(RESULTS)/$(1).odb ]; then rm -f $(RESULTS)/$(1).odb; fi; \
          done

cts: place
	$(call restart,4_1_cts,$(CLOCK_HOOKS))
	$(FLOW) cts
	$(MAKE) --no-print-directory $(RESULTS)/4_cts.def

route: cts
	$(call restart,5_1_grt,$(ROUTE_HOOKS))
	$(FLOW) route
	$(MAKE) --no-print-directory $(RESULTS)/5_1_grt.def $(RESULTS)/5_route.def

finish: route
	$(FLOW) finish

# -----------------------------------------------------------------------------
# Clock leaves
# -----------------------------------------------------------------------------
# A block that sets CLOCK_ECO_LIMIT gets a stage on the routed database
# that widens the leaves of the clk_core tree whose latest register arrives
# after the limit at the slow corner. It times the tree on the sign-off's
# own extraction of the routed layout, which the sign-off command writes
# with --only parasitics; the flow's single extraction reads the leaves
# early. The spare stage then starts from this stage's database.
CLOCK_ECO         = $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/clock_eco
CLOCK_ECO_LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/clock_eco
CLOCK_ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/$(TOP)/clock_eco
CLOCK_ECO_EXTRACT = $(BUILD)/clock_eco_extraction$(SUFFIX)
CLOCK_ECO_SPEF    = $(CLOCK_ECO_EXTRACT)/parasitics/slow_1p08V_125C.spef
SPARE_START       = $(if $(CLOCK_ECO_LIMIT),$(CLOCK_ECO)/clock_eco.odb,$(RESULTS)/6_final.odb)

$(CLOCK_ECO_SPEF): $(RESULTS)/6_final.odb
	signoff run signoff/$(firstword $(GRADES)).toml --only parasitics -D results=$(RESULTS) \
	    --out $(CLOCK_ECO_EXTRACT) -j 4 > $(CLOCK_ECO_EXTRACT).log 2>&1 || { tail -20 $(CLOCK_ECO_EXTRACT).log; exit 1; }
	test -s $@

$(CLOCK_ECO)/clock_eco.odb: $(RESULTS)/6_final.odb $(CLOCK_ECO_SPEF) flow/clock_eco.tcl flow/route.tcl flow/$(BLOCK).mk
	rm -rf $(CLOCK_ECO) $(CLOCK_ECO_LOGS) $(CLOCK_ECO_REPORTS)
	mkdir -p $(CLOCK_ECO) $(CLOCK_ECO_LOGS) $(CLOCK_ECO_REPORTS)
	CLOCK_ECO_START_DB=$(RESULTS)/6_final.odb CLOCK_ECO_SPEF=$(CLOCK_ECO_SPEF) \
	CLOCK_ECO_LIMIT=$(CLOCK_ECO_LIMIT) CLOCK_ECO_PERIOD=$(CLK_CORE_PERIOD) \
	CLOCK_ECO_SDC=constraints/listowel_tre.sdc CLOCK_ECO_REPORT=$(CLOCK_ECO)/clock_eco.txt \
	LIBERTY="$(SLOW_LIBERTY)" FLOW_CONFIG=$(FLOW_CONFIG) FLOW_DIR=$(CURDIR)/flow \
	RESULTS_DIR=$(CLOCK_ECO) REPORTS_DIR=$(CLOCK_ECO_REPORTS) \
	    $(LAYOUT_SHELL) flow/clock_eco.tcl > $(CLOCK_ECO_LOGS)/clock_eco.log 2>&1 || { tail -20 $(CLOCK_ECO_LOGS)/clock_eco.log; exit 1; }
	grep '^clock_eco.tcl:' $(CLOCK_ECO_LOGS)/clock_eco.log

clock-eco: finish
	$(if $(CLOCK_ECO_LIMIT),$(MAKE) --no-print-directory $(CLOCK_ECO)/clock_eco.odb,@echo "$(BLOCK) sets no CLOCK_ECO_LIMIT")

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# A stage on the routed database places the block's spare groups on free
# sites, ties their inputs and routes the tie nets alone, then fills again.
# The flow's own last steps write the final database, netlist, parasitics
# and GDS of this variant, whose layout is the one signed off.
SPARES         = $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/spares
SPARES_LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/spares
SPARES_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/$(TOP)/spares
SPARES_FLOW    = $(FLOW) FLOW_VARIANT=spares

$(SPARES)/6_1_fill.odb: $(SPARE_START) flow/spares.tcl flow/route.tcl flow/$(BLOCK).mk
	rm -rf $(SPARES) $(SPARES_LOGS) $(SPARES_REPORTS)
	mkdir -p $(SPARES) $(SPARES_LOGS) $(SPARES_REPORTS)
	cp $(RESULTS)/6_final.sdc $(SPARES)/6_1_fill.sdc
	cp $(RESULTS)/scan_chains.txt $(SPARES)/scan_chains.txt
	SPARE_START_DB=$(SPARE_START) SPARE_REPORT=$(SPARES)/spares.txt \
	SPARE_CELLS="$(SPARE_CELLS)" SPARE_TIE=$(SPARE_TIE) SPARE_TIE_FANOUT=$(SPARE_TIE_FANOUT) \
	SPARE_PITCH="$(SPARE_PITCH)" SPARE_OFFSET="$(SPARE_OFFSET)" SPARE_REACH=$(SPARE_REACH) \
	SPARE_BESIDE="$(SPARE_BESIDE)" FLOW_CONFIG=$(FLOW_CONFIG) FLOW_DIR=$(CURDIR)/flow \
	RESULTS_DIR=$(SPARES) REPORTS_DIR=$(SPARES_REPORTS) \
	    $(LAYOUT_SHELL) flow/spares.tcl > $(SPARES_LOGS)/spares.log 2>&1 || { tail -20 $(SPARES_LOGS)/spares.log; exit 1; }
	grep '^spares.tcl:' $(SPARES_LOGS)/spares.log

$(SPARES)/6_final.odb: $(SPARES)/6_1_fill.odb
	$(SPARES_FLOW) do-6_report do-gds > $(SPARES_LOGS)/finish.log 2>&1 || { tail -20 $(SPARES_LOGS)/finish.log; exit 1; }

spares: finish
	$(MAKE) --no-print-directory $(SPARES)/6_final.odb

# -----------------------------------------------------------------------------
# Decap cells
# -----------------------------------------------------------------------------
# Capacitance, series resistance and leakage of the kit's decap cells at the
# three corners, measured in ngspice, into the table that the decap stage
# reads. The table is written only when every check passes.
DECAP_CAPACITANCE = $(BUILD)/decap_capacitance

decap-capacitance:
	python3 scripts/decap_capacitance.py $(DECAP_CAPACITANCE) --csv flow/decap_cells.csv

# The quasi-static fit must fail on its series resistance with the expected
# line, while the RF fit, which gives the table's resistance, passes.
DECAP_PLANTED_LINE = ^FAIL sg13g2_decap_8 qs typical: series resistance not resolved

check-decap-capacitance-planted:
	@mkdir -p $(DECAP_CAPACITANCE)
	@if python3 scripts/decap_capacitance.py $(DECAP_CAPACITANCE)/qs --mode qs > $(DECAP_CAPACITANCE)/qs.log; then \
	    echo "FAIL decap planted: the quasi-static fit passed"; exit 1; fi
	@grep -m1 "$(DECAP_PLANTED_LINE)" $(DECAP_CAPACITANCE)/qs.log || \
	    { echo "FAIL decap planted: the quasi-static fit failed without its expected line"; tail -n 3 $(DECAP_CAPACITANCE)/qs.log; exit 1; }
	@python3 scripts/decap_capacitance.py $(DECAP_CAPACITANCE)/rf --mode rf > $(DECAP_CAPACITANCE)/rf.log || \
	    { echo "FAIL decap planted: the RF fit failed"; grep ^FAIL $(DECAP_CAPACITANCE)/rf.log; exit 1; }
	@echo "PASS decap planted: the quasi-static fit fails on its series resistance and the RF fit passes"

# A stage on the layout with spares puts decap cells on the free sites where
# their Metal1 keeps its spacing to every routed shape, and plain fill on
# the rest. No wire moves. Its report gives the sites and the capacitance.
DECAP         = $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/decap
DECAP_LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/decap
DECAP_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/$(TOP)/decap
DECAP_FLOW    = $(FLOW) FLOW_VARIANT=decap
DECAP_PREFIX  = decap_
DECAP_TABLE   = flow/decap_cells.csv
CELL_CDL      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
DECAP_SCREEN  = python3 scripts/decap_sites.py --tech-lef $(firstword $(TECH_LEFS)) \
                    --cell-lef $(lastword $(TECH_LEFS)) $(SRAM_LEFS) --cdl $(CELL_CDL) \
                    --capacitance $(DECAP_TABLE) --prefix $(DECAP_PREFIX)

$(DECAP)/sites.csv: $(SPARES)/6_final.odb scripts/decap_sites.py $(DECAP_TABLE)
	rm -rf $(DECAP) $(DECAP_LOGS) $(DECAP_REPORTS)
	mkdir -p $(DECAP) $(DECAP_LOGS) $(DECAP_REPORTS)
	$(DECAP_SCREEN) $(SPARES)/6_final.def --sites $(DECAP)/sites.tmp --left $(DECAP)/left.csv \
	    --report $(DECAP)/decap.txt > $(DECAP_LOGS)/sites.log 2>&1 || { tail -5 $(DECAP_LOGS)/sites.log; exit 1; }
	grep '^DECAP' $(DECAP)/decap.txt
	mv $(DECAP)/sites.tmp $@

$(DECAP)/6_1_fill.odb: $(DECAP)/sites.csv flow/decap.tcl
	cp $(SPARES)/6_1_fill.sdc $(DECAP)/6_1_fill.sdc
	cp $(SPARES)/scan_chains.txt $(DECAP)/scan_chains.txt
	DECAP_START_DB=$(SPARES)/6_final.odb DECAP_SITES=$< DECAP_PREFIX=$(DECAP_PREFIX) FLOW_CONFIG=$(FLOW_CONFIG) \
	RESULTS_DIR=$(DECAP) \
	    $(LAYOUT_SHELL) flow/decap.tcl > $(DECAP_LOGS)/decap.log 2>&1 || { tail -20 $(DECAP_LOGS)/decap.log; exit 1; }
	grep '^decap.tcl:' $(DECAP_LOGS)/decap.log

$(DECAP)/6_final.odb: $(DECAP)/6_1_fill.odb
	$(DECAP_FLOW) do-6_report do-gds > $(DECAP_LOGS)/finish.log 2>&1 || { tail -20 $(DECAP_LOGS)/finish.log; exit 1; }

# The screen on a copy of the DEF with spares, with a Metal1 wire planted
# beside a decap that it took, must refuse that decap.
check-decap-screen-planted:
	rm -rf $(BUILD)/decap_screen_planted$(SUFFIX)
	mkdir -p $(BUILD)/decap_screen_planted$(SUFFIX)
	python3 scripts/decap_screen_planted.py --out $(BUILD)/decap_screen_planted$(SUFFIX) \
	    $(SPARES)/6_final.def $(DECAP)/sites.csv -- $(DECAP_SCREEN)

decap: spares
	$(MAKE) --no-print-directory $(DECAP)/6_final.odb

# -----------------------------------------------------------------------------
# Decoupling data for the chip
# -----------------------------------------------------------------------------
# Decap and switched capacitance on tiles of about 200 um, their totals and
# the resistance of each feed into the grid, for every configuration, from
# its sign-off run and its layout with decap cells, into section 4.6 of the
# integration notes. The metal revision's decap cells are checked against
# the derivative's decap stage. RUN_NAME names the runs in the tables' note
# (make decap-tiles RUN_NAME=r44). DECAP_TILES_STATIC may name a folder of
# other sign-off runs, one a grade, whose static analysis of the same grid
# gives the feed resistance instead.
DECAP_TILES             = $(BUILD)/decap_tiles
DECAP_TILES_RUNS        = $(BUILD)/signoff
DECAP_TILES_FLAGS       =
DECAP_TILES_STATIC      =
DECAP_TILES_STATIC_NAME = $(DECAP_TILES_STATIC)
DECAP_TILES_LEFS        = $(lastword $(TECH_LEFS)) $(SRAM_LEFS)
DECAP_8LANE             = $(BUILD)/flow/results/ihp-sg13g2/listowel_tre/decap
DECAP_6LANE             = $(BUILD)/flow_6lane/results/ihp-sg13g2/listowel_tre_6lane/decap
DECAP_ECO_DEF           = $(BUILD)/eco_6lane/flow/results/ihp-sg13g2/listowel_tre_6lane/eco/6_final.def
DECAP_TILES_RUN         = python3 scripts/decap_tiles.py tiles --cells $(DECAP_TABLE) --lef $(DECAP_TILES_LEFS) \
                              $(DECAP_TILES_FLAGS)

decap-tiles:
	$(DECAP_TILES_RUN) --out $(DECAP_TILES) --document doc/integration.rst --source "$(or $(RUN_NAME),this build)" \
	    $(if $(DECAP_TILES_STATIC),--static-runs $(DECAP_TILES_STATIC) --static-source "$(DECAP_TILES_STATIC_NAME)") \
	    --config listowel_tre $(DECAP_TILES_RUNS)/listowel_tre $(DECAP_8LANE)/6_final.def $(DECAP_8LANE)/decap.txt \
	    --config listowel_tre_140 $(DECAP_TILES_RUNS)/listowel_tre_140 $(DECAP_8LANE)/6_final.def $(DECAP_8LANE)/decap.txt \
	    --config listowel_tre_6lane $(DECAP_TILES_RUNS)/listowel_tre_6lane $(DECAP_6LANE)/6_final.def $(DECAP_6LANE)/decap.txt \
	    --config listowel_tre_6lane_eco $(DECAP_TILES_RUNS)/listowel_tre_6lane_eco $(DECAP_ECO_DEF) $(DECAP_6LANE)/decap.txt

# Decap cells and plain fill of the block's layout, build/BLOCK_decap.png.
# The eight-lane picture is kept as doc/images/listowel_tre_decap.png.
decap-map:
	python3 scripts/decap_tiles.py map $(FINAL_DEF) $(DECAP_STAGE)/left.csv $(BUILD)/$(BLOCK)_decap.png \
	    --cells $(DECAP_TABLE) --lef $(DECAP_TILES_LEFS) --block $(TOP) $(if $(RUN_NAME),--run $(RUN_NAME))

# The tile script on planted inputs beside the good eight-lane ones: a copy
# of the DEF with one decap cell taken out and a table macro moved off the
# die, a copy of the run with a buffer macro's row taken out of the power
# table and the VDD current file cut short, and notes without the markers.
# Each must fail with its own line, and the good inputs must pass.
DECAP_TILES_PLANTED  = $(BUILD)/decap_tiles_planted
PLANTED_RUN          = $(DECAP_TILES_PLANTED)/run
DECAP_TILES_EXPECTED = '^FAIL decap total [0-9]* cells' '^FAIL switched total' '^FAIL tile sums differ' \
                       "^FAIL the layout's cells differ" '^FAIL VDD feed resistance: .* rows against .* resistors'

decap-tiles-planted:
	rm -rf $(DECAP_TILES_PLANTED)
	mkdir -p $(PLANTED_RUN)/power $(PLANTED_RUN)/ir
	awk '/^COMPONENTS /{ $$2 = $$2 - 1; inside = 1 } /^END COMPONENTS/{ inside = 0 } \
	     inside && / sg13g2_decap_8 / && !cut { cut = 1; next } \
	     inside && / RM_IHPSG13_1P_256x32_c2_bm_bist / && !moved { moved = sub(/\( [0-9]+ [0-9]+ \)/, "( 9000000 9000000 )") } \
	     { print }' $(DECAP_8LANE)/6_final.def > $(DECAP_TILES_PLANTED)/planted.def
	ln -s $(abspath $(DECAP_TILES_RUNS))/listowel_tre/report.json $(abspath $(DECAP_TILES_RUNS))/listowel_tre/layout $(PLANTED_RUN)/
	awk -F '\t' '$$2 == "RM_IHPSG13_1P_512x32_c2_bm_bist" && !cut { cut = 1; next } { print }' \
	    $(DECAP_TILES_RUNS)/listowel_tre/power/instances.tsv > $(PLANTED_RUN)/power/instances.tsv
	for file in $(abspath $(DECAP_TILES_RUNS))/listowel_tre/ir/*; do ln -s $$file $(PLANTED_RUN)/ir/; done
	rm $(PLANTED_RUN)/ir/VDD.current.csv
	head -n -2000 $(DECAP_TILES_RUNS)/listowel_tre/ir/VDD.current.csv > $(PLANTED_RUN)/ir/VDD.current.csv
	grep -v '^\.\. \(begin\|end\) generated decap tiles' doc/integration.rst > $(DECAP_TILES_PLANTED)/notes.rst
	$(DECAP_TILES_RUN) --out $(DECAP_TILES_PLANTED) --document $(DECAP_TILES_PLANTED)/notes.rst \
	    --config good $(DECAP_TILES_RUNS)/listowel_tre $(DECAP_8LANE)/6_final.def $(DECAP_8LANE)/decap.txt \
	    --config planted $(PLANTED_RUN) $(DECAP_TILES_PLANTED)/planted.def $(DECAP_8LANE)/decap.txt \
	    > $(DECAP_TILES_PLANTED)/tiles.log; \
	    [ $$? -eq 1 ] || { echo "FAIL decap-tiles-planted: the planted inputs passed"; exit 1; }
	@grep '^PASS decap tiles good:' $(DECAP_TILES_PLANTED)/good/report.txt || \
	    { echo "FAIL decap-tiles-planted: the good inputs failed"; grep ^FAIL $(DECAP_TILES_PLANTED)/good/report.txt; exit 1; }
	@for line in $(DECAP_TILES_EXPECTED); do \
	    grep -m1 "$$line" $(DECAP_TILES_PLANTED)/planted/report.txt || \
	        { echo "FAIL decap-tiles-planted: no line $$line"; exit 1; }; \
	done
	@grep -m1 "must hold one pair of the decap tiles' markers" $(DECAP_TILES_PLANTED)/tiles.log || \
	    { echo "FAIL decap-tiles-planted: the notes without markers were not refused"; exit 1; }
	@echo "PASS decap-tiles-planted: the good inputs pass and each planted input fails with its line"

# Timing, size, congestion and routing violations of every saved stage
STAGES       = 3_place 4_cts 5_1_grt 5_route 6_final
FAST_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
FLOW_LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/$(TOP)/base
STAGE_OUT    = $(BUILD)/stages$(SUFFIX)

stage-report: finish
	mkdir -p $(STAGE_OUT)
	for stage in $(STAGES); do \
	    STAGE=$$stage RESULTS=$(RESULTS) LOGS=$(FLOW_LOGS) REPORTS=$(FLOW_REPORTS) SPEF=$(STAGE_OUT)/$$stage.spef \
	    SLOW_LIBERTY="$(SLOW_LIBERTY)" FAST_LIBERTY="$(FAST_LIBERTY)" \
	        $(LAYOUT_SHELL) scripts/report_stage.tcl > $(STAGE_OUT)/$$stage.log 2>&1 \
	        || { cat $(STAGE_OUT)/$$stage.log; exit 1; }; \
	    grep ^STAGE $(STAGE_OUT)/$$stage.log; \
	done | tee $(STAGE_OUT)/summary.txt

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
checks: check-constraints check-floorplan check-grade-design check-derivative-rtl check-derivative-pins check-derivative-design \
        equivalence

# The six-lane derivative's bench, coverage and mutants, its constraints,
# floorplan and placed netlist
derivative-checks:
	$(MAKE) --no-print-directory function check-constraints check-floorplan equivalence BLOCK=listowel_tre_6lane

# The six-lane derivative's top is rtl/listowel_tre.sv under its own name
# with LANES = 6. It is committed, since the sign-off reads it, and must be
# what the script writes from the eight-lane top.
derivative-rtl:
	python3 scripts/derivative_rtl.py rtl/listowel_tre.sv listowel_tre_6lane 6 rtl/listowel_tre_6lane.sv

check-derivative-rtl:
	@mkdir -p $(BUILD)/checks
	python3 scripts/derivative_rtl.py rtl/listowel_tre.sv listowel_tre_6lane 6 $(BUILD)/checks/listowel_tre_6lane.sv
	@cmp rtl/listowel_tre_6lane.sv $(BUILD)/checks/listowel_tre_6lane.sv \
	    && echo "PASS rtl/listowel_tre_6lane.sv is rtl/listowel_tre.sv with LANES = 6" \
	    || { echo "FAIL rtl/listowel_tre_6lane.sv differs from what scripts/derivative_rtl.py writes: make derivative-rtl"; exit 1; }

# The derivative's pins are the eight-lane places moved with its notch. The
# file is committed, since the flow reads it, and must be what the script
# writes from the eight-lane places and the two outlines.
DERIVATIVE_PINS = python3 scripts/derivative_pins.py flow/pin_places.tcl flow/config.mk flow/config_6lane.mk

derivative-pins:
	$(DERIVATIVE_PINS) flow/pin_places_6lane.tcl

check-derivative-pins:
	@mkdir -p $(BUILD)/checks
	$(DERIVATIVE_PINS) $(BUILD)/checks/pin_places_6lane.tcl
	@cmp flow/pin_places_6lane.tcl $(BUILD)/checks/pin_places_6lane.tcl \
	    && echo "PASS flow/pin_places_6lane.tcl is the eight-lane places moved with the notch" \
	    || { echo "FAIL flow/pin_places_6lane.tcl differs from what scripts/derivative_pins.py writes: make derivative-pins"; exit 1; }

# The derivative's design description is design.json with its own top, its
# flow settings and the bench's define of the top's name. It is committed,
# since the sign-off reads it, and must be what the script writes from
# design.json.
DERIVATIVE_DESIGN = python3 scripts/derivative_design.py design.json listowel_tre_6lane flow/config_6lane.mk

derivative-design:
	$(DERIVATIVE_DESIGN) design_6lane.json

check-derivative-design:
	@mkdir -p $(BUILD)/checks
	$(DERIVATIVE_DESIGN) $(BUILD)/checks/design_6lane.json
	@cmp design_6lane.json $(BUILD)/checks/design_6lane.json \
	    && echo "PASS design_6lane.json is design.json for listowel_tre_6lane" \
	    || { echo "FAIL design_6lane.json differs from what scripts/derivative_design.py writes: make derivative-design"; exit 1; }

# The 140 MHz grade's design description is design.json with its own clock.
# It is committed, since the sign-off reads it, and must be what the script
# writes from design.json.
grade-design:
	python3 scripts/grade_design.py design.json 7.14 design_140.json

check-grade-design:
	@mkdir -p $(BUILD)/checks
	python3 scripts/grade_design.py design.json 7.14 $(BUILD)/checks/design_140.json
	@cmp design_140.json $(BUILD)/checks/design_140.json \
	    && echo "PASS design_140.json is design.json at 7.14 ns" \
	    || { echo "FAIL design_140.json differs from design.json at 7.14 ns: make grade-design"; exit 1; }

# Each mode reads the constraints in a session of its own. "flow" is the
# layout flow's reading, with the test inputs left free.
MODES = flow func shift capture mbist

CHECKS = $(BUILD)/checks$(SUFFIX)

check-constraints: place
	mkdir -p $(CHECKS)
	for mode in $(MODES); do \
	    if [ $$mode != flow ]; then export SIGNOFF_MODE=$$mode; fi; \
	    LAYOUT_DB=$(RESULTS)/3_place.odb LIBERTY="$(SLOW_LIBERTY)" REPORT=$(CHECKS)/timing_$$mode.txt \
	        $(LAYOUT_SHELL) scripts/check_constraints.tcl > $(CHECKS)/constraints_$$mode.log 2>&1 \
	        || { cat $(CHECKS)/constraints_$$mode.log; exit 1; }; \
	    grep ^TIMING $(CHECKS)/constraints_$$mode.log; \
	    unset SIGNOFF_MODE; \
	done

# The placed design against its floorplan. Pins keep the eight-lane
# block's order along each edge.
FLOORPLAN_CHECK = FLOW_CONFIG=$(FLOW_CONFIG) PIN_ORDER=flow/pin_places.tcl $(LAYOUT_SHELL) scripts/check_floorplan.tcl

check-floorplan: place
	LAYOUT_DB=$(RESULTS)/3_place.odb $(FLOORPLAN_CHECK)

# The placed netlist against the RTL, with the synthesis stages as hints
EQUIVALENCE_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equivalence$(SUFFIX)

equivalence: place
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(call REFERENCE,$(EQUIVALENCE_DIR)) $(RTL_FILES)
	LAYOUT_DB=$(RESULTS)/3_place.odb NETLIST=$(EQUIVALENCE_DIR)/in/placed.v \
	    $(LAYOUT_SHELL) scripts/equivalence_netlist.tcl
	cp -r $(SYNTH)/stages $(EQUIVALENCE_DIR)/in/stages
	$(call EQUIVALENCE_JOB,$(EQUIVALENCE_DIR))
	$(call EQUIVALENCE,$(EQUIVALENCE_DIR))

# Constraints and taps of the placed design, in every mode and corner. Every
# block runs, unless BLOCK is given on the command line.
EARLY_BLOCKS = $(if $(filter command line,$(origin BLOCK)),$(BLOCK),$(BLOCKS))

early:
	@failed=0; \
	for block in $(EARLY_BLOCKS); do \
	    $(MAKE) --no-print-directory early-block BLOCK=$$block || failed=1; \
	done; \
	[ $$failed -eq 0 ]

early-block: place
	@failed=0; \
	for grade in $(GRADES); do \
	    signoff run signoff/$$grade.toml --early $(RESULTS)/3_place.def --out $(BUILD)/signoff/early_$$grade || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# The whole sign-off of both blocks, each rebuilt to GDS with its spares:
# the eight-lane layout at both grades, the derivative at 120 MHz, and the
# derivative's metal revision, the ECO on its layout with spares. Then the
# project's own checks of what the command does not measure, and the
# hand-off views of each grade, the derivative's from its metal revision.
# All run even if one fails, and make signoff fails if any does. Releases
# 1.3 and 1.4 are rebuilt first, since each layout with spares is held to
# its release without them. The configurations are judged side by side,
# each in a log of its own, except when they record their figures, since
# each then rewrites runs/signoff.csv.
SIGNOFF_GRADES = listowel_tre listowel_tre_140 listowel_tre_6lane listowel_tre_6lane_eco
SIGNOFF_OUT    = $(BUILD)/signoff/$(GRADE)
SIGNOFF_FLAGS  =
SIGNOFF_JOBS   = 7
OWN_BLOCKS     = listowel_tre listowel_tre_6lane listowel_tre_6lane_eco
VIEW_BLOCKS    = listowel_tre listowel_tre_6lane_eco

# The runs go side by side as far as their peak memory allows: each starts
# only when its expected peak, from SIGNOFF_MEMORY, fits into SIGNOFF_SHARE
# of the machine's memory beside the expected peaks of the runs still
# going. The peak of each run's whole process tree is measured again every
# time into $(BUILD)/signoff/memory.csv, and make signoff fails if one
# rises more than 15% above its expected figure. The runs' peaks do not
# come together: two runs side by side held at most 33.5 GB at once
# against 37.2 GB for their two peaks, and the machine kept at least
# 12.3 GB available (runs r48 and r49).
SIGNOFF_MEMORY = runs/signoff_memory.csv
SIGNOFF_SHARE  = 0.8

# make signoff SIGNOFF_FLAGS=--record writes the runs' figures to
# runs/signoff.csv, one run at a time, since each rewrites the file.
signoff: release-1.3
	@for block in $(BLOCKS); do \
	    $(MAKE) --no-print-directory decap BLOCK=$$block || exit 1; \
	done
	@$(MAKE) --no-print-directory eco-layout eco-synth || exit 1
	@mkdir -p $(BUILD)/signoff; \
	failed=0; \
	for grade in $(SIGNOFF_GRADES); do \
	    printf '%s\t%s\t%s\n' $$grade $(BUILD)/signoff/$$grade.log \
	        "signoff run signoff/$$grade.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$grade -j $(SIGNOFF_JOBS)"; \
	done | python3 scripts/side_by_side.py --table $(SIGNOFF_MEMORY) --report $(BUILD)/signoff/memory.csv \
	    --budget-share $(SIGNOFF_SHARE) \
	    $(if $(findstring --record,$(SIGNOFF_FLAGS)),--serial) || failed=1; \
	for grade in $(SIGNOFF_GRADES); do echo "=== signoff $$grade"; cat $(BUILD)/signoff/$$grade.log; done; \
	for block in $(OWN_BLOCKS); do \
	    $(MAKE) --no-print-directory signoff-own BLOCK=$$block || failed=1; \
	done; \
	for block in $(VIEW_BLOCKS); do \
	    $(MAKE) --no-print-directory signoff-views BLOCK=$$block || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# Views of every grade of the block
signoff-views:
	@failed=0; \
	for grade in $(GRADES); do \
	    $(MAKE) --no-print-directory views views-readback GRADE=$$grade || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# GDS, abstract, a timing view for each corner, netlist, parasitics and the
# constraints, for the chip top, in a folder for each grade. Every view
# names its cell after the block. The timing views read the sign-off run's
# parasitics, so make signoff comes first. Each corner's view is written in
# a session of its own. The grade's SDC sets the clk_core period and reads
# the mode constraints beside it.
VIEWS        = $(BUILD)/views/$(GRADE)
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TYP_LIBERTY  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

views:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/constraints
	for corner in $(VIEW_CORNERS); do \
	    case $$corner in \
	        slow*) liberty="$(SLOW_LIBERTY)" ;; \
	        typ*)  liberty="$(TYP_LIBERTY)" ;; \
	        fast*) liberty="$(FAST_LIBERTY)" ;; \
	    esac; \
	    lef=""; [ $$corner = slow_1p08V_125C ] && lef=$(VIEWS)/abstract.lef; \
	    LAYOUT_DB=$(FINAL_DB) LIBERTY="$$liberty" SDC=constraints/listowel_tre.sdc CORNER=$$corner \
	    CLK_CORE_PERIOD=$(GRADE_PERIOD) \
	    VIEW_CELL=$(TOP) SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef VIEW_LIB=$(VIEWS)/$(TOP)_$$corner.lib VIEW_LEF=$$lef \
	        $(LAYOUT_SHELL) scripts/write_views.tcl > $(VIEWS)/$$corner.log 2>&1 \
	        || { tail -20 $(VIEWS)/$$corner.log; exit 1; }; \
	    cp $(SIGNOFF_OUT)/parasitics/$$corner.spef $(VIEWS)/$(TOP)_$$corner.spef; \
	done
	python3 scripts/abstract_outline.py $(VIEWS)/abstract.lef $(FINAL_DEF) $(VIEWS)/$(TOP).lef
	rm $(VIEWS)/abstract.lef
	cp $(FINAL_GDS) $(VIEWS)/$(TOP).gds
	cp $(FINAL_NETLIST) $(VIEWS)/$(TOP).v
	cp constraints/*.sdc $(VIEWS)/constraints/
	printf '%s\n' "# $(GRADE).sdc    clk_core at $(GRADE_PERIOD) ns, modes as in constraints/" \
	    "set ::CLK_CORE_PERIOD $(GRADE_PERIOD)" \
	    "source [file join [file dirname [info script]] constraints listowel_tre.sdc]" > $(VIEWS)/$(GRADE).sdc
	ls -l $(VIEWS)

# The views read back as the chip top reads them, in a session a corner: the
# technology LEF and the abstract, then the timing view under a small top.
# The GDS must hold the block's cell as its one top cell.
READBACK = $(BUILD)/views_readback/$(GRADE)

views-readback:
	@mkdir -p $(READBACK)
	@failed=0; \
	for corner in $(VIEW_CORNERS); do \
	    VIEWS=$(VIEWS) VIEW_CELL=$(TOP) CORNER=$$corner TECH_LEF=$(firstword $(TECH_LEFS)) READBACK=$(READBACK) \
	        openroad -no_init -no_splash -threads 4 -exit scripts/read_views.tcl > $(READBACK)/$$corner.log 2>&1 || failed=1; \
	    grep -E '^(ABSTRACT|LIBERTY|ARCS|TIMING|PASS|FAIL)' $(READBACK)/$$corner.log || tail -n 5 $(READBACK)/$$corner.log; \
	done; \
	python3 scripts/check_gds_cell.py $(VIEWS)/$(TOP).gds $(TOP) || failed=1; \
	[ $$failed -eq 0 ]

# -----------------------------------------------------------------------------
# Own sign-off checks
# -----------------------------------------------------------------------------
# The checks read the final layout and the command's own parasitics and drop
# files, so make signoff runs them after the command. Every check runs even
# after one fails.
OWN           = $(BUILD)/own$(SUFFIX)
FINAL_RESULTS = $(or $(LAYOUT_RESULTS),$(DECAP))
FINAL_DB      = $(FINAL_RESULTS)/6_final.odb
FINAL_GDS     = $(FINAL_RESULTS)/6_final.gds
FINAL_NETLIST = $(FINAL_RESULTS)/6_final.v
SKEW_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# The checks of the layout are the same at both grades and run once. The
# checks of a grade read its own sign-off run.
LAYOUT_CHECKS = check-utilization check-feeds check-topmetal2 check-decap scan-shift four-state $(BLOCK_CHECKS)
GRADE_CHECKS  = check-skew ir-map check-current-density current-windows

signoff-own:
	@failed=0; \
	for check in $(LAYOUT_CHECKS); do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "=== $$check failed"; }; \
	done; \
	for grade in $(GRADES); do \
	    for check in $(GRADE_CHECKS); do \
	        echo "=== $$check $$grade"; \
	        $(MAKE) --no-print-directory $$check GRADE=$$grade || { failed=$$((failed + 1)); echo "=== $$check $$grade failed"; }; \
	    done; \
	done; \
	echo "own checks: $$failed failed"; \
	[ $$failed -eq 0 ]

# Skew at every corner. At 120 MHz the latest sink and the tree power are
# held to release 1.2's targets too.
check-skew:
	@mkdir -p $(OWN)/$(GRADE)
	@failed=0; \
	for corner in $(SKEW_CORNERS); do \
	    SKEW_CORNER=$$corner LAYOUT_DB=$(FINAL_DB) SIGNOFF_OUT=$(SIGNOFF_OUT) CLK_CORE_PERIOD=$(GRADE_PERIOD) \
	    TREE_TARGETS=$(if $(filter listowel_tre,$(GRADE)),1,0) \
	    FLOW_SPEF=$(FINAL_RESULTS)/6_final.spef SKEW_REPORT=$(OWN)/$(GRADE)/skew_$$corner.txt \
	        $(LAYOUT_SHELL) scripts/check_skew.tcl > $(OWN)/$(GRADE)/skew_$$corner.log 2>&1 || failed=1; \
	    grep -A4 -E '^(PASS|FAIL) (skew|latency|tree)' $(OWN)/$(GRADE)/skew_$$corner.log || tail -n 5 $(OWN)/$(GRADE)/skew_$$corner.log; \
	done; \
	[ $$failed -eq 0 ]

# Utilization over the L-shaped core, with the rest of the floorplan checks.
# The eight-lane macros are held to their places in release 1.2 too.
# Every decap cell that the decap stage placed stands in the final layout,
# unless a later stage lists it as removed.
DECAP_STAGE   = $(or $(DECAP_BASE),$(DECAP))
DECAP_REMOVED =

check-decap:
	@mkdir -p $(OWN)
	python3 scripts/check_decap.py $(FINAL_DEF) --sites $(DECAP_STAGE)/sites.csv --report $(DECAP_STAGE)/decap.txt \
	    --capacitance $(DECAP_TABLE) $(if $(DECAP_REMOVED),--removed $(DECAP_REMOVED)) --name $(BLOCK) \
	    --out $(OWN)/decap.txt

# The spare stage run again on a copy of the final layout removes every
# decap cell with the fill, which check-decap must report.
DECAP_PLANTED = $(BUILD)/decap_planted$(SUFFIX)

check-decap-planted:
	rm -rf $(DECAP_PLANTED)
	mkdir -p $(DECAP_PLANTED)/spares
	python3 scripts/check_decap.py $(FINAL_DEF) --sites $(DECAP_STAGE)/sites.csv --report $(DECAP_STAGE)/decap.txt \
	    --capacitance $(DECAP_TABLE) --name good --out $(DECAP_PLANTED)/good.txt
	LAYOUT_DB=$(FINAL_DB) OUT_DB=$(DECAP_PLANTED)/renamed.odb \
	    $(LAYOUT_SHELL) scripts/rename_spares.tcl > $(DECAP_PLANTED)/renamed.log 2>&1 || { tail -5 $(DECAP_PLANTED)/renamed.log; exit 1; }
	SPARE_START_DB=$(DECAP_PLANTED)/renamed.odb SPARE_REPORT=$(DECAP_PLANTED)/spares/spares.txt \
	SPARE_CELLS="$(SPARE_CELLS)" SPARE_TIE=$(SPARE_TIE) SPARE_TIE_FANOUT=$(SPARE_TIE_FANOUT) \
	SPARE_PITCH="$(SPARE_PITCH)" SPARE_OFFSET="$(SPARE_OFFSET)" SPARE_REACH=$(SPARE_REACH) \
	SPARE_BESIDE="$(SPARE_BESIDE)" FLOW_CONFIG=$(FLOW_CONFIG) FLOW_DIR=$(CURDIR)/flow \
	RESULTS_DIR=$(DECAP_PLANTED)/spares REPORTS_DIR=$(DECAP_PLANTED)/spares \
	    $(LAYOUT_SHELL) flow/spares.tcl > $(DECAP_PLANTED)/spares.log 2>&1 || { tail -20 $(DECAP_PLANTED)/spares.log; exit 1; }
	LAYOUT_DB=$(DECAP_PLANTED)/spares/6_1_fill.odb LAYOUT_DEF=$(DECAP_PLANTED)/spares.def \
	    $(LAYOUT_SHELL) scripts/write_def.tcl > $(DECAP_PLANTED)/def.log 2>&1
	python3 scripts/check_decap.py $(DECAP_PLANTED)/spares.def --sites $(DECAP_STAGE)/sites.csv \
	    --report $(DECAP_STAGE)/decap.txt --capacitance $(DECAP_TABLE) --name planted --out $(DECAP_PLANTED)/planted.txt; \
	    [ $$? -eq 1 ] || { echo "FAIL check-decap-planted: the spare stage's removal was not found"; exit 1; }
	grep -q '^FAIL decap count planted: .* decap cells lost without a listed removal' $(DECAP_PLANTED)/planted.txt
	@echo "PASS check-decap-planted: the final layout passes, and the spare stage run again loses its decap cells"

check-utilization:
	LAYOUT_DB=$(FINAL_DB) REFERENCE_DEF=$(FLOORPLAN_REFERENCE) SPARE_REACH=$(SPARE_REACH) SPARE_PATCH=$(SPARE_PATCH) \
	    $(FLOORPLAN_CHECK)

check-feeds:
	LAYOUT_DB=$(FINAL_DB) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) \
	    $(LAYOUT_SHELL) scripts/check_feeds.tcl

check-topmetal2:
	LAYOUT_DB=$(FINAL_DB) GDS=$(FINAL_GDS) \
	    $(LAYOUT_SHELL) scripts/check_topmetal2.tcl

# The kit's density rules alone, over the layout's bounding box. The block
# carries no fill, so the rules that fail are listed for the chip and do
# not fail the target.
DENSITY = $(BUILD)/density/$(BLOCK)

density:
	python3 scripts/density_rules.py $(FINAL_GDS) $(DENSITY)

# One picture a rail and grade, build/GRADE_ir_VDD.png and _VSS.png.
# RUN_NAME names the run in the pictures (make ir-map RUN_NAME=r08).
ir-map:
	python3 scripts/ir_map.py $(SIGNOFF_OUT) $(SIGNOFF_CONFIG) $(FINAL_DEF) $(BUILD)/$(GRADE)_ir \
	    $(if $(RUN_NAME),--run $(RUN_NAME))

# Current of every grid wire and via at 1.25 times the virus power, from the
# grade's own sign-off run, against the kit's average limits. The metal
# revision's configuration name differs from its file's.
SIGNOFF_NAME = $(or $(shell sed -n 's/^name *= *"\(.*\)"/\1/p' $(SIGNOFF_CONFIG) 2>/dev/null),$(GRADE))
CURRENT_LEFS = --tech-lef $(firstword $(TECH_LEFS)) --cell-lef $(lastword $(TECH_LEFS)) --macro-lef $(SRAM_LEFS)

# Every slack, skew and clock arrival of the sign-off run against release
# 1.6, whose layouts had the same wires, within 2 ps. This held release
# 1.7's decap cells to release 1.6's timing, and ran in make signoff up to
# commit 39073dc. Release 1.7.1's layouts are new, so make signoff no
# longer runs it; TIMING_REFERENCE may name another table written by
# scripts/timing_figures.py write.
TIMING_REFERENCE = runs/release_1.6_timing.csv

check-timing-figures:
	python3 scripts/timing_figures.py compare $(TIMING_REFERENCE) $(SIGNOFF_OUT)/report.json \
	    --out $(OWN)/$(GRADE)/timing_figures.txt

# A copy of the run's report with one slack moved by 3 ps must fail.
check-timing-figures-planted:
	@mkdir -p $(BUILD)/timing_planted
	python3 scripts/timing_figures.py compare $(TIMING_REFERENCE) $(SIGNOFF_OUT)/report.json
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    report["figures"]["setup_slack_func_slow_1p08V_125C_ns"] += 0.003; json.dump(report, open(sys.argv[2], "w"))' \
	    $(SIGNOFF_OUT)/report.json $(BUILD)/timing_planted/report.json
	python3 scripts/timing_figures.py compare $(TIMING_REFERENCE) $(BUILD)/timing_planted/report.json \
	    > $(BUILD)/timing_planted/planted.txt; [ $$? -eq 1 ] || { echo "FAIL check-timing-figures-planted: the moved slack passed"; exit 1; }
	grep '^FAIL timing figures .*: setup_slack_func_slow_1p08V_125C_ns moved by +3.0 ps' $(BUILD)/timing_planted/planted.txt
	@echo "PASS check-timing-figures-planted: the run passes and the slack moved by 3 ps fails"

# Supply current of the virus in windows of at most 256 cycles over the
# whole run, split at the power window, from the grade's own sign-off run
# and the final netlist (make current-windows GRADE=listowel_tre_140
# RUN_NAME=r44). The simulator writes its dump into a pipe, so no VCD
# reaches the disk. It runs on three threads and the counter on one.
GRADE_DESIGN    = $(or $(shell sed -n 's/^design *= *"\(.*\)"/\1/p' $(SIGNOFF_CONFIG) 2>/dev/null),$(DESIGN_FILE))
CURRENT_WINDOWS = $(OWN)/$(GRADE)/current_windows

current-windows:
	SIMULATE="$(call SIMULATE_DUMP,listowel_tre_tb,@VCD@,3)" \
	    python3 scripts/current_windows.py run $(SIGNOFF_OUT) $(FINAL_NETLIST) $(CURRENT_WINDOWS) \
	    --design $(GRADE_DESIGN) --cell-lef $(lastword $(TECH_LEFS)) --name $(SIGNOFF_NAME) \
	    $(if $(RUN_NAME),--run $(RUN_NAME))

# The window table's check on a copy with one window inside the power
# window removed, which must fail on its gap while the table passes.
check-current-windows-planted:
	python3 scripts/current_windows.py planted $(SIGNOFF_OUT) $(CURRENT_WINDOWS)/windows.csv \
	    $(CURRENT_WINDOWS)/planted

# The planted copy of all four configurations, after make signoff
WINDOW_CONFIGS = listowel_tre/listowel_tre listowel_tre/listowel_tre_140 listowel_tre_6lane/listowel_tre_6lane \
                 listowel_tre_6lane_eco/listowel_tre_6lane_eco

current-windows-planted:
	@failed=0; \
	for config in $(WINDOW_CONFIGS); do \
	    echo "=== current windows planted $$config"; \
	    $(MAKE) --no-print-directory check-current-windows-planted BLOCK=$${config%/*} GRADE=$${config#*/} \
	        || failed=$$((failed + 1)); \
	done; \
	echo "current windows planted: $$failed failed"; \
	[ $$failed -eq 0 ]

check-current-density:
	python3 scripts/current_density.py $(SIGNOFF_NAME) $(SIGNOFF_OUT) $(FINAL_DEF) $(OWN)/$(GRADE)/current_density \
	    $(CURRENT_LEFS)

# Current of each grid wire and via array against its limit, one picture a
# rail and grade, build/GRADE_current_VDD.png and _VSS.png, from the grade's
# current-density check (make current-map RUN_NAME=r40).
current-map:
	python3 scripts/current_map.py $(OWN)/$(GRADE)/current_density $(FINAL_DEF) $(BUILD)/$(GRADE)_current \
	    --macro-lef $(SRAM_LEFS) $(if $(RUN_NAME),--run $(RUN_NAME))

# Feed currents and TopVia2 arrays of every configuration, from the check's
# reports, into section 4.5 of the integration notes.
feed-table:
	python3 scripts/feed_table.py doc/integration.rst --tech-lef $(firstword $(TECH_LEFS)) --source $(or $(RUN_NAME),this build) \
	    --config listowel_tre $(BUILD)/own/listowel_tre/current_density/report.txt $(BUILD)/signoff/listowel_tre \
	        $(BUILD)/flow/results/ihp-sg13g2/listowel_tre/spares/6_final.def \
	    --config listowel_tre_140 $(BUILD)/own/listowel_tre_140/current_density/report.txt $(BUILD)/signoff/listowel_tre_140 \
	        $(BUILD)/flow/results/ihp-sg13g2/listowel_tre/spares/6_final.def \
	    --config listowel_tre_6lane $(BUILD)/own_6lane/listowel_tre_6lane/current_density/report.txt \
	        $(BUILD)/signoff/listowel_tre_6lane $(BUILD)/flow_6lane/results/ihp-sg13g2/listowel_tre_6lane/spares/6_final.def \
	    --config listowel_tre_6lane-eco $(BUILD)/own_6lane_eco/listowel_tre_6lane_eco/current_density/report.txt \
	        $(BUILD)/signoff/listowel_tre_6lane_eco $(BUILD)/eco_6lane/flow/results/ihp-sg13g2/listowel_tre_6lane/eco/6_final.def

# The check on four planted inputs beside the good one: a feed stripe
# narrowed in a copy of the DEF, the frozen check's reference DEF, which the
# run also read, a row across the ring raised above its limit, and a current
# file cut short.
PLANTED_GRADE = listowel_tre_140

check-current-density-planted:
	@[ $(BLOCK) = listowel_tre ] || { echo "the planted runs use the eight-lane block"; exit 1; }
	python3 scripts/current_density_planted.py $(PLANTED_GRADE) $(BUILD)/signoff/$(PLANTED_GRADE) $(FINAL_DEF) \
	    $(OWN)/$(PLANTED_GRADE)/current_density_planted $(CURRENT_LEFS)

# The testbenches take the block's module name by a define.
scan-shift:
	SIMULATE="$(call SIMULATE_TOP,scan_shift_tb) +define+DUT_MODULE=$(TOP)" \
	    scripts/scan_shift.sh $(FINAL_NETLIST) $(FINAL_RESULTS)/scan_chains.txt $(OWN)/scan_shift

FOUR_STATE_SCRIPT ?= scripts/four_state.sh

four-state:
	SIMULATE="$(call SIMULATE_TOP,four_state_tb) +define+DUT_MODULE=$(TOP)" DESIGN=$(DESIGN_FILE) \
	    $(FOUR_STATE_SCRIPT) $(OWN)/four_state $(FINAL_NETLIST)

# Depth and insertion delay of the scan-enable trees at the slow corner, on
# the sign-off run's parasitics
scan-enable-report:
	LAYOUT_DB=$(FINAL_DB) SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef SLOW_LIBERTY="$(SLOW_LIBERTY)" \
	    $(LAYOUT_SHELL) scripts/report_scan_enable.tcl | grep ^SCAN_ENABLE

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
picture: place
	LAYOUT_DEF=$(RESULTS)/3_place.def PICTURE=$(BUILD)/$(TOP)_placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit scripts/picture.tcl

# Spare groups of the block's final layout, build/BLOCK_spares.png. On the
# metal revision the groups whose spares the ECO used take a second colour.
# RUN_NAME names the run in the title (make spare-map RUN_NAME=r37).
spare-map:
	python3 scripts/spare_map.py $(FINAL_DEF) $(BUILD)/$(BLOCK)_spares.png --block $(BLOCK) \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
	    $(if $(RUN_NAME),--run $(RUN_NAME))

picture-routed: finish
	LAYOUT_DEF=$(FINAL_DEF) PICTURE=$(BUILD)/$(TOP)_routed.png PICTURE_WIDTH=480 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit scripts/picture.tcl

# -----------------------------------------------------------------------------
# Metal revision of the derivative: sources
# -----------------------------------------------------------------------------
# The derivative's released RTL, bench, model and cases stay as they are, so
# that make rebuilds the base. The metal revision's changes are the patches
# of eco/, applied in order to a copy. The copy's design description takes
# the files that the patches changed from the copy and the rest from the
# project, and its bench accepts IDCODE version 1. The revision's expected
# outputs stand in eco/cases, written by the patched generator.
ECO_6LANE   = $(BUILD)/eco_6lane
ECO_SOURCE  = $(ECO_6LANE)/source
ECO_DESIGN  = $(ECO_SOURCE)/design_6lane.json
ECO_PATCHED = $(ECO_6LANE)/patched.txt
ECO_NETLIST = $(ECO_6LANE)/synth/listowel_tre_6lane.v
ECO_CONFIG  = signoff/listowel_tre_6lane_eco.toml
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_VERSION = 1
ECO_CASES   = eco/cases
ECO_COPIED  = design_6lane.json rtl tb model tests constraints scripts

.PHONY: eco-source eco-synth check-eco-eight-lane eco-checks eco-function eco-cases check-eco-cases eco-clamp-base eco-clamp

# The derivative's top in the copy must still be what the script writes
# from the copy's eight-lane top.
$(ECO_PATCHED): $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f)
	rm -rf $(ECO_SOURCE) $(ECO_6LANE)/derivative $@
	mkdir -p $(ECO_SOURCE) $(ECO_6LANE)/derivative
	tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCE) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_SOURCE) && python3 scripts/derivative_rtl.py rtl/listowel_tre.sv listowel_tre_6lane 6 \
	    $(CURDIR)/$(ECO_6LANE)/derivative/listowel_tre_6lane.sv
	cmp $(ECO_SOURCE)/rtl/listowel_tre_6lane.sv $(ECO_6LANE)/derivative/listowel_tre_6lane.sv
	printf '%s\n' $(ECO_PATCHES) > $@

$(ECO_DESIGN): $(ECO_PATCHED) scripts/eco_design.py $(wildcard $(ECO_CASES)/*.hex)
	python3 scripts/eco_design.py design_6lane.json $(ECO_SOURCE) --define IDCODE_VERSION=$(ECO_VERSION) --data $(ECO_CASES)

eco-source: $(ECO_DESIGN)

# The patched RTL's synthesis, the reference of the ECO's equivalence. The
# clk_core period is the derivative's, whatever BLOCK exports.
ECO_PERIOD = $(shell sed -n 's/^export CLK_CORE_PERIOD *= *//p' flow/listowel_tre_6lane.mk)

$(ECO_NETLIST): $(ECO_DESIGN) tools/synth.tcl flow/listowel_tre_6lane.mk
	mkdir -p $(ECO_6LANE)/synth
	design=$(ECO_DESIGN); \
	CLK_CORE_PERIOD=$(ECO_PERIOD) SYNTH_TOP=listowel_tre_6lane \
	SYNTH_SDC=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["flow"]["sdc"][0])' $$design) \
	    $(call SYNTHESIZE,$(ECO_6LANE)/synth) $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$design) \
	    2>&1 | tee $(ECO_6LANE)/synth/synth.log

eco-synth: $(ECO_NETLIST)

# The eight-lane block synthesized from the patched RTL must be the released
# netlist, byte for byte.
ECO_EIGHT_LANE = $(ECO_6LANE)/synth_8

check-eco-eight-lane: $(ECO_PATCHED) | $(BUILD)/synth/listowel_tre.v
	rm -rf $(ECO_EIGHT_LANE)
	mkdir -p $(ECO_EIGHT_LANE)
	SYNTH_TOP=listowel_tre $(call SYNTHESIZE,$(ECO_EIGHT_LANE)) \
	    $(addprefix $(ECO_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')) \
	    > $(ECO_EIGHT_LANE)/synth.log 2>&1
	@md5sum $(BUILD)/synth/listowel_tre.v $(ECO_EIGHT_LANE)/listowel_tre.v
	@cmp -s $(BUILD)/synth/listowel_tre.v $(ECO_EIGHT_LANE)/listowel_tre.v \
	    && echo "PASS the patched RTL gives the released eight-lane netlist" \
	    || { echo "FAIL the patched RTL changes the eight-lane netlist"; exit 1; }

# The metal revision's sources in CI: its cases, the eight-lane netlist of
# the patched RTL, the clamp case against release 1.4's RTL, and the bench,
# coverage and mutants of the patched sources
eco-checks:
	@failed=0; \
	for step in check-eco-cases check-eco-eight-lane eco-clamp-base eco-function; do \
	    $(MAKE) --no-print-directory $$step || { failed=1; echo "=== $$step failed"; }; \
	done; \
	[ $$failed -eq 0 ]

# The bench, coverage and mutants of the patched sources
eco-function: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco-function -j 6

# The revision's expected outputs, from the patched generator at six lanes.
# They are committed, and must be what the generator writes. At eight lanes
# the patched generator must still write the locked cases.
eco-cases: $(ECO_PATCHED)
	rm -f $(ECO_CASES)/*.hex
	python3 $(ECO_SOURCE)/model/gen_cases.py --lanes 6 --out $(ECO_CASES)

check-eco-cases: $(ECO_PATCHED)
	@rm -rf $(ECO_6LANE)/cases $(ECO_6LANE)/cases_8
	python3 $(ECO_SOURCE)/model/gen_cases.py --lanes 6 --out $(ECO_6LANE)/cases > $(ECO_6LANE)/cases.log
	python3 $(ECO_SOURCE)/model/gen_cases.py --out $(ECO_6LANE)/cases_8 > $(ECO_6LANE)/cases_8.log
	@diff -r -x README.rst $(ECO_CASES) $(ECO_6LANE)/cases > /dev/null \
	    && echo "PASS $(ECO_CASES) is what the patched generator writes at six lanes" \
	    || { echo "FAIL $(ECO_CASES) differs from what the patched generator writes at six lanes: make eco-cases"; exit 1; }
	@diff -r -x README.rst tests/cases $(ECO_6LANE)/cases_8 > /dev/null \
	    && echo "PASS the patched generator writes tests/cases unchanged at eight lanes" \
	    || { echo "FAIL the patched generator changes tests/cases at eight lanes"; exit 1; }

# The clamp case on release 1.4's derivative RTL, which runs three
# iterations: the patched bench, accepting that RTL's IDCODE version 0, must
# fail it on the output and on the latency. make eco-clamp runs the case on
# the patched RTL, which must pass it.
ECO_KIT_MODELS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_BENCH_MODELS = $(ECO_KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(ECO_KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   tb/listowel_tre_sram_models.sv \
                   $(ECO_KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
ECO_BENCH_FILES  = $(addprefix $(ECO_SOURCE)/tb/,listowel_tre_fault_pkg.sv listowel_tre_frame_decoder.sv \
                   listowel_tre_stream_rules.sv listowel_tre_tap_driver.sv listowel_tre_tb.sv)
ECO_CLAMP_RUN    = $(call SIMULATE_TOP,listowel_tre_tb) +define+DUT_MODULE=listowel_tre_6lane \
                   $(ECO_6LANE)/timescale.sv $(1) $(ECO_BENCH_MODELS) $(ECO_BENCH_FILES) +test=clamp

# The bench sets no timescale, and the sign-off gives it 1ns/1ps. A file of
# that one line, read first, does the same for the simulator here.
$(ECO_6LANE)/timescale.sv: $(ECO_DESIGN)
	printf '%s\n' '`timescale 1ns/1ps' > $@

eco-clamp-base: $(ECO_6LANE)/timescale.sv
	$(call ECO_CLAMP_RUN,+define+IDCODE_VERSION=0 $(shell python3 -c 'import json; print(" ".join(json.load(open("design_6lane.json"))["files"]))')) \
	    > $(ECO_6LANE)/clamp_base.log 2>&1 || true
	@grep -E '^(design|clamp|case|BENCH)' $(ECO_6LANE)/clamp_base.log | head -n 8
	@grep -q '^clamp: iteration count 3' $(ECO_6LANE)/clamp_base.log \
	    && grep -q '^BENCH FAIL symbol 0 beat' $(ECO_6LANE)/clamp_base.log \
	    && ! grep -q '^BENCH PASS' $(ECO_6LANE)/clamp_base.log \
	    && echo "PASS the clamp case fails on release 1.4's derivative RTL ($(ECO_6LANE)/clamp_base.log)" \
	    || { echo "FAIL the clamp case did not fail on its outputs on release 1.4's derivative RTL"; exit 1; }

eco-clamp: $(ECO_6LANE)/timescale.sv
	$(call ECO_CLAMP_RUN,+define+IDCODE_VERSION=$(ECO_VERSION) $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))) \
	    > $(ECO_6LANE)/clamp.log 2>&1 || true
	@grep -E '^(design|clamp|case|BENCH)' $(ECO_6LANE)/clamp.log | head -n 8
	@tail -n 1 $(ECO_6LANE)/clamp.log | grep -q '^BENCH PASS' \
	    && echo "PASS the clamp case passes on the patched RTL ($(ECO_6LANE)/clamp.log)" \
	    || { echo "FAIL the clamp case fails on the patched RTL"; exit 1; }

# -----------------------------------------------------------------------------
# Metal revision of the derivative: layout
# -----------------------------------------------------------------------------
# The ECO starts from the derivative's layout with spares and rewires spare
# cells into the logic: no cell is added, removed, moved or resized, and
# only the touched nets are routed again. The flow's own last steps write
# the final database, netlist, parasitics and GDS of the variant.
ECO_LAYOUT  = $(abspath $(ECO_6LANE))/flow
ECO_START   = $(BUILD)/flow_6lane/results/ihp-sg13g2/listowel_tre_6lane/decap
ECO_RESULTS = $(ECO_LAYOUT)/results/ihp-sg13g2/listowel_tre_6lane/eco
ECO_LOGS    = $(ECO_LAYOUT)/logs/ihp-sg13g2/listowel_tre_6lane/eco
ECO_REPORTS = $(ECO_LAYOUT)/reports/ihp-sg13g2/listowel_tre_6lane/eco
ECO_FLOW    = $(MAKE) -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/flow/config_6lane.mk \
              WORK_HOME=$(ECO_LAYOUT) \
              FLOW_VARIANT=eco \
              OPENROAD_EXE=$(LAYOUT_EXE)

.PHONY: eco-layout check-masks

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_START)/6_final.odb flow/metal_eco.tcl flow/route.tcl
	rm -rf $(ECO_LAYOUT)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(ECO_START)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_START)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	ECO_START_DB=$(ECO_START)/6_final.odb ECO_PATCH=$(ECO_RESULTS)/patch.txt FLOW_DIR=$(CURDIR)/flow \
	RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) \
	    $(LAYOUT_SHELL) flow/metal_eco.tcl > $(ECO_LOGS)/eco.log 2>&1 || { tail -20 $(ECO_LOGS)/eco.log; exit 1; }
	grep '^metal_eco.tcl:' $(ECO_LOGS)/eco.log

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_report do-gds > $(ECO_LOGS)/finish.log 2>&1 || { tail -20 $(ECO_LOGS)/finish.log; exit 1; }

eco-layout:
	$(MAKE) --no-print-directory decap BLOCK=listowel_tre_6lane
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.odb

# The mask list: the ECO's GDS against its start's, layer by layer. Only
# metal and via layers may differ.
check-masks:
	@mkdir -p $(BUILD)/own_6lane_eco
	$(MASK_PYTHON) scripts/compare_masks.py $(ECO_START)/6_final.gds $(ECO_RESULTS)/6_final.gds listowel_tre_6lane \
	    --report $(BUILD)/own_6lane_eco/masks.txt

# -----------------------------------------------------------------------------
# Earlier releases
# -----------------------------------------------------------------------------
# Each release is rebuilt from its commit by that commit's own Makefile, in
# a folder of its own. Release 1.1 is an ECO on release 1.0, whose Makefile
# takes release 1.0 from the repository too, so GIT_DIR points it there.
RELEASE_1_0     = 86a7126
RELEASE_1_1     = 84297f7
RELEASE_1_2     = 2d3602e
RELEASE_1_3     = 804f245
RELEASE_1_4     = 27ff81d
RELEASES        = $(BUILD)/releases
RELEASE_1_0_DIR = $(RELEASES)/1.0
RELEASE_1_1_DIR = $(RELEASES)/1.1
RELEASE_1_0_DEF = $(RELEASE_1_0_DIR)/build/flow/results/ihp-sg13g2/listowel_tre/base/6_final.def
RELEASE_1_1_DEF = $(RELEASE_1_1_DIR)/build/eco/flow/results/ihp-sg13g2/listowel_tre/eco/6_final.def
RELEASE_1_1_SRC = $(RELEASE_1_1_DIR)/build/eco/source
RELEASE_1_2_DIR = $(RELEASES)/1.2
RELEASE_1_2_DEF = $(RELEASE_1_2_DIR)/build/flow/results/ihp-sg13g2/listowel_tre/base/6_final.def
RELEASE_1_3_DIR = $(RELEASES)/1.3
RELEASE_1_3_DEF = $(RELEASE_1_3_DIR)/build/flow/results/ihp-sg13g2/listowel_tre/base/6_final.def
RELEASE_1_3_SRC = $(RELEASES)/1.3-source
RELEASE_1_4_DIR = $(RELEASES)/1.4
RELEASE_1_4_DEF = $(RELEASE_1_4_DIR)/build/flow_6lane/results/ihp-sg13g2/listowel_tre_6lane/base/6_final.def

.PHONY: release-1.0 release-1.1 release-1.1-source release-1.2 release-1.3 release-1.3-source release-1.4 release-equivalence pin-places \
        check-compare-masks

$(RELEASE_1_0_DEF):
	rm -rf $(RELEASE_1_0_DIR)
	mkdir -p $(RELEASE_1_0_DIR)
	git archive $(RELEASE_1_0) | tar -x -C $(RELEASE_1_0_DIR)
	$(MAKE) -C $(RELEASE_1_0_DIR) finish

release-1.0: $(RELEASE_1_0_DEF)

$(RELEASE_1_1_DIR)/Makefile:
	rm -rf $(RELEASE_1_1_DIR)
	mkdir -p $(RELEASE_1_1_DIR)
	git archive $(RELEASE_1_1) | tar -x -C $(RELEASE_1_1_DIR)

$(RELEASE_1_1_SRC)/design.json: $(RELEASE_1_1_DIR)/Makefile
	GIT_DIR=$(CURDIR)/.git $(MAKE) -C $(RELEASE_1_1_DIR) eco-source

$(RELEASE_1_1_DEF): $(RELEASE_1_1_DIR)/Makefile
	GIT_DIR=$(CURDIR)/.git $(MAKE) -C $(RELEASE_1_1_DIR) eco

release-1.1-source: $(RELEASE_1_1_SRC)/design.json

release-1.1: $(RELEASE_1_1_DEF)

# Release 1.2 is a layout of its own sources. The speed grade's period that
# this Makefile exports is taken away, so that nothing of this release
# reaches it.
$(RELEASE_1_2_DEF):
	rm -rf $(RELEASE_1_2_DIR)
	mkdir -p $(RELEASE_1_2_DIR)
	git archive $(RELEASE_1_2) | tar -x -C $(RELEASE_1_2_DIR)
	env -u CLK_CORE_PERIOD $(MAKE) -C $(RELEASE_1_2_DIR) finish

release-1.2: $(RELEASE_1_2_DEF)

# Release 1.3 sets its own clk_core period for synthesis and the layout.
$(RELEASE_1_3_DEF):
	rm -rf $(RELEASE_1_3_DIR)
	mkdir -p $(RELEASE_1_3_DIR)
	git archive $(RELEASE_1_3) | tar -x -C $(RELEASE_1_3_DIR)
	env -u CLK_CORE_PERIOD $(MAKE) -C $(RELEASE_1_3_DIR) finish

release-1.3: $(RELEASE_1_3_DEF)

# Release 1.3's RTL with the BIST handshake repair of release 1.7.1, the
# reference of the release equivalence. The patch is committed and written
# by make release-1.3-repair-patch from the repair's commit.
RELEASE_1_7     = 39073dc
BIST_REPAIR     = 844bbf1
BIST_REPAIR_RTL = rtl/tre_mbist.sv rtl/tre_tap.sv
RELEASE_1_3_FIX = patches/release_1.3_bist_repair.patch

$(RELEASE_1_3_SRC)/design.json: $(RELEASE_1_3_FIX)
	rm -rf $(RELEASE_1_3_SRC)
	mkdir -p $(RELEASE_1_3_SRC)
	git archive $(RELEASE_1_3) rtl design.json | tar -x -C $(RELEASE_1_3_SRC)
	patch -d $(RELEASE_1_3_SRC) -p1 --forward --no-backup-if-mismatch < $(RELEASE_1_3_FIX)

.PHONY: release-1.3-repair-patch
release-1.3-repair-patch:
	{ printf '%s\n' "# The BIST handshake repair of release 1.7.1 (commit $(BIST_REPAIR)) on the RTL of" \
	      "# the mended files, for the release equivalence's copy of release 1.3's RTL." \
	      "# Written by make release-1.3-repair-patch from git diff $(RELEASE_1_7) $(BIST_REPAIR)."; \
	  git diff $(RELEASE_1_7) $(BIST_REPAIR) -- $(BIST_REPAIR_RTL); } > $(RELEASE_1_3_FIX)

release-1.3-source: $(RELEASE_1_3_SRC)/design.json

# Release 1.4 added the six-lane derivative, which its Makefile builds under
# BLOCK with the derivative's own clk_core period.
$(RELEASE_1_4_DEF):
	rm -rf $(RELEASE_1_4_DIR)
	mkdir -p $(RELEASE_1_4_DIR)
	git archive $(RELEASE_1_4) | tar -x -C $(RELEASE_1_4_DIR)
	env -u CLK_CORE_PERIOD $(MAKE) -C $(RELEASE_1_4_DIR) finish BLOCK=listowel_tre_6lane

release-1.4: $(RELEASE_1_4_DEF)

# The signal pins of release 1.1, which the layout keeps. The file is
# committed, so this runs only when release 1.1's pins are taken again.
pin-places: $(RELEASE_1_1_DEF)
	python3 scripts/pin_places.py $(RELEASE_1_1_DEF) flow/pin_places.tcl \
	    --source "the layout of release 1.1 (commit $(RELEASE_1_1))"

# The synthesized eight-lane netlist of these sources against release 1.3's
# RTL, which had the lane count fixed in the package. The equivalence check
# of the placed netlist links the netlist to this RTL.
RELEASE_EQUIVALENCE_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/release_equivalence
SRAM_LEFS               = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

release-equivalence: $(NETLIST) release-1.3-source
	@[ $(BLOCK) = listowel_tre ] || { echo "release-equivalence compares the eight-lane block"; exit 1; }
	rm -rf $(RELEASE_EQUIVALENCE_DIR)
	mkdir -p $(RELEASE_EQUIVALENCE_DIR)/in
	$(call REFERENCE,$(RELEASE_EQUIVALENCE_DIR)) \
	    $$(cd $(RELEASE_1_3_SRC) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | tr ' ' '\n' | sed 's|^|$(RELEASE_1_3_SRC)/|')
	SOURCE_NETLIST=$(NETLIST) LEFS="$(TECH_LEFS) $(SRAM_LEFS)" NETLIST=$(RELEASE_EQUIVALENCE_DIR)/in/placed.v \
	    $(LAYOUT_SHELL) scripts/equivalence_netlist.tcl
	cp -r $(SYNTH)/stages $(RELEASE_EQUIVALENCE_DIR)/in/stages
	$(call EQUIVALENCE_JOB,$(RELEASE_EQUIVALENCE_DIR))
	$(call EQUIVALENCE,$(RELEASE_EQUIVALENCE_DIR))

# Mask comparison on a layout against itself, which must pass, and against a
# copy with one inverter moved by 2 um, which must fail on its base layers
# (make check-compare-masks BLOCK=listowel_tre_6lane MASK_GDS=FILE).
MASKS       = $(BUILD)/masks
MASK_GDS    = $(FINAL_GDS)
MASK_PYTHON = $(or $(PYTHON_EXE),python3)
MOVED_GDS   = $(MASKS)/moved_cell.gds

check-compare-masks:
	@mkdir -p $(MASKS)
	$(MASK_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    top = layout.cell(sys.argv[3]); instance = next(item for item in top.each_inst() if item.cell.name.startswith("sg13g2_inv")); \
	    print("moved", instance.cell.name, "at", instance.trans, "by 2 um in x"); \
	    instance.transform(db.Trans(round(2 / layout.dbu), 0)); layout.write(sys.argv[2])' $(MASK_GDS) $(MOVED_GDS) $(TOP)
	$(MASK_PYTHON) scripts/compare_masks.py $(MASK_GDS) $(MASK_GDS) $(TOP) --report $(MASKS)/itself.txt
	grep -qx 'Changed layers: none' $(MASKS)/itself.txt
	$(MASK_PYTHON) scripts/compare_masks.py $(MASK_GDS) $(MOVED_GDS) $(TOP) --report $(MASKS)/moved_cell.txt; \
	    [ $$? -eq 1 ] || { echo "FAIL check-compare-masks: the moved cell was not found"; exit 1; }
	grep -q '^FAIL compare_masks: base layers changed: ' $(MASKS)/moved_cell.txt
	@echo "PASS check-compare-masks: the layout equals itself, and the moved inverter changed its base layers"

# -----------------------------------------------------------------------------
# Clean
# -----------------------------------------------------------------------------
clean:
	rm -rf $(SYNTH) $(SYNTH_UNITS) $(FLOW_RUN) $(CHECKS) $(EQUIVALENCE_DIR) $(STAGE_OUT)
