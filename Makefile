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

.PHONY: all synth outline floorplan place cts route final ci \
        check-floorplan vt-mix picture early loop-slack reset-x scan-shift clean

all: final

# ============================================================================
# Flow stages
# ============================================================================

synth:
	$(ORFS) synth

# The outline is derived once from the first synthesis and then frozen
outline: synth
	python3 scripts/size_outline.py $(REPORTS_DIR)/synth_stat.txt flow/outline.mk

flow/outline.mk:
	$(MAKE) outline

floorplan: flow/outline.mk
	$(ORFS) floorplan

place: flow/outline.mk
	$(ORFS) place

cts: flow/outline.mk
	$(ORFS) cts

route: flow/outline.mk
	$(ORFS) route

final: flow/outline.mk
	$(ORFS) finish

# ============================================================================
# Checks
# ============================================================================

# Placed layout and flow settings against the floorplan and scan targets
check-floorplan: place
	CHECK_ODB=$(RESULTS_DIR)/3_place.odb CHECK_CONFIG=flow/config.mk CHECK_OUTLINE=flow/outline.mk \
	  $(OPENROAD) -exit scripts/check_floorplan.tcl

# Threshold mix of a stage's database, the signed-off one by default
VT_STAGE ?= 6_final

vt-mix:
	VT_ODB=$(RESULTS_DIR)/$(VT_STAGE).odb VT_ENFORCE=1 $(OPENROAD) -exit scripts/vt_mix.tcl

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

# Four-state reset simulation of the RTL in Icarus
reset-x:
	tests/reset_x/run.sh

# Shift through every scan chain of a stage netlist in Icarus (about ten minutes)
SCAN_STAGE ?= 3_place
scan-shift:
	tests/scan_shift/run.sh $(RESULTS_DIR)/$(SCAN_STAGE).odb

# Setup slack of the count, N and S loops of each lane
LOOP_STAGE ?= 3_place
loop-slack:
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/loop_slack.tcl) LOOP_STAGE=$(LOOP_STAGE)

# Placed cells coloured by block
picture: place
	$(ORFS) 3_place.odb.def
	klayout -zz -rd def_file=$(RESULTS_DIR)/3_place.odb.def -rd png_file=$(WORK_HOME)/placed.png \
	  -r scripts/placement_picture.py

clean:
	rm -rf $(WORK_HOME)
