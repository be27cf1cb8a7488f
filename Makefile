# ----------------------------------------------------------------------------
# Makefile
# Build, check and sign-off targets of narok_tad
# ----------------------------------------------------------------------------

DESIGN    := narok_tad
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# build/ may be a link, so every build path stays relative
WORK_HOME   := build/$(DESIGN)
RESULTS_DIR := $(WORK_HOME)/results/asap7/$(DESIGN)/base
REPORTS_DIR := $(WORK_HOME)/reports/asap7/$(DESIGN)/base

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin, which leaves every flop a DFFHQN for the
# scan swap.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=flow/config.mk \
         WORK_HOME=$(WORK_HOME) \
         FLOW_VARIANT=base \
         DONT_USE_CELLS="$(DONT_USE_CELLS)"

OPENROAD := openroad -no_splash -no_init -threads 8

.PHONY: all synth outline floorplan place cts grt route eco finish views signoff ci \
        check-floorplan vt-mix picture layout-picture early loop-slack reset-x \
        reset-x-final scan-shift clock-tree power-sources clean

all: views

# ============================================================================
# Flow stages
# ============================================================================

# Each stage runs when the content of its inputs or of an earlier stage
# changed. Dates are not used, so a new checkout reuses the results in build/.
STAMPS := $(WORK_HOME)/stamps
STAGE   = STAGE_SETTINGS='$(DONT_USE_CELLS)' scripts/run_stage.sh $(STAMPS)

