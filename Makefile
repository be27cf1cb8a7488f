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

.PHONY: all synth outline floorplan place cts grt route eco recover finish views signoff ci final-picture drop-map \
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

# Port buffers and timing ECO on the routed database, which is extracted
# before and after in sessions of their own
eco: route
	$(STAGE) eco route "flow/extract.tcl flow/eco.tcl" $(RESULTS_DIR)/5_2_eco.spef -- \
	  $(MAKE) --no-print-directory do-eco

.PHONY: do-eco
do-eco:
	EXTRACT_STAGE=5_2_route $(ORFS) run RUN_SCRIPT=$(abspath flow/extract.tcl)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl)
	EXTRACT_STAGE=5_2_eco $(ORFS) run RUN_SCRIPT=$(abspath flow/extract.tcl)

# Threshold recovery, the setup margin and fillers, by flavour swaps that
# keep every wire
recover: eco
	$(STAGE) recover eco "flow/recover.tcl" $(RESULTS_DIR)/5_3_fillcell.odb -- \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/recover.tcl)

# Metal fill, extraction, the final report and the GDS
finish: recover
	$(STAGE) finish recover "flow/final_report.tcl" $(RESULTS_DIR)/6_final.gds -- \
	  $(ORFS) PRE_FINAL_REPORT_TCL=$(abspath flow/final_report.tcl) do-5_route do-5_route.sdc do-finish do-gds

# ============================================================================
# ECO 1.1: output drivers at their pins
# ============================================================================

# The ECO starts from the release 1.0 final database, which the stages above
# rebuild unchanged, and works in a flow variant of its own. Its driver
# session places and routes the new drivers, a separate session extracts the
# result, and the timing session holds the release's slack margins.
ECO_VARIANT := output_drivers
ECO_RESULTS := $(WORK_HOME)/results/asap7/$(DESIGN)/$(ECO_VARIANT)
ECO_SCRIPTS := eco/output_drivers.tcl eco/timing.tcl flow/extract.tcl

ORFS_ECO = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=flow/config.mk \
             WORK_HOME=$(WORK_HOME) \
             FLOW_VARIANT=$(ECO_VARIANT) \
             DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: eco-drivers eco-finish eco-views do-eco-drivers
eco-drivers: finish
	$(STAGE) eco_drivers finish "$(ECO_SCRIPTS)" $(ECO_RESULTS)/5_3_fillcell.odb -- \
	  $(MAKE) --no-print-directory do-eco-drivers

do-eco-drivers:
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	ln -s $(abspath $(RESULTS_DIR)/6_final.odb) $(ECO_RESULTS)/5_0_start.odb
	cp $(RESULTS_DIR)/6_final.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath eco/output_drivers.tcl)
	EXTRACT_STAGE=5_2_route $(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/extract.tcl)
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath eco/timing.tcl)

# Extraction, the final report and the GDS, as for the release
eco-finish: eco-drivers
	$(STAGE) eco_finish eco_drivers "flow/final_report.tcl" $(ECO_RESULTS)/6_final.gds -- \
	  $(ORFS_ECO) PRE_FINAL_REPORT_TCL=$(abspath flow/final_report.tcl) do-5_route do-5_route.sdc do-finish do-gds

eco-views: eco-finish
	$(STAGE) eco_views eco_finish "flow/narok_tad.sdc flow/narok_tad_shift.sdc $(VIEWS_SCRIPTS)" $(HANDOFF_ECO)/narok_tad.lef -- \
	  $(MAKE) --no-print-directory do-views HANDOFF=$(HANDOFF_ECO) VIEWS_FROM=$(ECO_RESULTS) VIEWS_WORK=build/views_eco


# Read-back of the ECO's views against its database and its sign-off run
.PHONY: eco-views-readback
eco-views-readback: eco-views
	$(MAKE) --no-print-directory do-views-readback HANDOFF=$(HANDOFF_ECO) VIEWS_FROM=$(ECO_RESULTS) \
	  VIEWS_WORK=build/views_eco READBACK=build/views_readback_eco READBACK_SIGNOFF=build/signoff/eco

# ============================================================================
# Release 1.2: the rebuilt clock tree
# ============================================================================

# A new place and route of the frozen netlist from release 1.0's placement,
# in a flow variant of its own. The stages after the tree are those of
# release 1.0, run with the variant's settings.
TREE_VARIANT := tree
TREE_RESULTS := $(WORK_HOME)/results/asap7/$(DESIGN)/$(TREE_VARIANT)
HANDOFF_TREE := build/handoff_tree

ORFS_TREE = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=flow/tree/config.mk \
              WORK_HOME=$(WORK_HOME) \
              FLOW_VARIANT=$(TREE_VARIANT) \
              DONT_USE_CELLS="$(DONT_USE_CELLS)"

TREE_SCRIPTS := flow/tree/config.mk flow/tree/cts_prepare.tcl flow/tree/output_drivers.tcl flow/tree/balance.tcl \
                flow/tree/cts.tcl flow/cts_prepare.tcl \
                flow/cts.tcl flow/narok_tad.sdc

.PHONY: tree-cts tree-grt tree-route tree-eco tree-recover tree-finish tree-views tree-views-readback do-tree-cts do-tree-eco
tree-cts: place
	$(STAGE) tree_cts place "$(TREE_SCRIPTS)" $(TREE_RESULTS)/4_cts.odb -- \
	  $(MAKE) --no-print-directory do-tree-cts