RTL_FILES := $(sort $(wildcard rtl/*.sv))

synth:
	$(STAGE) synth "" "$(RTL_FILES) flow/config.mk flow/narok_tad_flow.sdc" $(RESULTS_DIR)/1_synth.odb -- \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# The outline is derived once from the first synthesis and then frozen
outline: synth
	python3 scripts/size_outline.py $(REPORTS_DIR)/synth_stat.txt flow/outline.mk

flow/outline.mk:
	$(MAKE) outline

floorplan: synth flow/outline.mk
	$(STAGE) floorplan synth "flow/outline.mk flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/scan_replace.tcl" \
	  $(RESULTS_DIR)/2_floorplan.odb -- $(ORFS) do-floorplan

place: floorplan
	$(STAGE) place floorplan "flow/scan_stitch.tcl flow/detail_place.tcl" $(RESULTS_DIR)/3_place.odb -- \
	  $(ORFS) do-place

cts: place
	$(STAGE) cts place "flow/cts_prepare.tcl flow/cts.tcl flow/narok_tad.sdc" $(RESULTS_DIR)/4_cts.odb -- \
	  $(ORFS) do-cts

grt: cts
	$(STAGE) grt cts "" $(RESULTS_DIR)/5_1_grt.odb -- \
	  $(ORFS) do-5_1_grt

route: grt
	$(STAGE) route grt "" $(RESULTS_DIR)/5_2_route.odb -- \
	  $(ORFS) do-5_2_route

# Port buffers and timing ECO, then threshold recovery and fillers, on the
# routed database. Each database is extracted in a session of its own.
eco: route
	$(STAGE) eco route "flow/extract.tcl flow/eco.tcl flow/recover.tcl" $(RESULTS_DIR)/5_3_fillcell.odb -- \
	  $(MAKE) --no-print-directory do-eco

.PHONY: do-eco
do-eco:
	EXTRACT_STAGE=5_2_route $(ORFS) run RUN_SCRIPT=$(abspath flow/extract.tcl)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl)
	EXTRACT_STAGE=5_2_eco $(ORFS) run RUN_SCRIPT=$(abspath flow/extract.tcl)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/recover.tcl)

# Metal fill, extraction, the final report and the GDS
finish: eco
	$(STAGE) finish eco "" $(RESULTS_DIR)/6_final.gds -- \
	  $(ORFS) do-5_route do-5_route.sdc do-finish do-gds

# ============================================================================
# Hand-off views
# ============================================================================

# Each timing view is written in a session with one corner loaded, because
# with both loaded the fast view gets the slow corner's clock-to-output.
HANDOFF := build/handoff

views: finish
	$(STAGE) views finish "flow/narok_tad.sdc flow/narok_tad_shift.sdc scripts/vt_mix.tcl" $(HANDOFF)/narok_tad.lef -- \
	  $(MAKE) --no-print-directory do-views

.PHONY: do-views
do-views:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	$(ORFS) do-generate_abstract CORNERS=slow
	$(ORFS) do-generate_abstract CORNERS=fast
	cp $(RESULTS_DIR)/$(DESIGN)_slow.lib $(RESULTS_DIR)/$(DESIGN)_fast.lib $(HANDOFF)/
	cp $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.spef $(HANDOFF)/
	cp flow/narok_tad.sdc flow/narok_tad_shift.sdc $(HANDOFF)/
	VT_ODB=$(RESULTS_DIR)/6_final.odb VT_REPORT=$(HANDOFF)/vt_mix.rpt $(OPENROAD) -exit scripts/vt_mix.tcl
	cp $(RESULTS_DIR)/$(DESIGN).lef $(HANDOFF)/narok_tad.lef

# ============================================================================
# Checks
# ============================================================================

# Placed layout and flow settings against the floorplan and scan targets
CHECK_STAGE ?= 3_place
check-floorplan: $(if $(filter 3_place,$(CHECK_STAGE)),place)
	CHECK_ODB=$(RESULTS_DIR)/$(CHECK_STAGE).odb CHECK_CONFIG=flow/config.mk CHECK_OUTLINE=flow/outline.mk \
	  $(OPENROAD) -exit scripts/check_floorplan.tcl

# Threshold mix of a stage's database, the signed-off one by default
VT_STAGE ?= 6_final

vt-mix:
	VT_ODB=$(RESULTS_DIR)/$(VT_STAGE).odb VT_ENFORCE=1 $(OPENROAD) -exit scripts/vt_mix.tcl

# Insertion delay and skew, on extracted parasitics for the final database
CLOCK_STAGE ?= 6_final
clock-tree:
	mkdir -p build/checks
	CLOCK_ODB=$(CLOCK_STAGE).odb CLOCK_SDC=$(CLOCK_STAGE).sdc CLOCK_REPORT=$(abspath build/checks/clock_tree.rpt) \
	  $(if $(filter 6_final,$(CLOCK_STAGE)),CLOCK_SPEF=$(abspath $(RESULTS_DIR)/6_final.spef)) \
	  $(ORFS) run RUN_SCRIPT=$(abspath scripts/clock_tree.tcl)

# IR-drop feed points under the chip's M8 straps, from the floorplan
power-sources: floorplan
	SOURCES_ODB=$(RESULTS_DIR)/2_floorplan.odb SOURCES_TOML=signoff/$(DESIGN).sources.toml \
	  $(OPENROAD) -exit scripts/power_sources.tcl

# Constraints and taps of the placed layout, in every mode and corner
early: place
	signoff run signoff/$(DESIGN).toml --early $(RESULTS_DIR)/3_place.odb

# Model tests, the function group of sign-off, the flow through placement,
# the floorplan and scan targets, the Vt mix and the early constraint check
ci: check-floorplan
	python3 -m pytest -q tests
	tests/reset_x/run.sh
	$(MAKE) vt-mix VT_STAGE=3_place
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/function
	signoff run signoff/$(DESIGN).toml --early $(RESULTS_DIR)/3_place.odb --out build/signoff/early

# Four-state reset simulation in Icarus, of the RTL and of the final netlist
reset-x:
	tests/reset_x/run.sh

reset-x-final:
	tests/reset_x/run.sh $(RESULTS_DIR)/6_final.v

# Shift through every scan chain of a stage netlist in Icarus (about ten minutes)
SCAN_STAGE ?= 6_final
scan-shift:
	tests/scan_shift/run.sh $(RESULTS_DIR)/$(SCAN_STAGE).odb

# ============================================================================
# Sign-off
# ============================================================================

# Every stage to GDS and the hand-off views, the sign-off command and the
# project's own checks. Each check runs even when an earlier one fails, and
# the target fails when any of them does.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the whole run.
SIGNOFF_FLAGS ?=
signoff: views
	mkdir -p build/checks
	@status=0; \
	for check in "signoff run signoff/$(DESIGN).toml --out build/signoff/full $(SIGNOFF_FLAGS)" \
	             "$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=6_final" \
	             "$(MAKE) --no-print-directory clock-tree" \
	             "$(MAKE) --no-print-directory vt-mix" \
	             "$(MAKE) --no-print-directory reset-x" \
	             "$(MAKE) --no-print-directory reset-x-final" \
	             "$(MAKE) --no-print-directory scan-shift"; do \
	  echo "=== $$check"; \
	  if $$check; then echo "=== passed: $$check"; else echo "=== FAILED: $$check"; status=1; fi; \
	done; \
	exit $$status

# Setup slack of the count, N and S loops of each lane
LOOP_STAGE ?= 3_place
loop-slack:
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/loop_slack.tcl) LOOP_STAGE=$(LOOP_STAGE)

# Placed cells coloured by block
picture: place
	$(ORFS) 3_place.odb.def
	klayout -zz -rd def_file=$(RESULTS_DIR)/3_place.odb.def -rd png_file=$(WORK_HOME)/placed.png \
	  -r scripts/placement_picture.py

# Routed layout, M4 to M7, from the final GDS
layout-picture: finish
	klayout -zz -rd gds_file=$(RESULTS_DIR)/6_final.gds -rd lyp_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd png_file=$(WORK_HOME)/routed.png -r scripts/layout_picture.py

clean:
	rm -rf $(WORK_HOME)