do-tree-cts:
	rm -rf $(TREE_RESULTS)
	mkdir -p $(TREE_RESULTS)
	cp $(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/3_place.sdc $(TREE_RESULTS)/
	$(ORFS_TREE) do-cts

tree-grt: tree-cts
	$(STAGE) tree_grt tree_cts "" $(TREE_RESULTS)/5_1_grt.odb -- \
	  $(ORFS_TREE) do-5_1_grt

tree-route: tree-grt
	$(STAGE) tree_route tree_grt "" $(TREE_RESULTS)/5_2_route.odb -- \
	  $(ORFS_TREE) do-5_2_route

tree-eco: tree-route
	$(STAGE) tree_eco tree_route "flow/extract.tcl flow/eco.tcl" $(TREE_RESULTS)/5_2_eco.spef -- \
	  $(MAKE) --no-print-directory do-tree-eco

do-tree-eco:
	EXTRACT_STAGE=5_2_route $(ORFS_TREE) run RUN_SCRIPT=$(abspath flow/extract.tcl)
	$(ORFS_TREE) run RUN_SCRIPT=$(abspath flow/eco.tcl)
	EXTRACT_STAGE=5_2_eco $(ORFS_TREE) run RUN_SCRIPT=$(abspath flow/extract.tcl)

tree-recover: tree-eco
	$(STAGE) tree_recover tree_eco "flow/recover.tcl" $(TREE_RESULTS)/5_3_fillcell.odb -- \
	  $(ORFS_TREE) run RUN_SCRIPT=$(abspath flow/recover.tcl)

tree-finish: tree-recover
	$(STAGE) tree_finish tree_recover "flow/final_report.tcl" $(TREE_RESULTS)/6_final.gds -- \
	  $(ORFS_TREE) PRE_FINAL_REPORT_TCL=$(abspath flow/final_report.tcl) do-5_route do-5_route.sdc do-finish do-gds

tree-views: tree-finish
	$(STAGE) tree_views tree_finish "flow/narok_tad.sdc flow/narok_tad_shift.sdc $(VIEWS_SCRIPTS)" $(HANDOFF_TREE)/narok_tad.lef -- \
	  $(MAKE) --no-print-directory do-views HANDOFF=$(HANDOFF_TREE) VIEWS_FROM=$(TREE_RESULTS) VIEWS_WORK=build/views_tree

tree-views-readback: tree-views
	$(MAKE) --no-print-directory do-views-readback HANDOFF=$(HANDOFF_TREE) VIEWS_FROM=$(TREE_RESULTS) \
	  VIEWS_WORK=build/views_tree READBACK=build/views_readback_tree READBACK_SIGNOFF=build/signoff/tree

# ============================================================================
# Release 1.3: alarm hold-off, a functional ECO on release 1.2's database
# ============================================================================

# The RTL, model and testbench of release 1.2 stay as they are. The change
# is eco/alarm_holdoff.patch, applied to a copy in HOLDOFF_SOURCE, whose
# synthesis is the netlist that sign-off proves the ECO against. The ECO
# adds the logic of eco/alarm_holdoff_delta.v to release 1.2's final
# database and routes only the nets that it touches.
HOLDOFF_VARIANT := holdoff
HOLDOFF_RESULTS := $(WORK_HOME)/results/asap7/$(DESIGN)/$(HOLDOFF_VARIANT)
HOLDOFF_SOURCE  := build/holdoff/source
HOLDOFF_DELTA   := build/holdoff/delta
HOLDOFF_PATCH   := eco/alarm_holdoff.patch
HANDOFF_HOLDOFF := build/handoff_holdoff

ORFS_HOLDOFF = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=flow/holdoff/config.mk \
                 WORK_HOME=$(WORK_HOME) \
                 FLOW_VARIANT=$(HOLDOFF_VARIANT) \
                 HOLDOFF_SOURCE=$(abspath $(HOLDOFF_SOURCE)) \
                 HOLDOFF_DELTA_DIR=$(abspath $(HOLDOFF_DELTA)) \
                 DONT_USE_CELLS="$(DONT_USE_CELLS)"

HOLDOFF_COPIED := $(RTL_FILES) $(sort $(wildcard model/*.py tb/*.sv tb/models/*.sv tests/cases/*.hex)) design.json

.PHONY: holdoff-source holdoff-synth holdoff-delta holdoff-edit holdoff-repair holdoff-finish holdoff-views \
        holdoff-views-readback do-holdoff-synth do-holdoff-edit

# The patched copy, with a design description whose paths lead into it
holdoff-source:
	rm -rf $(HOLDOFF_SOURCE)
	mkdir -p $(HOLDOFF_SOURCE)
	cp -r --parents $(HOLDOFF_COPIED) tests/test_model.py $(HOLDOFF_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(HOLDOFF_SOURCE) < $(HOLDOFF_PATCH)
	cd $(HOLDOFF_SOURCE) && python3 model/gen_vectors.py --output tests/cases holdoff
	python3 eco/design_copy.py $(HOLDOFF_SOURCE)/design.json $(HOLDOFF_SOURCE) $(HOLDOFF_SOURCE)/design_copy.json

holdoff-synth:
	$(STAGE) holdoff_synth "" "$(HOLDOFF_PATCH) $(HOLDOFF_COPIED) flow/holdoff/config.mk flow/config.mk flow/narok_tad_flow.sdc" \
	  $(HOLDOFF_RESULTS)/1_2_yosys.v -- $(MAKE) --no-print-directory do-holdoff-synth

do-holdoff-synth: holdoff-source
	$(ORFS_HOLDOFF) do-yosys-canonicalize do-yosys

# The added logic, mapped as synthesis maps the block, in RVT
HOLDOFF_DELTA_LIBS := $(foreach part,AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz \
                        OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz, \
                        -liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(part))

holdoff-delta:
	$(STAGE) holdoff_delta "" "eco/alarm_holdoff_delta.v" $(HOLDOFF_DELTA)/holdoff_lane_delta.v -- \
	  $(MAKE) --no-print-directory do-holdoff-delta

.PHONY: do-holdoff-delta
do-holdoff-delta:
	mkdir -p $(HOLDOFF_DELTA)
	for top in holdoff_regs_delta holdoff_lane_delta; do \
	  yosys -q -l $(HOLDOFF_DELTA)/$$top.log -p "read_verilog eco/alarm_holdoff_delta.v; synth -flatten -top $$top; \
	    abc $(HOLDOFF_DELTA_LIBS) -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -D 889; opt_clean -purge; \
	    tee -o $(HOLDOFF_DELTA)/$$top.stat stat; write_verilog -noattr $(HOLDOFF_DELTA)/$$top.v" || exit 1; \
	done

# Mutants of the new logic, each of which some bench test must kill
.PHONY: holdoff-mutants
holdoff-mutants: holdoff-source
	python3 tests/holdoff_mutants/mutate.py $(HOLDOFF_SOURCE) build/holdoff/mutants

# The edit, placed and routed on a copy of release 1.2's final database,
# then extracted in a session of its own
holdoff-edit: tree-finish holdoff-delta
	$(STAGE) holdoff_edit tree_finish "eco/alarm_holdoff.tcl flow/extract.tcl $(HOLDOFF_DELTA)/holdoff_regs_delta.v \
	  $(HOLDOFF_DELTA)/holdoff_lane_delta.v" $(HOLDOFF_RESULTS)/5_2_route.spef -- $(MAKE) --no-print-directory do-holdoff-edit

do-holdoff-edit:
	mkdir -p $(HOLDOFF_RESULTS)
	rm -f $(HOLDOFF_RESULTS)/5_* $(HOLDOFF_RESULTS)/6_*
	ln -s $(abspath $(TREE_RESULTS)/6_final.odb) $(HOLDOFF_RESULTS)/5_0_start.odb
	cp $(TREE_RESULTS)/6_final.sdc $(HOLDOFF_RESULTS)/5_1_grt.sdc
	$(ORFS_HOLDOFF) run RUN_SCRIPT=$(abspath eco/alarm_holdoff.tcl)
	EXTRACT_STAGE=5_2_route $(ORFS_HOLDOFF) run RUN_SCRIPT=$(abspath flow/extract.tcl)

# Timing repair of the routed edit, and the fillers
holdoff-repair: holdoff-edit
	$(STAGE) holdoff_repair holdoff_edit "eco/holdoff_repair.tcl" $(HOLDOFF_RESULTS)/5_3_fillcell.odb -- \
	  $(ORFS_HOLDOFF) run RUN_SCRIPT=$(abspath eco/holdoff_repair.tcl)

holdoff-finish: holdoff-repair
	$(STAGE) holdoff_finish holdoff_repair "flow/final_report.tcl" $(HOLDOFF_RESULTS)/6_final.gds -- \
	  $(ORFS_HOLDOFF) PRE_FINAL_REPORT_TCL=$(abspath flow/final_report.tcl) do-5_route do-5_route.sdc do-finish do-gds

holdoff-views: holdoff-finish
	$(STAGE) holdoff_views holdoff_finish "flow/narok_tad.sdc flow/narok_tad_shift.sdc $(VIEWS_SCRIPTS)" \
	  $(HANDOFF_HOLDOFF)/narok_tad.lef -- \
	  $(MAKE) --no-print-directory do-views HANDOFF=$(HANDOFF_HOLDOFF) VIEWS_FROM=$(HOLDOFF_RESULTS) VIEWS_WORK=build/views_holdoff

holdoff-views-readback: holdoff-views
	$(MAKE) --no-print-directory do-views-readback HANDOFF=$(HANDOFF_HOLDOFF) VIEWS_FROM=$(HOLDOFF_RESULTS) \
	  VIEWS_WORK=build/views_holdoff READBACK=build/views_readback_holdoff READBACK_SIGNOFF=build/signoff/holdoff

# ============================================================================
# Release 1.4: reset entry, an ECO on release 1.3's database
# ============================================================================

# eco/reset_entry.patch goes on top of release 1.3's patch in a copy of its
# own, whose synthesis is the netlist that sign-off proves the ECO against.
# The ECO gates desc_ready and the APB answer with their domains'
# synchronised resets on release 1.3's final database. Both modes add
# flow/macro_checks.sdc, so the repair also meets the register files'
# derated setup and hold checks.
ENTRY_VARIANT := entry
ENTRY_RESULTS := $(WORK_HOME)/results/asap7/$(DESIGN)/$(ENTRY_VARIANT)
ENTRY_SOURCE  := build/entry/source
ENTRY_PATCHES := $(HOLDOFF_PATCH) eco/reset_entry.patch
ENTRY_SDC     := build/entry/sdc
HANDOFF_ENTRY := build/handoff_entry

ORFS_ENTRY = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=flow/entry/config.mk \
               WORK_HOME=$(WORK_HOME) \
               FLOW_VARIANT=$(ENTRY_VARIANT) \
               ENTRY_SOURCE=$(abspath $(ENTRY_SOURCE)) \
               DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: entry-source entry-sdc entry-synth entry-edit entry-repair entry-finish entry-views entry-views-readback \
        entry-picture do-entry-synth do-entry-edit do-entry-views

entry-source:
	rm -rf $(ENTRY_SOURCE)
	mkdir -p $(ENTRY_SOURCE)
	cp -r --parents $(HOLDOFF_COPIED) tests/test_model.py $(ENTRY_SOURCE)/
	for patch in $(ENTRY_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ENTRY_SOURCE) < $$patch || exit 1; \
	done
	cd $(ENTRY_SOURCE) && python3 model/gen_vectors.py --output tests/cases holdoff
	python3 eco/design_copy.py $(ENTRY_SOURCE)/design.json $(ENTRY_SOURCE) $(ENTRY_SOURCE)/design_copy.json

# Mutants of the reset entry gates on the bench of the patched copy
.PHONY: entry-mutants
entry-mutants: entry-source
	python3 tests/entry_mutants/mutate.py $(ENTRY_SOURCE) build/entry/mutants

# Mode SDCs of the release, for its views
entry-sdc:
	mkdir -p $(ENTRY_SDC)
	cat flow/narok_tad.sdc flow/macro_checks.sdc > $(ENTRY_SDC)/narok_tad.sdc
	cat flow/narok_tad_shift.sdc flow/macro_checks.sdc > $(ENTRY_SDC)/narok_tad_shift.sdc

entry-synth:
	$(STAGE) entry_synth "" "$(ENTRY_PATCHES) $(HOLDOFF_COPIED) flow/entry/config.mk flow/config.mk flow/narok_tad_flow.sdc" \
	  $(ENTRY_RESULTS)/1_2_yosys.v -- $(MAKE) --no-print-directory do-entry-synth

do-entry-synth: entry-source
	$(ORFS_ENTRY) do-yosys-canonicalize do-yosys

# Release 1.3's final database and SDC, with the register files' check derate
entry-edit: holdoff-finish
	$(STAGE) entry_edit holdoff_finish "eco/reset_entry.tcl flow/extract.tcl flow/macro_checks.sdc" \
	  $(ENTRY_RESULTS)/5_2_route.spef -- $(MAKE) --no-print-directory do-entry-edit

do-entry-edit:
	mkdir -p $(ENTRY_RESULTS)
	rm -f $(ENTRY_RESULTS)/5_* $(ENTRY_RESULTS)/6_*
	ln -s $(abspath $(HOLDOFF_RESULTS)/6_final.odb) $(ENTRY_RESULTS)/5_0_start.odb
	cat $(HOLDOFF_RESULTS)/6_final.sdc flow/macro_checks.sdc > $(ENTRY_RESULTS)/5_1_grt.sdc
	$(ORFS_ENTRY) run RUN_SCRIPT=$(abspath eco/reset_entry.tcl)
	EXTRACT_STAGE=5_2_route $(ORFS_ENTRY) run RUN_SCRIPT=$(abspath flow/extract.tcl)

entry-repair: entry-edit
	$(STAGE) entry_repair entry_edit "eco/entry_repair.tcl" $(ENTRY_RESULTS)/5_3_fillcell.odb -- \
	  $(ORFS_ENTRY) run RUN_SCRIPT=$(abspath eco/entry_repair.tcl)

entry-finish: entry-repair
	$(STAGE) entry_finish entry_repair "flow/final_report.tcl" $(ENTRY_RESULTS)/6_final.gds -- \
	  $(ORFS_ENTRY) PRE_FINAL_REPORT_TCL=$(abspath flow/final_report.tcl) do-5_route do-5_route.sdc do-finish do-gds

entry-views: entry-finish
	$(STAGE) entry_views entry_finish "flow/narok_tad.sdc flow/narok_tad_shift.sdc flow/macro_checks.sdc $(VIEWS_SCRIPTS)" \
	  $(HANDOFF_ENTRY)/narok_tad.lef -- $(MAKE) --no-print-directory do-entry-views

do-entry-views: entry-sdc
	$(MAKE) --no-print-directory do-views HANDOFF=$(HANDOFF_ENTRY) VIEWS_FROM=$(ENTRY_RESULTS) VIEWS_WORK=build/views_entry \
	  FUNC_SDC=$(ENTRY_SDC)/narok_tad.sdc SHIFT_SDC=$(ENTRY_SDC)/narok_tad_shift.sdc

entry-views-readback: entry-views
	$(MAKE) --no-print-directory do-views-readback HANDOFF=$(HANDOFF_ENTRY) VIEWS_FROM=$(ENTRY_RESULTS) \
	  VIEWS_WORK=build/views_entry READBACK=build/views_readback_entry READBACK_SIGNOFF=build/signoff/entry

# ============================================================================
# Hand-off views
# ============================================================================

# Every view comes from the final database in VIEWS_FROM, and nothing is
# rebuilt after it. The timing views are written by the flow's abstract step,
# one session for each mode and corner with only that corner loaded, because
# with both loaded the fast view gets the slow corner's clock-to-output.
# ASAP7 has one extraction rule set, so the SPEF of both corners is the
# flow's own extraction of the final database.
HANDOFF     ?= build/handoff
HANDOFF_ECO := build/handoff_eco
FUNC_SDC    ?= flow/narok_tad.sdc
SHIFT_SDC   ?= flow/narok_tad_shift.sdc
VIEWS_FROM  ?= $(RESULTS_DIR)
VIEWS_WORK  ?= build/views

VIEWS_RESULTS = $(VIEWS_WORK)/results/asap7/$(DESIGN)/base
VIEWS_SCRIPTS = scripts/abstract_outline.tcl scripts/vt_mix.tcl scripts/resolved_sdc.tcl scripts/readback_liberty.tcl \
                scripts/spef_annotation.tcl

ORFS_VIEWS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=flow/config.mk \
               WORK_HOME=$(VIEWS_WORK) \
               FLOW_VARIANT=base \
               DONT_USE_CELLS="$(DONT_USE_CELLS)"

views: finish
	$(STAGE) views finish "flow/narok_tad.sdc flow/narok_tad_shift.sdc $(VIEWS_SCRIPTS)" $(HANDOFF)/narok_tad.lef -- \
	  $(MAKE) --no-print-directory do-views

# Mode SDC for the timing views. write_timing_model counts the driving cell
# of the clock port into every arc, so the copy leaves set_driving_cell out.
# The tree is built, so the copy propagates the clocks as sign-off does.
define views_sdc
	! grep -n '^set_driving_cell.*\\$$' $(2)
	echo 'set ::clock_tree_built 1' > $(VIEWS_RESULTS)/views_$(1).sdc
	grep -v '^set_driving_cell' $(2) >> $(VIEWS_RESULTS)/views_$(1).sdc
	! grep -n 'set_driving_cell' $(VIEWS_RESULTS)/views_$(1).sdc

endef

# Mode shift holds every clock gate's SE at 1, which makes the condition of
# the kit's open falling arc true, and OpenSTA then disables the gate's
# default arc, so no rising edge passes a gate and the scan ports behind one
# get no arc. Its views are written from copies of the kit's Liberty with
# that condition dropped (scripts/readback_liberty.tcl).
VIEW_LIBS_slow := SLOW
VIEW_LIBS_fast := FAST

define mended_abstract
libs="$$($(ORFS_VIEWS) print-$(2)_LIB_FILES | sed -n 's/^$(2)_LIB_FILES: //p')" && \
	  mended="$$($(2)_LIB_FILES="$$libs" tclsh scripts/readback_liberty.tcl $(1) $(abspath $(VIEWS_WORK))/liberty)" && \
	  $(ORFS_VIEWS) do-generate_abstract CORNERS=$(1) $(2)_LIB_FILES="$$mended"
endef

# Timing view of one mode at one corner. The abstract step reads the SDC and
# SPEF of its stage by name, so both are put in place under those names.
define timing_view
	cp $(VIEWS_RESULTS)/views_$(1).sdc $(VIEWS_RESULTS)/6_final.sdc
	ln -sfn $(abspath $(HANDOFF)/$(DESIGN)_$(2).spef) $(VIEWS_RESULTS)/6_final.spef
	$(if $(filter shift,$(1)),$(call mended_abstract,$(2),$(VIEW_LIBS_$(2))),$(ORFS_VIEWS) do-generate_abstract CORNERS=$(2))
	mv $(VIEWS_RESULTS)/$(DESIGN)_$(2).lib $(HANDOFF)/$(3)_$(2).lib

endef

# Mode SDC with the budgets' reference pins written out, for chip tools that
# lack the sign-off's SDC library. Sign-off chooses each reference register
# in a session of one mode and one corner, so there is one file for each.
define resolved_sdc
	RESOLVED_SDC_IN=$(abspath $(2)) RESOLVED_ODB=$(abspath $(VIEWS_FROM)/6_final.odb) \
	  RESOLVED_SPEF=$(abspath $(HANDOFF)/$(DESIGN)_$(3).spef) \
	  RESOLVED_SDC_OUT=$(abspath $(HANDOFF)/$(DESIGN)_$(1)_$(3)_resolved.sdc) \
	  $(ORFS_VIEWS) run RUN_SCRIPT=$(abspath scripts/resolved_sdc.tcl) CORNERS=$(3)

endef

.PHONY: do-resolved-sdc
do-resolved-sdc:
	$(call resolved_sdc,func,$(FUNC_SDC),slow)
	$(call resolved_sdc,func,$(FUNC_SDC),fast)
	$(call resolved_sdc,shift,$(SHIFT_SDC),slow)
	$(call resolved_sdc,shift,$(SHIFT_SDC),fast)

.PHONY: do-views
do-views:
	rm -rf $(HANDOFF) $(VIEWS_WORK)
	mkdir -p $(HANDOFF) $(VIEWS_RESULTS)
	ln -s $(abspath $(VIEWS_FROM)/6_final.odb) $(VIEWS_RESULTS)/6_final.odb
	cp $(VIEWS_FROM)/6_final.gds $(VIEWS_FROM)/6_final.v $(HANDOFF)/
	cp $(FUNC_SDC) $(SHIFT_SDC) $(HANDOFF)/
	cp $(VIEWS_FROM)/6_final.spef $(HANDOFF)/$(DESIGN)_slow.spef
	cp $(VIEWS_FROM)/6_final.spef $(HANDOFF)/$(DESIGN)_fast.spef
	$(call views_sdc,func,$(FUNC_SDC))
	$(call views_sdc,shift,$(SHIFT_SDC))
	$(call timing_view,func,slow,$(DESIGN))
	$(call timing_view,func,fast,$(DESIGN))
	$(call timing_view,shift,slow,$(DESIGN)_shift)
	$(call timing_view,shift,fast,$(DESIGN)_shift)
	$(MAKE) --no-print-directory do-resolved-sdc
	VT_ODB=$(VIEWS_FROM)/6_final.odb VT_REPORT=$(HANDOFF)/vt_mix.rpt $(OPENROAD) -exit scripts/vt_mix.tcl
	OUTLINE_ODB=$(VIEWS_FROM)/6_final.odb OUTLINE_LEF_IN=$(VIEWS_RESULTS)/$(DESIGN).lef \
	  OUTLINE_LEF_OUT=$(HANDOFF)/$(DESIGN).lef $(OPENROAD) -exit scripts/abstract_outline.tcl

# ============================================================================
# Hand-off view read-back
# ============================================================================

# The LEF abstract and the netlist are read into a fresh session with the
# platform's LEFs and checked against the final database. Each Liberty view
# is read into OpenSTA and timed against the flat block at its corner, with
# the SDC copy that it was written from. Each SPEF is read onto the netlist
# in OpenSTA, and each resolved SDC is held to the reference registers and
# budgets of the sign-off run in READBACK_SIGNOFF. Every check runs, and the
# target fails when any of them finds a load error or a difference. The
# read-back writes only into READBACK, so HANDOFF, VIEWS_FROM, VIEWS_WORK,
# READBACK_SIGNOFF and READBACK can name the views of another database.
READBACK         ?= build/views_readback
READBACK_SIGNOFF ?= build/signoff/full

READBACK_FLOW    = $(READBACK)/flow
READBACK_RESULTS = $(READBACK_FLOW)/results/asap7/$(DESIGN)/base

# Sign-off's names of the flow's corners
SIGNOFF_CORNER_slow := SS
SIGNOFF_CORNER_fast := FF

ORFS_READBACK = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=flow/config.mk \
                  WORK_HOME=$(READBACK_FLOW) \
                  FLOW_VARIANT=base \
                  DONT_USE_CELLS="$(DONT_USE_CELLS)"

READBACK_VIEWS  := func-slow func-fast shift-slow shift-fast
READBACK_CHECKS := readback-lef $(addprefix readback-,$(READBACK_VIEWS)) readback-spef-slow readback-spef-fast \
                   $(addprefix readback-sdc-,$(READBACK_VIEWS))

.PHONY: views-readback do-views-readback readback-database readback-cases $(READBACK_CHECKS)
views-readback: views
	$(MAKE) --no-print-directory do-views-readback

# The flat sessions load the final database and the SDC copies that the
# views were written from, in a flow folder of the read-back's own
do-views-readback:
	rm -rf $(READBACK)
	mkdir -p $(READBACK_RESULTS)
	ln -s $(abspath $(VIEWS_FROM)/6_final.odb) $(READBACK_RESULTS)/6_final.odb
	cp $(VIEWS_RESULTS)/views_func.sdc $(VIEWS_RESULTS)/views_shift.sdc $(READBACK_RESULTS)/
	$(MAKE) --no-print-directory readback-database
	@status=0; \
	for check in $(READBACK_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then echo "=== passed: $$check"; else echo "=== FAILED: $$check"; status=1; fi; \
	done; \
	exit $$status

# Die, ports, counts and the drivers of every net of the database, which
# readback-lef compares the views with
readback-database:
	mkdir -p $(READBACK)
	READBACK_PHASE=database READBACK_ODB=$(VIEWS_FROM)/6_final.odb READBACK_EXPECT=$(READBACK)/database.tcl \
	  $(OPENROAD) -exit scripts/readback_physical.tcl

# NETLIST= reads another netlist in place of the hand-off's, for the bad
# inputs below
readback-lef:
	READBACK_PHASE=views READBACK_EXPECT=$(abspath $(READBACK)/database.tcl) \
	  READBACK_LEF=$(abspath $(HANDOFF)/$(DESIGN).lef) READBACK_NETLIST=$(abspath $(or $(NETLIST),$(HANDOFF)/6_final.v)) \
	  READBACK_WORK=$(abspath $(READBACK)) \
	  $(ORFS_READBACK) run RUN_SCRIPT=$(abspath scripts/readback_physical.tcl)

# Mode and corner from the target's name, the view's name from both
readback-func-slow readback-func-fast readback-shift-slow readback-shift-fast: readback-%:
	READBACK_MODE=$(firstword $(subst -, ,$*)) READBACK_SPEF=$(abspath $(HANDOFF)/$(DESIGN)_$(lastword $(subst -, ,$*)).spef) \
	  READBACK_FIGURES=$(abspath $(READBACK)/flat_$*.tcl) \
	  $(ORFS_READBACK) run RUN_SCRIPT=$(abspath scripts/readback_flat.tcl) CORNERS=$(lastword $(subst -, ,$*))
	READBACK_LIB=$(HANDOFF)/$(DESIGN)$(if $(filter shift-%,$*),_shift)_$(lastword $(subst -, ,$*)).lib \
	  READBACK_FIGURES=$(READBACK)/flat_$*.tcl READBACK_REPORT=$(READBACK)/liberty_$*.rpt READBACK_WORK=$(READBACK) \
	  sta -no_splash -exit scripts/readback_model.tcl

# Libraries of a corner, as the flow reads them, for a shell command
readback_libs = $$($(ORFS_READBACK) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

# SPEF= and RESOLVED_SDC= read another file in place of the hand-off's, for
# the bad inputs below
readback-spef-slow readback-spef-fast: readback-spef-%:
	SPEF_FILE=$(or $(SPEF),$(HANDOFF)/$(DESIGN)_$*.spef) SPEF_NETLIST=$(HANDOFF)/6_final.v SPEF_DESIGN=$(DESIGN) \
	  SPEF_LIBS="$(call readback_libs,$(shell echo $* | tr a-z A-Z))" SPEF_REPORT=$(READBACK)/spef_$*.rpt \
	  sta -no_splash -exit scripts/spef_readback.tcl

readback-sdc-func-slow readback-sdc-func-fast readback-sdc-shift-slow readback-sdc-shift-fast: readback-sdc-%:
	READBACK_RESOLVED=$(abspath $(or $(RESOLVED_SDC),$(HANDOFF)/$(DESIGN)_$(subst -,_,$*)_resolved.sdc)) \
	  READBACK_ODB=$(abspath $(VIEWS_FROM)/6_final.odb) \
	  READBACK_SPEF=$(abspath $(HANDOFF)/$(DESIGN)_$(lastword $(subst -, ,$*)).spef) \
	  READBACK_SIGNOFF_TIMING=$(abspath $(READBACK_SIGNOFF)/timing/$(firstword $(subst -, ,$*))/$(SIGNOFF_CORNER_$(lastword $(subst -, ,$*)))) \
	  READBACK_REPORT=$(abspath $(READBACK)/budgets_$*.rpt) \
	  $(ORFS_READBACK) run RUN_SCRIPT=$(abspath scripts/readback_budgets.tcl) CORNERS=$(lastword $(subst -, ,$*))

# Bad inputs, each of which must fail its check with the line given, and
# with no "fault:" line that lacks the fourth argument (the given line by
# default). The repository holds no SPEF or netlist, so the SPEF without a
# net and the double-driven netlist are written from the hand-off's at run
# time. The resolved SDC cases are templates for the budgets of one port,
# filled with the reference registers of READBACK_SIGNOFF and put in place
# of that port's budgets in the hand-off's resolved SDC. Needs the hand-off
# views, their database and the sign-off run that the read-back uses.
READBACK_CASES := $(READBACK)/cases

define readback_case
	@echo "=== case $(1)"; \
	if $(2) > $(READBACK_CASES)/$(1).log 2>&1; then \
	  echo "=== NOT FAILED: case $(1)"; echo $(1) >> $(READBACK_CASES)/unexpected; \
	elif ! grep -F '$(3)' $(READBACK_CASES)/$(1).log; then \
	  tail -5 $(READBACK_CASES)/$(1).log; echo "=== FAILED without '$(3)': case $(1)"; echo $(1) >> $(READBACK_CASES)/unexpected; \
	elif grep -F 'fault: ' $(READBACK_CASES)/$(1).log | grep -F -v '$(or $(4),$(3))'; then \
	  echo "=== FAILED for another reason too: case $(1)"; echo $(1) >> $(READBACK_CASES)/unexpected; \
	else \
	  echo "=== failed as expected: case $(1), every fault on '$(or $(4),$(3))'"; \
	fi

endef

CASE_SDC = tclsh tests/cases/readback_sdc_case.tcl tests/cases/readback_$(1).sdc \
             $(HANDOFF)/$(DESIGN)_func_slow_resolved.sdc $(READBACK_SIGNOFF)/timing/func/$(SIGNOFF_CORNER_slow)/sta.tsv \
             $(READBACK_CASES)/$(1).sdc

CASE_MODEL = READBACK_WORK=$(READBACK_CASES) sta -no_splash -exit scripts/readback_model.tcl

readback-cases:
	rm -rf $(READBACK_CASES)
	mkdir -p $(READBACK_CASES)
	$(call readback_case,no_figure,READBACK_LIB=$(HANDOFF)/$(DESIGN)_slow.lib \
	  READBACK_FIGURES=tests/cases/readback_no_figure.tcl READBACK_REPORT=$(READBACK_CASES)/no_figure.rpt $(CASE_MODEL),NO FIGURE)
	$(call readback_case,truncated_liberty,READBACK_LIB=tests/cases/readback_truncated.lib \
	  READBACK_FIGURES=tests/cases/readback_no_figure.tcl READBACK_REPORT=$(READBACK_CASES)/truncated.rpt $(CASE_MODEL),FAIL read_liberty)
	awk '/^\*D_NET/ && !dropped { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; dropped = 1 }' \
	  $(HANDOFF)/$(DESIGN)_slow.spef > $(READBACK_CASES)/net_removed.spef
	$(call readback_case,net_removed,$(MAKE) --no-print-directory readback-spef-slow READBACK=$(READBACK_CASES) \
	  SPEF=$(READBACK_CASES)/net_removed.spef,1 with a load not annotated)
	$(call CASE_SDC,other_reference)
	$(call readback_case,other_reference,$(MAKE) --no-print-directory readback-sdc-func-slow READBACK=$(READBACK_CASES) \
	  RESOLVED_SDC=$(READBACK_CASES)/other_reference.sdc,in the resolved SDC and to)
	$(call CASE_SDC,budget_moved)
	$(call readback_case,budget_moved,$(MAKE) --no-print-directory readback-sdc-func-slow READBACK=$(READBACK_CASES) \
	  RESOLVED_SDC=$(READBACK_CASES)/budget_moved.sdc,budgets differ by more than)
	tclsh tests/cases/readback_double_driver.tcl $(HANDOFF)/6_final.v $(READBACK_CASES)/double_driver.v 3
	$(MAKE) --no-print-directory readback-database READBACK=$(READBACK_CASES)
	$(call readback_case,double_driver,$(MAKE) --no-print-directory readback-lef READBACK=$(READBACK_CASES) \
	  NETLIST=$(READBACK_CASES)/double_driver.v,drivers in the netlist:,fault: net )
	! test -s $(READBACK_CASES)/unexpected

# ============================================================================
# Checks
# ============================================================================

# The checks of a final database read it from CHECK_RESULTS, the release
# 1.0 database by default, and write their reports to CHECKS_DIR. With
# CHECK_VARIANT=$(ECO_VARIANT) they judge the ECO's database.
CHECK_VARIANT ?= base
CHECK_RESULTS := $(WORK_HOME)/results/asap7/$(DESIGN)/$(CHECK_VARIANT)
CHECKS_DIR    ?= build/checks

ORFS_CHECK = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=flow/config.mk \
               WORK_HOME=$(WORK_HOME) \
               FLOW_VARIANT=$(CHECK_VARIANT) \
               DONT_USE_CELLS="$(DONT_USE_CELLS)"

# Placed layout and flow settings against the floorplan and scan targets
CHECK_STAGE ?= 3_place
check-floorplan: $(if $(filter 3_place,$(CHECK_STAGE)),place)
	CHECK_ODB=$(CHECK_RESULTS)/$(CHECK_STAGE).odb CHECK_CONFIG=flow/config.mk CHECK_OUTLINE=flow/outline.mk \
	  CHECK_OUTPUT_REACH=$(CHECK_OUTPUT_REACH) \
	  $(OPENROAD) -exit scripts/check_floorplan.tcl

# Threshold mix of a stage's database, the signed-off one by default
VT_STAGE ?= 6_final

vt-mix:
	VT_ODB=$(CHECK_RESULTS)/$(VT_STAGE).odb VT_ENFORCE=1 $(OPENROAD) -exit scripts/vt_mix.tcl

# Pending list whose own rows the checks below read for a release's missed
# targets (CLOCK_PENDING, HOLD_PENDING; scripts/pending.tcl)
PENDING_FILE ?= signoff/pending

# Insertion delay and skew, on extracted parasitics for the final database.
# CLOCK_PARASITICS=placement estimates them from the placement, for trials
# at the tree step. CLOCK_INSERTION_MAX_PS and CLOCK_SKEW_MAX_PS tighten
# the core_clk limits for a release.
CLOCK_STAGE ?= 6_final
clock-tree:
	mkdir -p $(CHECKS_DIR)
	CLOCK_ODB=$(CLOCK_STAGE).odb CLOCK_SDC=$(CLOCK_STAGE).sdc CLOCK_REPORT=$(abspath $(CHECKS_DIR)/clock_tree.rpt) \
	  $(if $(CLOCK_PARASITICS),CLOCK_PARASITICS=$(CLOCK_PARASITICS), \
	    $(if $(filter 6_final,$(CLOCK_STAGE)),CLOCK_SPEF=$(abspath $(CHECK_RESULTS)/6_final.spef))) \
	  CLOCK_INSERTION_MAX_PS=$(CLOCK_INSERTION_MAX_PS) CLOCK_SKEW_MAX_PS=$(CLOCK_SKEW_MAX_PS) \
	  CLOCK_PENDING="$(CLOCK_PENDING)" PENDING_FILE=$(abspath $(PENDING_FILE)) \
	  $(ORFS_CHECK) run RUN_SCRIPT=$(abspath scripts/clock_tree.tcl) NUM_CORES=4

# IR-drop feed points under the chip's M8 straps, from the floorplan
power-sources: floorplan
	SOURCES_ODB=$(RESULTS_DIR)/2_floorplan.odb SOURCES_TOML=signoff/$(DESIGN).sources.toml \
	  $(OPENROAD) -exit scripts/power_sources.tcl

# Constraints and taps of the placed layout, in every mode and corner
early: place
	signoff run signoff/$(DESIGN).toml --early $(RESULTS_DIR)/3_place.odb

# Model tests, the function group of sign-off on the RTL and on the release's
# patched copy, four-state reset simulation of both, the flow through
# placement, the floorplan and scan targets, the Vt mix and the early
# constraint check
ci: check-floorplan
	python3 -m pytest -q tests
	tests/reset_x/run.sh
	$(MAKE) vt-mix VT_STAGE=3_place
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/function
	$(MAKE) --no-print-directory entry-source
	tests/reset_x/run.sh $(ENTRY_SOURCE)/rtl
	signoff run signoff/$(DESIGN)_entry.toml --only lock,design,bench,coverage,mutants --out build/signoff/entry_function
	signoff run signoff/$(DESIGN).toml --early $(RESULTS_DIR)/3_place.odb --out build/signoff/early

# Four-state reset simulation in Icarus, of the RTL and of the final netlist
RESET_X_RTL ?= rtl
reset-x:
	tests/reset_x/run.sh $(RESET_X_RTL)

reset-x-final:
	tests/reset_x/run.sh $(CHECK_RESULTS)/6_final.v

# Shift through every scan chain of a stage netlist in Icarus (about ten minutes)
SCAN_STAGE ?= 6_final
scan-shift:
	tests/scan_shift/run.sh $(CHECK_RESULTS)/$(SCAN_STAGE).odb

# Clock network power by part, from the inputs of the power check of the
# sign-off run of CHECK_VARIANT's database, which is named after the variant
# except for release 1.0 and the ECO. CLOCK_POWER_MAX_MW holds a release to
# a limit.
CLOCK_POWER_RUN ?= build/signoff/$(if $(filter base,$(CHECK_VARIANT)),full,$(if \
                     $(filter $(ECO_VARIANT),$(CHECK_VARIANT)),eco,$(CHECK_VARIANT)))
CLOCK_POWER_OUT ?= $(CHECKS_DIR)/clock_power
CHECK_OPENROAD  := openroad -no_splash -no_init -threads 4

.PHONY: clock-power hold-buffers clock-cases
clock-power:
	mkdir -p $(CLOCK_POWER_OUT)
	CLOCK_POWER_RUN=$(CLOCK_POWER_RUN) CLOCK_POWER_OUT=$(CLOCK_POWER_OUT) CLOCK_POWER_MAX_MW=$(CLOCK_POWER_MAX_MW) \
	  $(CHECK_OPENROAD) -exit scripts/clock_power.tcl

# Hold and delay cells of a stage database by cause. HOLD_LIMIT caps their
# number, which counts every repair step up to that stage.
HOLD_ODB ?= $(CHECK_RESULTS)/6_final.odb
hold-buffers:
	mkdir -p $(CHECKS_DIR)
	HOLD_ODB=$(HOLD_ODB) HOLD_LIMIT=$(HOLD_LIMIT) HOLD_REPORT=$(CHECKS_DIR)/hold_buffers.rpt \
	  HOLD_PENDING="$(HOLD_PENDING)" PENDING_FILE=$(abspath $(PENDING_FILE)) \
	  HOLD_DETAIL=$(CHECKS_DIR)/hold_buffers.detail $(CHECK_OPENROAD) -exit scripts/hold_buffers.tcl

# Bad inputs of the three checks above, each of which must fail with the
# line given. The limits are run on the ECO's database and sign-off run.
CLOCK_CASES := $(CHECKS_DIR)/clock_cases

define clock_case
	@echo "=== case $(1)"; \
	if $(2) > $(CLOCK_CASES)/$(1).log 2>&1; then \
	  echo "=== NOT FAILED: case $(1)"; echo $(1) >> $(CLOCK_CASES)/unexpected; \
	elif grep -F '$(3)' $(CLOCK_CASES)/$(1).log; then \
	  echo "=== failed as expected: case $(1)"; \
	else \
	  tail -5 $(CLOCK_CASES)/$(1).log; echo "=== FAILED without '$(3)': case $(1)"; echo $(1) >> $(CLOCK_CASES)/unexpected; \
	fi

endef

CASE_CHECK = $(MAKE) --no-print-directory CHECK_VARIANT=$(ECO_VARIANT) CHECKS_DIR=$(CLOCK_CASES)

clock-cases:
	rm -rf $(CLOCK_CASES)
	mkdir -p $(CLOCK_CASES)
	$(call clock_case,power_no_figure,$(CASE_CHECK) clock-power \
	  CLOCK_POWER_RUN=tests/cases/clock_power_no_figure,has no numeric figures.clock_power_mw)
	$(call clock_case,power_no_spef,$(CASE_CHECK) clock-power \
	  CLOCK_POWER_RUN=tests/cases/clock_power_no_spef,lines that set ::so::spef)
	$(call clock_case,power_no_run,$(CASE_CHECK) clock-power CLOCK_POWER_RUN=$(CLOCK_CASES)/none,no readable)
	$(call clock_case,power_limit,$(CASE_CHECK) clock-power CLOCK_POWER_MAX_MW=9.0,above the limit of 9.0 mW)
	$(call clock_case,hold_limit,$(CASE_CHECK) hold-buffers HOLD_LIMIT=1000,above HOLD_LIMIT 1000)
	$(call clock_case,tree_skew,$(CASE_CHECK) clock-tree CLOCK_SKEW_MAX_PS=50,FAIL skew)
	$(call clock_case,tree_relaxed,$(CASE_CHECK) clock-tree CLOCK_SKEW_MAX_PS=150,would relax the limit)
	$(call clock_case,tree_pending_met,$(CASE_CHECK) clock-tree CLOCK_PENDING=skew=case_skew \
	  PENDING_FILE=tests/cases/pending_rows,lists skew, which is met)
	$(call clock_case,tree_pending_absent,$(CASE_CHECK) clock-tree CLOCK_SKEW_MAX_PS=50 CLOCK_PENDING=skew=no_such_row \
	  PENDING_FILE=tests/cases/pending_rows,FAIL skew)
	$(call clock_case,tree_pending_no_list,$(CASE_CHECK) clock-tree CLOCK_PENDING=skew=case_skew \
	  PENDING_FILE=$(CLOCK_CASES)/none,no readable pending list)
	$(call clock_case,tree_pending_bad_row,$(CASE_CHECK) clock-tree CLOCK_PENDING=skew=case_skew \
	  PENDING_FILE=tests/cases/pending_bad_row,has no key and reason)
	$(call clock_case,hold_pending_met,$(CASE_CHECK) hold-buffers HOLD_LIMIT=5000 HOLD_PENDING=case_hold \
	  PENDING_FILE=tests/cases/pending_rows,lists count, which is met)
	! test -s $(CLOCK_CASES)/unexpected

# Bad input of the floorplan check on a final database, a copy of the
# database of FLOORPLAN_CASE_VARIANT with one output driver moved out of
# reach, which must fail with the line given
FLOORPLAN_CASES        := $(CHECKS_DIR)/floorplan_cases
FLOORPLAN_CASE_VARIANT ?= $(TREE_VARIANT)
FLOORPLAN_CASE_ODB     ?= $(WORK_HOME)/results/asap7/$(DESIGN)/$(FLOORPLAN_CASE_VARIANT)/6_final.odb

.PHONY: floorplan-cases
floorplan-cases:
	rm -rf $(FLOORPLAN_CASES)
	mkdir -p $(FLOORPLAN_CASES)
	CASE_ODB=$(FLOORPLAN_CASE_ODB) CASE_DIR=$(FLOORPLAN_CASES) \
	  $(CHECK_OPENROAD) -exit tests/cases/floorplan_driver_moved.tcl
	@echo "=== case driver_moved"; \
	if $(MAKE) --no-print-directory check-floorplan CHECK_STAGE=6_final CHECK_VARIANT=$(FLOORPLAN_CASE_VARIANT) \
	     CHECK_RESULTS=$(FLOORPLAN_CASES) OPENROAD="$(CHECK_OPENROAD)" > $(FLOORPLAN_CASES)/driver_moved.log 2>&1; then \
	  echo "=== NOT FAILED: case driver_moved"; exit 1; \
	elif grep -F 'FAIL  output_reach' $(FLOORPLAN_CASES)/driver_moved.log; then \
	  echo "=== failed as expected: case driver_moved"; \
	else \
	  tail -5 $(FLOORPLAN_CASES)/driver_moved.log; echo "=== FAILED without 'FAIL  output_reach': case driver_moved"; exit 1; \
	fi

# ============================================================================
# Sign-off
# ============================================================================

# Release 1.2: every stage of the tree variant to GDS from release 1.0's
# placement, its hand-off views, the sign-off command on its database, the
# project's own checks and the views' read-back. Each check runs even when
# an earlier one fails, and the target fails when any of them does. The
# release's tree targets are tighter than the own checks' defaults; a
# target that three attempts missed stands in signoff/pending under the
# key given here and reads OPEN (scripts/pending.tcl).
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the whole run.
SIGNOFF_FLAGS ?=

# Release 1.4: release 1.2's build, release 1.3's ECO on it and the reset
# entry ECO on that, signed off with the checks of its database
signoff: signoff-entry

# Release 1.1: every stage of release 1.0 to GDS and its views, the output
# driver ECO on that database and the ECO's views, then both databases
# judged side by side
signoff-1.1: views eco-views
	$(MAKE) --no-print-directory -k -j 2 --output-sync=target signoff-base signoff-eco

.PHONY: signoff-1.1 signoff-base signoff-eco signoff-tree signoff-holdoff signoff-entry
signoff-tree: tree-views
	$(MAKE) --no-print-directory signoff-database SIGNOFF_CONFIG=signoff/$(DESIGN)_tree.toml \
	  SIGNOFF_OUT=build/signoff/tree CHECK_VARIANT=$(TREE_VARIANT) CHECKS_DIR=build/checks_tree \
	  CLOCK_INSERTION_MAX_PS=360 CLOCK_SKEW_MAX_PS=70 HOLD_LIMIT=600 \
	  CLOCK_PENDING="$(TREE_PENDING_CLOCK)" HOLD_PENDING=$(TREE_PENDING_HOLD) \
	  SIGNOFF_EXTRA="$(MAKE) --no-print-directory tree-views-readback"

signoff-holdoff: holdoff-synth holdoff-views
	$(MAKE) --no-print-directory signoff-database SIGNOFF_CONFIG=signoff/$(DESIGN)_holdoff.toml \
	  SIGNOFF_OUT=build/signoff/holdoff CHECK_VARIANT=$(HOLDOFF_VARIANT) CHECKS_DIR=build/checks_holdoff \
	  CLOCK_INSERTION_MAX_PS=360 CLOCK_SKEW_MAX_PS=70 HOLD_LIMIT=600 RESET_X_RTL=$(HOLDOFF_SOURCE)/rtl \
	  CLOCK_PENDING="$(HOLDOFF_PENDING_CLOCK)" HOLD_PENDING=$(HOLDOFF_PENDING_HOLD) \
	  SIGNOFF_EXTRA="$(MAKE) --no-print-directory holdoff-views-readback"

signoff-entry: entry-synth entry-views
	$(MAKE) --no-print-directory signoff-database SIGNOFF_CONFIG=signoff/$(DESIGN)_entry.toml \
	  SIGNOFF_OUT=build/signoff/entry CHECK_VARIANT=$(ENTRY_VARIANT) CHECKS_DIR=build/checks_entry \
	  CLOCK_INSERTION_MAX_PS=360 CLOCK_SKEW_MAX_PS=70 HOLD_LIMIT=600 RESET_X_RTL=$(ENTRY_SOURCE)/rtl \
	  CLOCK_PENDING="$(ENTRY_PENDING_CLOCK)" HOLD_PENDING=$(ENTRY_PENDING_HOLD) \
	  SIGNOFF_EXTRA="$(MAKE) --no-print-directory entry-views-readback"

# Keys of release 1.4's own targets in signoff/pending
ENTRY_PENDING_CLOCK := insertion=entry_insertion skew=entry_skew lead=entry_macro_lead
ENTRY_PENDING_HOLD  := entry_hold_cells

# Keys of release 1.3's own targets in signoff/pending
HOLDOFF_PENDING_CLOCK := insertion=holdoff_insertion skew=holdoff_skew lead=holdoff_macro_lead
HOLDOFF_PENDING_HOLD  := holdoff_hold_cells

# Keys of release 1.2's own targets in signoff/pending
TREE_PENDING_CLOCK := insertion=tree_insertion skew=tree_skew lead=tree_macro_lead
TREE_PENDING_HOLD  := hold_cells

signoff-base:
	$(MAKE) --no-print-directory signoff-database SIGNOFF_CONFIG=signoff/$(DESIGN).toml \
	  SIGNOFF_OUT=build/signoff/full CHECK_VARIANT=base CHECKS_DIR=build/checks CHECK_OUTPUT_REACH=0

signoff-eco:
	$(MAKE) --no-print-directory signoff-database SIGNOFF_CONFIG=signoff/$(DESIGN)_eco.toml \
	  SIGNOFF_OUT=build/signoff/eco CHECK_VARIANT=$(ECO_VARIANT) CHECKS_DIR=build/checks_eco \
	  SIGNOFF_EXTRA="$(MAKE) --no-print-directory eco-views-readback"

.PHONY: signoff-database
signoff-database:
	mkdir -p $(CHECKS_DIR)
	@status=0; \
	for check in "signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)" \
	             "$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=6_final" \
	             "$(MAKE) --no-print-directory clock-tree" \
	             "$(MAKE) --no-print-directory vt-mix" \
	             "$(MAKE) --no-print-directory reset-x" \
	             "$(MAKE) --no-print-directory reset-x-final" \
	             "$(MAKE) --no-print-directory scan-shift" \
	             "$(MAKE) --no-print-directory hold-buffers HOLD_ODB=$(CHECK_RESULTS)/6_final.odb" \
	             "$(MAKE) --no-print-directory clock-power" $(if $(SIGNOFF_EXTRA),"$(SIGNOFF_EXTRA)"); do \
	  echo "=== $(CHECK_VARIANT): $$check"; \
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

# Final cells coloured by block over the die L, for the README
final-picture: finish
	klayout -zz -rd def_file=$(RESULTS_DIR)/6_final.def -rd png_file=$(WORK_HOME)/final.png -rd width_px=640 \
	  -r scripts/placement_picture.py

# Release 1.3's final cells over the die L, the ECO's cells marked
holdoff-picture: holdoff-finish
	klayout -zz -rd def_file=$(HOLDOFF_RESULTS)/6_final.def -rd start_def=$(TREE_RESULTS)/6_final.def \
	  -rd png_file=$(WORK_HOME)/holdoff_final.png -rd width_px=640 -r scripts/placement_picture.py

# Release 1.4's final cells over the die L, the ECO's cells marked
entry-picture: entry-finish
	klayout -zz -rd def_file=$(ENTRY_RESULTS)/6_final.def -rd start_def=$(HOLDOFF_RESULTS)/6_final.def \
	  -rd png_file=$(WORK_HOME)/entry_final.png -rd width_px=640 -r scripts/placement_picture.py

# Static drop maps of the last whole sign-off run
drop-map:
	python3 scripts/drop_map.py build/signoff/full/ir/VDD.voltage.csv $(WORK_HOME)/ir_vdd.png --supply 0.7
	python3 scripts/drop_map.py build/signoff/full/ir/VSS.voltage.csv $(WORK_HOME)/ir_vss.png --supply 0

clean:
	rm -rf $(WORK_HOME)
